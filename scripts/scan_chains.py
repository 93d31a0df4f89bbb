import argparse
import json
import re
import sys

from netlist_graph import read_liberty, read_netlist

parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and compare them with the chain plan.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--plan", required=True, help="chain summary (JSON)")
parser.add_argument("--order", required=True, help="chain order for the stitch step (Tcl)")
parser.add_argument("--args", required=True, help="plusargs for the testbench, written from the plan")
parser.add_argument("--output-gate", required=True, help="cell of the gate in front of each scan_out pad")
parser.add_argument("--clock-gates", action="append", default=[], metavar="PORT=COUNT",
                    help="clock gates expected on the clock of a clock port")
args = parser.parse_args()

BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
LATCH = re.compile(r"sg13g2_dllrq_\d+$")

problems = []


def problem(text):
    problems.append(text)
    print(f"  ERROR {text}")


# NETLIST
cells = read_liberty(args.liberty)
instances, _ = read_netlist(args.netlist, args.top)
drivers = {}
sinks = {}
for name, (cell, pins) in instances.items():
    if cell not in cells:
        continue
    for pin, nets in pins.items():
        if pin not in cells[cell]["pins"]:
            sys.exit(f"scan_chains: cell {cell} has no pin {pin} in its Liberty view")
        for net in nets:
            if cells[cell]["pins"][pin][0] == "output":
                drivers[net] = (name, pin)
            else:
                sinks.setdefault(net, []).append((name, pin))


def pad_of(port):
    for name, (cell, pins) in instances.items():
        if cell.startswith("sg13g2_IOPad") and pins.get("pad") == [port]:
            return name
    sys.exit(f"scan_chains: no pad on {port}")


def single_net(name, pin):
    nets = instances[name][1].get(pin, [])
    if len(nets) != 1:
        sys.exit(f"scan_chains: {name} pin {pin} is not connected")
    return nets[0]


# CLOCK EDGES
# Every flop and latch is followed back to its clock pad through buffers, inverters and clock gates.
clock_cache = {}


def clock_of(net):
    path = []
    inverted = False
    while net not in clock_cache:
        path.append((net, inverted))
        if net not in drivers:
            sys.exit(f"scan_chains: clock net {net} has no driver")
        name, pin = drivers[net]
        cell = instances[name][0]
        if cell.startswith("sg13g2_IOPad"):
            clock_cache[net] = (name, False)
            break
        if BUFFER.match(cell):
            net = single_net(name, "A")
        elif INVERTER.match(cell):
            net = single_net(name, "A")
            inverted = not inverted
        elif CLOCK_GATE.match(cell):
            net = single_net(name, "CLK")
        else:
            sys.exit(f"scan_chains: {cell} {name} in the clock path of {path[0][0]}")
    root, root_inverted = clock_cache[net]
    for step, step_inverted in path:
        clock_cache[step] = (root, root_inverted != (inverted != step_inverted))
    return clock_cache[path[0][0]] if path else clock_cache[net]


def element(name):
    cell = instances[name][0]
    if SCAN_FLOP.match(cell):
        return ("flop", name) + clock_of(single_net(name, "CLK"))
    return ("latch", name) + clock_of(single_net(name, "GATE_N"))


# CLOCK GATES
# In shift every clock gate must be opened by scan_en through buffers and inverter pairs alone. A gate that
# follows its functional enable passes only the bits that happen to find it open.
def gate_above(net):
    """The nearest clock gate on the clock path of net, or None up to the pad."""
    while net in drivers:
        name, _ = drivers[net]
        cell = instances[name][0]
        if CLOCK_GATE.match(cell):
            return name
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            return None
        net = single_net(name, "A")
    return None


def source_through_buffers(net):
    """The first driver of net that is neither a buffer nor an inverter, and whether the path inverts."""
    inverted = False
    while net in drivers:
        name, _ = drivers[net]
        cell = instances[name][0]
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            return name, inverted
        inverted = inverted != bool(INVERTER.match(cell))
        net = single_net(name, "A")
    return None, inverted


scan_en_pad = pad_of("scan_en")
gate_flops = {}
gates_by_pad = {}
for name, (cell, pins) in sorted(instances.items()):
    if CLOCK_GATE.match(cell):
        root, _ = clock_of(single_net(name, "CLK"))
        gates_by_pad[root] = gates_by_pad.get(root, 0) + 1
        gate_flops.setdefault(name, 0)
        test_nets = pins.get("SCE", [])
        source, inverted = source_through_buffers(test_nets[0]) if len(test_nets) == 1 else (None, False)
        if source != scan_en_pad or inverted:
            where = f"{source} inverted" if inverted else (source or "no driver")
            problem(f"clock gate {name}: its test enable comes from {where}, not the scan_en pad")
    elif SCAN_FLOP.match(cell):
        gate = gate_above(single_net(name, "CLK"))
        if gate is not None:
            gate_flops[gate] = gate_flops.get(gate, 0) + 1
    elif cells.get(cell, {}).get("sequential") and not LATCH.match(cell) and not cell.startswith("RM_") \
            and not cell.startswith("sg13g2_IOPad"):
        problem(f"{name} is a {cell}, which no scan chain can hold")

for gate, count in sorted(gate_flops.items()):
    print(f"clock gate {gate}: {count} scan flops behind it")
for expectation in args.clock_gates:
    port, _, wanted = expectation.partition("=")
    found = gates_by_pad.get(pad_of(port), 0)
    print(f"clock gates on {port}: {found}, {wanted} expected")
    if not wanted.isdigit() or found != int(wanted):
        problem(f"{found} clock gates on {port}, {wanted} expected")


# SHIFT CYCLES
# Time runs in half cycles from the rising edge at which the tester changes scan_in. A rising flop takes the
# data at the next even half, a falling flop at the next odd one, and a latch passes it in the half in which
# its gate is low. The tester strobes scan_out late in the cycle, so the count is the number of whole cycles.
def shift_cycles(chain):
    half = 0
    for kind, name, root, inverted in chain:
        if kind == "flop":
            edge = 1 if inverted else 0
            half += 1 if (half + 1) % 2 == edge else 2
        elif half % 2 == (1 if inverted else 0):
            half += 1
    return half // 2


def segments(chain):
    result = []
    for kind, name, root, inverted in chain:
        if kind != "flop":
            continue
        if not result or result[-1][0] != root:
            result.append([root, 0])
        result[-1][1] += 1
    return result


def describe(chain):
    flops = [item for item in chain if item[0] == "flop"]
    falling = sum(1 for item in flops if item[3])
    latches = len(chain) - len(flops)
    return f"{len(flops)} flops ({falling} on the falling edge), {latches} lockup latches"


# PLAN
try:
    summary = json.load(open(args.plan))["chains"]
    order_text = open(args.order).read()
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"scan_chains: cannot read the chain plan: {error}")

planned = []
for match in re.finditer(r"^\s*\{(scan_in\[\d+\]) (scan_out\[\d+\]) \{(.*)\}\}\s*$", order_text, re.M):
    items = []
    for item in re.finditer(r"\{(lockup|flop ((?:\\.|[^\\{}])*))\}", match.group(3)):
        if item.group(1) == "lockup":
            items.append(None)
        else:
            items.append(re.sub(r"\\(.)", r"\1", item.group(2)))
    if all(item is None for item in items):
        sys.exit(f"scan_chains: the plan of {match.group(1)} holds no flop")
    planned.append((match.group(1), match.group(2), items))
if not planned or len(planned) != len(summary):
    sys.exit(f"scan_chains: {len(planned)} chains in {args.order} against {len(summary)} in {args.plan}")

# A lockup latch is gated by the clock of the flop before it.
plan_chains = []
for scan_in, scan_out, items in planned:
    chain = []
    for item in items:
        if item is None:
            if not chain:
                sys.exit(f"scan_chains: the plan of {scan_in} starts with a lockup latch")
            chain.append(("latch", None, chain[-1][2], chain[-1][3]))
        elif item not in instances or not SCAN_FLOP.match(instances[item][0]):
            sys.exit(f"scan_chains: planned flop {item} is not a scan flop of the netlist")
        else:
            chain.append(element(item))
    plan_chains.append(chain)

with open(args.args, "w") as stream:
    words = [f"+scan_chains={len(plan_chains)}"]
    for index, chain in enumerate(plan_chains):
        words += [f"+scan_flops{index}={sum(1 for item in chain if item[0] == 'flop')}",
                  f"+scan_shift{index}={shift_cycles(chain)}"]
    stream.write(" ".join(words) + "\n")

# TRACE
# From the scan_in pad, each step follows buffers and inverters to the one scan input that the net reaches: a
# flop's SCD, a latch's D or the A input of the gate in front of a scan_out pad, which stands for the pad.
scan_out_pads = {pad_of(scan_out) for _, scan_out, _ in planned}
scan_out_gates = {}
for pad in scan_out_pads:
    # Repair may put buffers between the gate and its pad.
    gate, _ = drivers.get(single_net(pad, "c2p"), (None, None))
    while gate is not None and BUFFER.match(instances[gate][0]):
        gate, _ = drivers.get(single_net(gate, "A"), (None, None))
    if gate is None or instances[gate][0] != args.output_gate:
        sys.exit(f"scan_chains: no {args.output_gate} drives {pad}, directly or through buffers")
    scan_out_gates[gate] = pad


def next_element(start_nets):
    found = []
    pending = list(start_nets)
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in sinks.get(net, []):
            cell = instances[name][0]
            if BUFFER.match(cell) or INVERTER.match(cell):
                pending.append((single_net(name, "X" if BUFFER.match(cell) else "Y"),
                                inverted != bool(INVERTER.match(cell))))
            elif (SCAN_FLOP.match(cell) and pin == "SCD") or (LATCH.match(cell) and pin == "D"):
                found.append((name, inverted))
            elif name in scan_out_gates and pin == "A":
                found.append((scan_out_gates[name], inverted))
    return found


def output_nets(name):
    pins = instances[name][1]
    nets = [(net, False) for net in pins.get("Q", []) + pins.get("p2c", [])]
    return nets + [(net, True) for net in pins.get("Q_N", [])]


traced_chains = []
trace_notes = []
on_chain = set()
for scan_in, scan_out, items in planned:
    chain = []
    notes = []
    current = pad_of(scan_in)
    inverted = False
    end = pad_of(scan_out)
    while True:
        found = next_element(output_nets(current))
        if len(found) != 1:
            where = "the scan_in pad" if current == pad_of(scan_in) else current
            if found:
                notes.append(f"{where} reaches {len(found)} scan inputs ({', '.join(name for name, _ in found[:4])})")
            else:
                notes.append(f"{where} reaches no scan input")
            break
        current, step_inverted = found[0]
        inverted = inverted != step_inverted
        if current == end:
            break
        if current in on_chain or instances[current][0].startswith("sg13g2_IOPad"):
            notes.append(f"the chain runs into {current} a second time or into another pad")
            break
        on_chain.add(current)
        chain.append(element(current))
    if inverted:
        notes.append("the chain inverts")
    traced_chains.append(chain)
    trace_notes.append(notes)

# AGREEMENT
for index, ((scan_in, scan_out, items), plan_chain, chain, notes, entry) in \
        enumerate(zip(planned, plan_chains, traced_chains, trace_notes, summary)):
    print(f"chain {index}: {scan_in} to {scan_out}")
    print(f"  plan     {describe(plan_chain)}, {shift_cycles(plan_chain)} shift cycles")
    print(f"  netlist  {describe(chain)}, {shift_cycles(chain)} shift cycles")
    for note in notes:
        problem(f"{scan_in}: {note}")
    plan_flops = [item[1] for item in plan_chain if item[0] == "flop"]
    if entry.get("scan_in") != scan_in or entry.get("length") != len(plan_flops) \
            or entry.get("lockups") != len(plan_chain) - len(plan_flops) or entry.get("last") != plan_flops[-1] \
            or entry.get("segments") != segments(plan_chain):
        problem(f"{scan_in}: the chain summary and the chain order disagree")
    shape = [name if kind == "flop" else "a lockup latch" for kind, name, _, _ in chain]
    planned_shape = [name if kind == "flop" else "a lockup latch" for kind, name, _, _ in plan_chain]
    for position, (got, wanted) in enumerate(zip(shape, planned_shape)):
        if got != wanted:
            problem(f"{scan_in}: element {position} is {got}, the plan has {wanted}")
            break
    else:
        if len(shape) != len(planned_shape):
            problem(f"{scan_in}: {len(shape)} elements in the netlist, {len(planned_shape)} in the plan")
    if segments(chain) != segments(plan_chain):
        problem(f"{scan_in}: clock domain segments differ from the plan")
    if shift_cycles(chain) != shift_cycles(plan_chain):
        problem(f"{scan_in}: {shift_cycles(chain)} shift cycles in the netlist, {shift_cycles(plan_chain)} in the plan")

scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}
missing = scan_flops - on_chain
print(f"scan flops in the netlist: {len(scan_flops)}, on no chain: {len(missing)}")
if missing:
    problem(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")

if problems:
    print(f"scan chains: FAIL, {len(problems)} problems")
    sys.exit(1)
print("scan chains: netlist and plan agree")
