#!/usr/bin/env python3
import argparse
import fnmatch
import json
import math
import pathlib
import random
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))

from layout_db import Def, read_lef_pins  # noqa: E402
from netlist_graph import read_netlist  # noqa: E402


# LIBERTY
def liberty_cells(paths):
    """{cell: {"pins": {pin: direction}, "functions": {pin: text}, "kind": comb|state|gate}}."""
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S).replace("\\\n", " ")
        stack = []
        words = []
        cell = pin = None
        for token in re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text):
            token = token.group(0)
            if token == "{":
                kind = words[0] if words else ""
                argument = words[2].strip('"') if len(words) > 2 else ""
                stack.append(kind)
                if kind == "cell":
                    cell = {"pins": {}, "functions": {}, "kind": "comb"}
                    cells[argument] = cell
                elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank") and cell:
                    cell["kind"] = "state"
                elif kind in ("pin", "bus") and cell and len(stack) >= 2 and stack[-2] == "cell":
                    pin = argument
                words = []
            elif token == "}":
                kind = stack.pop()
                if kind in ("pin", "bus") and stack and stack[-1] == "cell":
                    pin = None
                elif kind == "cell":
                    cell = None
                words = []
            elif token == ";":
                if len(words) >= 3 and words[1] == ":" and cell is not None:
                    name, value = words[0], words[2].strip('"')
                    if pin is not None and name == "direction" and len(stack) >= 2 and stack[-2] == "cell":
                        cell["pins"][pin] = value
                    elif pin is not None and name == "function" and len(stack) >= 2 and stack[-2] == "cell":
                        cell["functions"][pin] = value
                    elif name == "clock_gating_integrated_cell":
                        cell["kind"] = "gate"
                words = []
            else:
                words.append(token)
    return cells


def parse_function(text):
    """Tree of a Liberty function: a pin name, a constant 0 or 1, or (operator, operands...)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'*&+|^()01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = ("not", primary())
        elif token == "(":
            value = expression()
            take()
        else:
            value = token
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = ("and", value, primary())
        return value

    def xor():
        value = product()
        while peek() == "^":
            take()
            value = ("xor", value, product())
        return value

    def expression():
        value = xor()
        while peek() in ("+", "|"):
            take()
            value = ("or", value, xor())
        return value

    return expression()


def python_text(tree, mask):
    if isinstance(tree, str):
        return {"0": "0", "1": str(mask)}.get(tree, "s[%r]" % tree)
    operands = [python_text(operand, mask) for operand in tree[1:]]
    if tree[0] == "not":
        return "(~%s & %d)" % (operands[0], mask)
    return "(%s)" % {"and": " & ", "or": " | ", "xor": " ^ "}[tree[0]].join(operands)


def smt_text(tree, inputs):
    if isinstance(tree, str):
        return {"0": "false", "1": "true"}.get(tree) or inputs[tree]
    return "(%s %s)" % (tree[0], " ".join(smt_text(operand, inputs) for operand in tree[1:]))


_compiled = {}


def compile_function(text, mask):
    """Python function of the input signatures of a Liberty function."""
    if (text, mask) not in _compiled:
        _compiled[text, mask] = eval("lambda s: " + python_text(parse_function(text), mask))
    return _compiled[text, mask]


# NETLISTS
class Netlist:
    """Instances {name: (cell, {pin: net})} with single-bit pins, and the driver and loads of each net."""

    def __init__(self, instances, ports):
        self.instances = instances
        self.ports = ports
        self.driver = {}
        self.loads = {}

    def index(self, cells):
        self.driver = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("PIN", port)
            else:
                self.loads.setdefault(port, []).append(("PIN", port))
        for name, (cell, pins) in self.instances.items():
            directions = cells.get(cell, {}).get("pins", {})
            for pin, net in pins.items():
                if net is None:
                    continue
                if directions.get(pin_base(pin)) == "output":
                    self.driver[net] = (name, pin)
                elif directions.get(pin_base(pin)) in ("input", "inout"):
                    self.loads.setdefault(net, []).append((name, pin))


def pin_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def netlist_from_verilog(path, top):
    raw, ports = read_netlist(path, top)
    instances = {}
    for name, (cell, pins) in raw.items():
        if cell == "assign":
            sys.exit(f"eco patch: {path} has assign statements, which this script does not read")
        bits = {}
        for pin, nets in pins.items():
            if len(nets) == 1:
                bits[pin] = nets[0].strip()
            else:
                for offset, net in enumerate(nets):
                    bits[f"{pin}[{len(nets) - 1 - offset}]"] = net.strip()
        instances[name] = (cell, bits)
    return Netlist(instances, ports)


def netlist_from_def(layout):
    instances = {name: (component["master"], {}) for name, component in layout.components.items()}
    ports = {}
    for net, connections in layout.nets.items():
        for comp, pin in connections:
            if comp == "PIN":
                ports[pin] = None
            elif comp in instances:
                instances[comp][1][pin] = net
    return Netlist(instances, ports)


# SIGNATURES
class Signatures:
    """Random values of every net, and its support: the leaves in its fan-in, one bit each.

    Equal values are only a first sieve, since a difference that needs many bits to
    line up, such as a comparison of two 10-bit fields, shows on no pattern. A net
    that depends on a new register is never equal to a net of the layout, and the
    solver decides the rest."""

    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.leaves = {}
        # The upper half of the patterns gives every bus a value near one word shared by all buses, so
        # that comparisons between fields, which uniform values almost never make true, are exercised.
        self.half = width // 2
        self.half_mask = (1 << self.half) - 1
        rng = random.Random(f"{seed} shared")
        words = [rng.getrandbits(12) for _ in range(self.half)]
        self.shared = {}
        for offset in (-1, 0, 1):
            for bit in range(16):
                self.shared[offset, bit] = sum((((word + offset) >> bit) & 1) << index
                                               for index, word in enumerate(words))

    def leaf(self, key):
        rng = random.Random(f"{self.seed} {key}")
        uniform = rng.getrandbits(self.width)
        index = re.search(r"\[(\d+)\][^\[]*$", key)
        if not index or int(index.group(1)) >= 16:
            return uniform
        bit = int(index.group(1))
        first, second = rng.getrandbits(self.half), rng.getrandbits(self.half)
        near = (self.shared[0, bit] & ~first & ~second) | (self.shared[1, bit] & first & ~second) \
            | (self.shared[-1, bit] & ~first & second) | (rng.getrandbits(self.half) & first & second)
        noise = rng.getrandbits(self.half) & rng.getrandbits(self.half) & rng.getrandbits(self.half)
        return (uniform & self.half_mask) | (((near ^ noise) & self.half_mask) << self.half)

    def leaf_bit(self, key):
        if key not in self.leaves:
            self.leaves[key] = len(self.leaves)
        return 1 << self.leaves[key]

    def compute(self, netlist, cells, anchors, held):
        """(values, supports) of every net: anchors' outputs and input ports are leaves."""
        value = {}
        support = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                value[port] = held.get(port, self.leaf(f"port {port}"))
                support[port] = 0 if port in held else self.leaf_bit(f"port {port}")
        functions = {}
        pending = {}
        ready = []
        for name, (cell, pins) in netlist.instances.items():
            info = cells.get(cell)
            if info is None:
                continue
            outputs = [pin for pin in pins if info["pins"].get(pin_base(pin)) == "output" and pins[pin]]
            if not outputs:
                continue
            if name in anchors:
                for pin in outputs:
                    value[pins[pin]] = self.leaf(f"out {name} {pin}")
                    support[pins[pin]] = self.leaf_bit(f"out {name} {pin}")
                continue
            inputs = [pins[pin] for pin in pins if info["pins"].get(pin_base(pin)) == "input" and pins[pin]]
            functions[name] = [(pins[pin], compile_function(info["functions"][pin], self.mask))
                               for pin in outputs]
            pending[name] = set(inputs)
        # nets that nothing drives are leaves of their own
        driven = set(value)
        for name in functions:
            driven.update(net for net, _ in functions[name])
        for name, nets in pending.items():
            for net in nets:
                if net not in driven:
                    value[net] = self.leaf(f"undriven {net}")
                    support[net] = self.leaf_bit(f"undriven {net}")
                    driven.add(net)
        waiting = {}
        for name, nets in pending.items():
            missing = {net for net in nets if net not in value}
            pending[name] = missing
            if not missing:
                ready.append(name)
            for net in missing:
                waiting.setdefault(net, []).append(name)
        while ready:
            name = ready.pop()
            cell, pins = netlist.instances[name]
            inputs = {}
            reach = 0
            for pin, net in pins.items():
                if net and cells[cell]["pins"].get(pin_base(pin)) == "input":
                    inputs[pin_base(pin)] = value[net]
                    reach |= support[net]
            for net, function in functions[name]:
                value[net] = function(inputs)
                support[net] = reach
                for other in waiting.pop(net, []):
                    pending[other].discard(net)
                    if not pending[other]:
                        ready.append(other)
        left = [name for name, nets in pending.items() if nets]
        if left:
            sys.exit(f"eco patch: {len(left)} gates in a combinational loop or behind one, such as {left[0]}")
        return value, support



# PROOF
class Prover:
    """Proves nets of the new netlist equal to nets of the layout with an SMT solver.

    Both cones go down to the leaves that the signatures use, which the two netlists
    share by name. Pairs are taken from the inputs towards the outputs, and a new net
    once proved equal is replaced by its partner in every later cone, so that two
    copies of a multiplier are compared stage by stage and not as a whole."""

    def __init__(self, solver, cells, netlists, anchors, held, query_ms):
        self.cells = cells
        self.netlists = netlists      # {"n": new, "o": old}
        self.anchors = anchors        # {"n": set, "o": set}
        self.held = held
        self.symbol = {}
        self.leaves = {}
        self.answers = []
        self.process = subprocess.Popen([solver, "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True, bufsize=1)
        self.send(f"(set-option :print-success false)\n(set-logic QF_UF)\n(set-option :timeout {query_ms})")

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def ask(self):
        self.send("(check-sat)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat", "unknown"):
            sys.exit(f"eco patch: the solver answered {answer!r}")
        return answer

    def close(self):
        self.process.stdin.close()
        self.process.wait()

    def define(self, side, net):
        netlist = self.netlists[side]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if (side, current) in self.symbol:
                continue
            driver = netlist.driver.get(current)
            leaf = None
            if driver is None:
                leaf = f"undriven {current}"
            elif driver[0] == "PIN":
                leaf = f"port {current}"
            elif driver[0] in self.anchors[side] or netlist.instances[driver[0]][0] not in self.cells:
                leaf = f"out {driver[0]} {driver[1]}"
            if leaf is not None:
                if leaf.startswith("port ") and current in self.held:
                    self.symbol[(side, current)] = "true" if self.held[current] else "false"
                    continue
                if leaf not in self.leaves:
                    self.leaves[leaf] = f"l{len(self.leaves)}"
                    self.send(f"(declare-const {self.leaves[leaf]} Bool)")
                self.symbol[(side, current)] = self.leaves[leaf]
                continue
            cell, pins = netlist.instances[driver[0]]
            inputs = {pin: input_net for pin, input_net in pins.items()
                      if input_net and self.cells[cell]["pins"].get(pin_base(pin)) == "input"}
            if not expanded:
                stack.append((current, True))
                stack.extend((input_net, False) for input_net in inputs.values()
                             if (side, input_net) not in self.symbol)
                continue
            symbol = f"{side}{len(self.symbol)}"
            text = smt_text(parse_function(self.cells[cell]["functions"][driver[1]]),
                            {pin_base(pin): self.symbol[(side, input_net)] for pin, input_net in inputs.items()})
            self.send(f"(define-fun {symbol} () Bool {text})")
            self.symbol[(side, current)] = symbol
        return self.symbol[(side, net)]

    def equal(self, new_net, old_net):
        """True where the two nets are proved equal; the new one then stands for the old one."""
        first = self.define("n", new_net)
        second = self.define("o", old_net)
        self.send("(push 1)")
        self.send(f"(assert (not (= {first} {second})))")
        answer = self.ask()
        self.send("(pop 1)")
        self.answers.append(answer)
        return answer == "unsat"

    def adopt(self, new_net, old_net):
        """Later cones read the old net wherever the new one stood, once the two are proved equal."""
        self.symbol[("n", new_net)] = self.symbol[("o", old_net)]


# PATCH
def main():
    parser = argparse.ArgumentParser(
        description="Work out the patch that takes a routed layout to a new synthesized netlist.")
    parser.add_argument("--start-def", required=True, help="DEF of the routed layout")
    parser.add_argument("--netlist", required=True, help="new synthesized netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 held in both netlists")
    parser.add_argument("--ignore-pin", action="append", default=[], help="cell pin left out of the comparison")
    parser.add_argument("--ignore-instance", action="append", default=[], help="regular expression")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--spare-reach", type=float, default=200.0, help="um from a new gate's place")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--halo", type=float, default=20.0, help="um kept clear round each macro")
    parser.add_argument("--tap-reach", type=float, default=150.0,
                        help="um from a driver of the layout to its farthest new load without a tap buffer")
    parser.add_argument("--region", action="append", default=[], help="REGION=unit,unit: units placed in it")
    parser.add_argument("--scan-twin", action="append", default=[],
                        help="CELL=SCAN_CELL: a new register of CELL is placed as SCAN_CELL, whose scan pins the "
                             "stitch connects")
    parser.add_argument("--reset-reach", type=float, default=150.0,
                        help="um from a new reset buffer to its registers")
    parser.add_argument("--reset-buffer-um", type=float, default=300.0,
                        help="um of wire taken as worth one buffer of the reset tree, in choosing a feed")
    parser.add_argument("--clock-cluster", type=int, default=8, help="new registers on one new leaf buffer")
    parser.add_argument("--clock-reach", type=float, default=80.0,
                        help="um between the registers of one new leaf buffer")
    parser.add_argument("--clock-tap-reach", type=float, default=150.0,
                        help="um from a new leaf buffer at its tap to its registers, beyond which a branch buffer "
                             "feeds it")
    parser.add_argument("--clock-branch-reach", type=float, default=400.0,
                        help="um between the leaf buffers of one new branch buffer")
    parser.add_argument("--clock-arrivals", required=True,
                        help="slow arrival of the rising clock edge at each pin of the layout's clock nets, as "
                             "INSTANCE PIN NS lines")
    parser.add_argument("--clock-latest", type=float, required=True,
                        help="latest clock arrival in ns allowed for a new register and for the registers behind "
                             "a tapped net")
    parser.add_argument("--clock-tap-margin", type=float, default=0.03,
                        help="ns that the registers behind a tapped net stay inside the latest arrival")
    parser.add_argument("--clock-wire-delay", type=float, default=0.00035,
                        help="ns that a new register's clock arrives later for each um from its tap")
    parser.add_argument("--clock-tap-drive", type=int, default=8,
                        help="least drive of the buffer in front of a net of the layout that a new buffer taps")
    parser.add_argument("--keep-clock", action="append", default=[], metavar="PATTERN",
                        help="registers (a glob of instance names) whose clock path, from the clock pin up through "
                             "buffers and inverters, takes no new tap")
    parser.add_argument("--clock-leaf-cell", default="sg13g2_buf_4")
    parser.add_argument("--clock-pad-cell", default="sg13g2_buf_1",
                        help="buffer in front of a branch buffer that takes a higher net for want of room")
    parser.add_argument("--clock-branch-cells", nargs="+", default=["sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"],
                        help="cells for a new branch buffer, smallest first")
    parser.add_argument("--clock-higher-levels", type=int, default=1,
                        help="levels above the branch level that a group without a fit tap may take")
    parser.add_argument("--clock-branch-leaves", type=int, default=8,
                        help="new leaf buffers on one new branch buffer")
    parser.add_argument("--width", type=int, default=8192)
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--solver", default="z3", help="SMT solver that reads SMT-LIB 2 on its input (-in -smt2)")
    parser.add_argument("--query-ms", type=int, default=2000, help="time limit of one proof")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    masters = read_lef_pins(args.lef)
    layout = Def(args.start_def)
    old = netlist_from_def(layout)
    new = netlist_from_verilog(args.netlist, args.top)
    for port in old.ports:
        old.ports[port] = new.ports.get(port)
    old.index(cells)
    new.index(cells)

    def kind(cell):
        return cells[cell]["kind"] if cell in cells else None

    # Registers, clock gates and macros end the cones, and their outputs are the leaves. Pads are evaluated,
    # so that a held port reaches the logic, but their inputs are compared as the registers' are.
    def is_anchor(cell):
        return cell in cells and (kind(cell) in ("state", "gate")
                                  or (cell in masters and masters[cell]["class"] == "BLOCK"))

    def is_compared(cell):
        return is_anchor(cell) or (cell in cells and cell in masters and masters[cell]["class"] == "PAD")

    ignored = [re.compile(pattern) for pattern in args.ignore_instance]
    held = {}
    for item in args.hold:
        port, level = item.split("=")
        held[port] = 0 if level == "0" else (1 << args.width) - 1

    # MATCHED INSTANCES
    old_anchors = {name for name, (cell, _) in old.instances.items() if is_anchor(cell)}
    new_anchors = {name for name, (cell, _) in new.instances.items() if is_anchor(cell)}
    old_compared = {name for name, (cell, _) in old.instances.items() if is_compared(cell)}
    new_compared = {name for name, (cell, _) in new.instances.items() if is_compared(cell)}
    missing = sorted(name for name in new_compared - new_anchors if name not in old_compared)
    if missing:
        sys.exit(f"eco patch: {len(missing)} pads of the new netlist are not in the layout, such as {missing[0]}")
    added_anchors = sorted(new_anchors - old_anchors)
    lost_anchors = sorted(name for name in old_anchors - new_anchors
                          if kind(old.instances[name][0]) == "state" and not name.startswith(args.spare_prefix)
                          and not old.instances[name][0].startswith(("sg13g2_dllrq", "sg13g2_dlhq")))
    if lost_anchors:
        sys.exit(f"eco patch: {len(lost_anchors)} registers of the layout are not in the new netlist, "
                 f"such as {lost_anchors[0]}")

    signatures = Signatures(args.width, args.seed)
    old_value, old_support = signatures.compute(old, cells, old_anchors, held)
    new_value, new_support = signatures.compute(new, cells, new_anchors, held)

    # nets of the layout by signature, trusting only signatures that toggle often enough
    low = args.width // 64

    def trusted(signature):
        ones = bin(signature).count("1")
        return low <= ones <= args.width - low

    # A constant is taken only from a tie cell, never from logic whose random values happen to be constant.
    by_signature = {}
    ties = {}
    for net, signature in old_value.items():
        driver = old.driver.get(net)
        if driver is None:
            continue
        if driver[0] != "PIN":
            cell = old.instances[driver[0]][0]
            if driver[0].startswith(args.spare_prefix):
                continue
            if cell.startswith("sg13g2_tie"):
                ties.setdefault(cell, []).append(net)
                continue
        if trusted(signature):
            by_signature.setdefault(signature, []).append(net)

    def location(name):
        component = layout.components.get(name)
        if component and component["x"] is not None:
            width, height = masters.get(component["master"], {"size": (0, 0)})["size"]
            return (component["x"] + width / 2, component["y"] + height / 2)
        return None

    def net_location(net):
        driver = old.driver.get(net)
        if driver and driver[0] != "PIN":
            return location(driver[0])
        return None

    added_leaves = 0
    for name in added_anchors:
        cell, pins = new.instances[name]
        for pin, net in pins.items():
            if cells[cell]["pins"].get(pin_base(pin)) == "output" and net:
                added_leaves |= new_support[net]

    def same(new_net, old_net):
        return new_value.get(new_net) == old_value.get(old_net) and not new_support.get(new_net, 0) & added_leaves

    # COMPARED PINS
    changed = []
    for name in sorted(new_compared & old_compared):
        if any(pattern.search(name) for pattern in ignored):
            continue
        cell, pins = new.instances[name]
        old_pins = old.instances[name][1]
        for pin, net in sorted(pins.items()):
            if cells[cell]["pins"].get(pin_base(pin)) != "input" or pin in args.ignore_pin:
                continue
            if pin not in old_pins:
                sys.exit(f"eco patch: {name} has no pin {pin} in the layout")
            if not same(net, old_pins[pin]):
                changed.append((name, pin, net))

    # REGIONS
    # A new register of a unit that has a placement region joins that region, and so does new logic
    # that feeds a member. Every other new cell is kept out of the regions.
    text = open(args.start_def).read()
    region_boxes = {}
    regions = re.search(r"^REGIONS.*?^END REGIONS", text, re.S | re.M)
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             regions.group(0) if regions else "", re.M):
        region_boxes[match.group(1)] = tuple(float(value) / layout.units for value in match.groups()[1:])
    member_of = {}
    groups = re.search(r"^GROUPS.*?^END GROUPS", text, re.S | re.M)
    for statement in re.findall(r"^\s*-\s+(.*?);", groups.group(0) if groups else "", re.S | re.M):
        words = statement.split()
        region = words[words.index("REGION") + 1] if "REGION" in words else None
        for word in words[1:]:
            if word in ("+", "REGION") or word == region:
                continue
            member_of[word.replace("\\", "")] = region
    del text
    region_units = {}
    for item in args.region:
        region, units = item.split("=")
        if region not in region_boxes:
            sys.exit(f"eco patch: no region {region} in {args.start_def}")
        region_units[region] = units.split(",")
    region_of = {}
    context = {"region": None}

    # CONES
    added = []              # (name, cell, {pin: net}, place)
    created_nets = []
    resolved = {}
    extra_loads = {}
    counter = {"gate": 0, "net": 0}

    def new_net():
        counter["net"] += 1
        name = f"eco_net_{counter['net']}"
        created_nets.append(name)
        return name

    anchor_outputs = {}
    for name in added_anchors:
        cell, pins = new.instances[name]
        for pin, net in pins.items():
            if cells[cell]["pins"].get(pin_base(pin)) == "output" and net:
                target = net if net not in layout.nets else f"eco_{net}"
                anchor_outputs[net] = target
                created_nets.append(target)

    def clock_leaf(net):
        loads = old.loads.get(net, [])
        return bool(loads) and all(kind(old.instances[load][0]) == "state" and pin == "CLK"
                                   for load, pin in loads if load != "PIN")

    # The nearest candidate with room below the fanout limit; a clock pin takes a net of the tree's last
    # level, whose loads are all register clock pins.
    def loads_of(net):
        return len(old.loads.get(net, [])) + extra_loads.get(net, 0)

    def choose(candidates, place, clock=False):
        def distance(net):
            where = net_location(net)
            if where is None or place is None:
                return 1e9
            return abs(where[0] - place[0]) + abs(where[1] - place[1])

        ordered = sorted(candidates, key=distance)
        if clock:
            leaves = [net for net in ordered if clock_leaf(net) and loads_of(net) < args.max_fanout]
            ordered = leaves + [net for net in ordered if net not in leaves]
        roomy = [net for net in ordered if loads_of(net) < args.max_fanout]
        chosen = (roomy or ordered)[0]
        extra_loads[chosen] = extra_loads.get(chosen, 0) + 1
        return chosen

    def resolve(net, place, clock=False):
        if net in anchor_outputs:
            return anchor_outputs[net]
        if net in new.ports and new.ports[net] == "input":
            return net
        signature = new_value[net]
        driver = new.driver.get(net)
        if driver and driver[0] != "PIN" and new.instances[driver[0]][0].startswith("sg13g2_tie"):
            return choose(ties[new.instances[driver[0]][0]], place)
        # A full net is copied rather than loaded further, where its function comes from logic.
        candidates = candidates_of(net)
        if candidates and not clock and all(loads_of(other) >= args.max_fanout for other in candidates) \
                and driver and driver[0] != "PIN" and not is_anchor(new.instances[driver[0]][0]):
            candidates = []
        if candidates:
            return choose(candidates, place, clock)
        if net in resolved:
            return resolved[net]
        if driver is None or driver[0] == "PIN":
            sys.exit(f"eco patch: net {net} of the new netlist has no driver and no match")
        name, out_pin = driver
        cell, pins = new.instances[name]
        if is_anchor(cell):
            sys.exit(f"eco patch: net {net} comes from {name}, which the layout has with other outputs")
        counter["gate"] += 1
        gate = f"eco_{counter['gate']}"
        output = new_net()
        resolved[net] = output
        connections = {out_pin: output}
        for pin, input_net in pins.items():
            if cells[cell]["pins"].get(pin_base(pin)) == "input" and input_net:
                connections[pin] = resolve(input_net, place)
        added.append([gate, cell, connections, place])
        region_of[gate] = context["region"]
        return output

    # COST OF A CONE
    def unproved_candidates(net):
        signature = new_value[net]
        if not trusted(signature) or signature not in by_signature or new_support[net] & added_leaves:
            return []
        reach = new_support[net]
        return [other for other in by_signature[signature] if not old_support[other] & ~reach]

    # Every net that a cone copy can meet is looked up once, and its candidates are proved in one run
    # of the solver, since equal values on every pattern can still hide a difference.
    reachable = set()
    pending = [net for _, _, net in changed]
    for name in added_anchors:
        cell, pins = new.instances[name]
        pending += [net for pin, net in pins.items() if net and cells[cell]["pins"].get(pin_base(pin)) == "input"]
    while pending:
        net = pending.pop()
        if net in reachable:
            continue
        reachable.add(net)
        driver = new.driver.get(net)
        if driver and driver[0] != "PIN" and not is_anchor(new.instances[driver[0]][0]):
            cell, pins = new.instances[driver[0]]
            pending += [input_net for pin, input_net in pins.items()
                        if input_net and cells[cell]["pins"].get(pin_base(pin)) == "input"]
    # inputs first, so that every proof can lean on the ones below it
    depth = {}

    def level(net):
        if net in depth:
            return depth[net]
        stack = [net]
        while stack:
            current = stack[-1]
            driver = new.driver.get(current)
            inputs = []
            if driver and driver[0] != "PIN" and not is_anchor(new.instances[driver[0]][0]) \
                    and new.instances[driver[0]][0] in cells:
                cell, pins = new.instances[driver[0]]
                inputs = [input_net for pin, input_net in pins.items()
                          if input_net and cells[cell]["pins"].get(pin_base(pin)) == "input"]
            waiting = [input_net for input_net in inputs if input_net not in depth]
            if waiting:
                stack.extend(waiting)
                continue
            depth[current] = 1 + max((depth[input_net] for input_net in inputs), default=0)
            stack.pop()
        return depth[net]

    prover = Prover(args.solver, cells, {"n": new, "o": old}, {"n": new_anchors, "o": old_anchors}, held,
                    args.query_ms)
    proved = set()
    pairs = 0
    for net in sorted(reachable, key=lambda item: (level(item), item)):
        for other in unproved_candidates(net):
            pairs += 1
            if prover.equal(net, other):
                proved.add((net, other))
                prover.adopt(net, other)
    prover.close()
    print(f"matches proved {len(proved)} of {pairs}, {prover.answers.count('sat')} refuted, "
          f"{prover.answers.count('unknown')} undecided within {args.query_ms} ms; those are copied")

    def candidates_of(net):
        return [other for other in unproved_candidates(net) if (net, other) in proved]

    def matched(net):
        return bool(candidates_of(net))

    def cost(net, seen):
        """Gates that resolving net would add, leaving out those counted in seen."""
        if net in anchor_outputs or net in resolved or net in seen or matched(net):
            return 0
        driver = new.driver.get(net)
        if driver is None or driver[0] == "PIN" or new.instances[driver[0]][0].startswith("sg13g2_tie"):
            return 0
        seen.add(net)
        cell, pins = new.instances[driver[0]]
        return 1 + sum(cost(input_net, seen) for pin, input_net in pins.items()
                       if input_net and cells[cell]["pins"].get(pin_base(pin)) == "input")

    def cone_nets(net, limit=3000):
        found = []
        seen = {net}
        pending = [net]
        while pending and len(found) < limit:
            current = pending.pop(0)
            driver = new.driver.get(current)
            if driver is None or driver[0] == "PIN":
                continue
            cell, pins = new.instances[driver[0]]
            if is_anchor(cell):
                continue
            for pin, input_net in pins.items():
                if input_net and cells[cell]["pins"].get(pin_base(pin)) == "input" and input_net not in seen:
                    seen.add(input_net)
                    found.append(input_net)
                    pending.append(input_net)
        return found

    # RECTIFICATION
    # A changed pin often keeps its old function under a condition that only new logic sets, as a level
    # that replaces a pixel or an event added to an alarm. One gate then joins the old net with a net of
    # the new cone, which is cheaper than copying the whole cone. The join must hold on every pattern, the
    # patterns must differ somewhere, and the new net must carry every new register that the pin reads.
    def rectify(net, old_net):
        target = new_value[net]
        before = old_value[old_net]
        differ = target ^ before
        needed = new_support[net] & added_leaves
        if not differ:
            return None
        best = (cost(net, set()), None)
        candidates = [x for x in cone_nets(net) if new_support[x] & needed == needed or not needed]
        for x in candidates:
            value = new_value[x]
            if before | value == target:
                plan = ("sg13g2_or2_1", {"A": old_net, "B": x})
            elif before & value == target:
                plan = ("sg13g2_and2_1", {"A": old_net, "B": x})
            else:
                continue
            price = 1 + cost(x, set())
            if price < best[0]:
                best = (price, plan)
        selects = [s for s in cone_nets(net) if new_support[s] & added_leaves]
        for select in selects:
            value = new_value[select]
            for chosen, keep in ((value, "A0"), (value ^ signatures.mask, "A1")):
                if differ & ~chosen:
                    continue
                wanted = target & chosen
                for other in cone_nets(net):
                    if new_value[other] & chosen != wanted or other == select:
                        continue
                    if needed & ~(new_support[select] | new_support[other]):
                        continue
                    seen = set()
                    price = 1 + cost(select, seen) + cost(other, seen)
                    if price < best[0]:
                        data = {"A0": old_net, "A1": other} if keep == "A0" else {"A0": other, "A1": old_net}
                        best = (price, ("sg13g2_mux2_1", dict(data, S=select)))
        return best[1]

    def join(plan, old_net, place):
        cell, inputs = plan
        counter["gate"] += 1
        gate = f"eco_{counter['gate']}"
        output = new_net()
        connections = {"X": output}
        for pin, input_net in inputs.items():
            if input_net == old_net:
                connections[pin] = old_net
                extra_loads[old_net] = extra_loads.get(old_net, 0) + 1
            else:
                connections[pin] = resolve(input_net, place)
        added.append([gate, cell, connections, place])
        region_of[gate] = context["region"]
        return output

    reconnected = []
    for name, pin, net in changed:
        context["region"] = member_of.get(name)
        old_net = old.instances[name][1][pin]
        plan = rectify(net, old_net) if pin != "CLK" else None
        if plan:
            target = join(plan, old_net, location(name))
        else:
            target = resolve(net, location(name), clock=(pin == "CLK"))
        reconnected.append((name, pin, old_net, target))

    # A new register that widens a bus of the layout goes beside the register of the nearest bit, as a
    # further slice of the same logic. Any other goes to the mean place of the cells of the layout that
    # its loads and drivers are.
    buses = {}
    for name in old_anchors:
        bus = re.match(r"(.*)\[(\d+)\](\$.*)$", name)
        if bus and kind(old.instances[name][0]) == "state" and location(name):
            buses.setdefault((bus.group(1), bus.group(3)), []).append((int(bus.group(2)), name))
    anchor_records = []
    sliced = set()
    twins = dict(item.split("=") for item in args.scan_twin)
    for name in added_anchors:
        cell, pins = new.instances[name]
        # The scan cell is taken here, before the sites are found, because it is wider.
        cell = twins.get(cell, cell)
        region_of[name] = next((region for region, units in region_units.items()
                                if re.search(r"[./](%s)[./]" % "|".join(units), name)), None)
        bus = re.match(r"(.*)\[(\d+)\](\$.*)$", name)
        if bus and (bus.group(1), bus.group(3)) in buses:
            index = int(bus.group(2))
            _, sibling = min(buses[bus.group(1), bus.group(3)], key=lambda item: abs(item[0] - index))
            anchor_records.append([name, cell, dict(pins), location(sibling)])
            sliced.add(name)
            continue
        places = []
        for pin, net in pins.items():
            for other, _ in new.loads.get(net, []) + ([new.driver[net]] if net in new.driver else []):
                if other in old.instances and location(other):
                    places.append(location(other))
        place = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places)) \
            if places else None
        anchor_records.append([name, cell, dict(pins), place])
    for record in anchor_records:
        name, cell, pins, place = record
        context["region"] = region_of[name]
        connections = {}
        for pin, net in pins.items():
            if not net:
                continue
            if cells[cell]["pins"].get(pin_base(pin)) == "input":
                connections[pin] = resolve(net, place, clock=(pin == "CLK"))
            else:
                connections[pin] = anchor_outputs[net]
        record[2] = connections

    # PLACES
    # Each new cell goes to the mean of the cells of the layout on its nets and of the other new cells there,
    # found by repeated averaging, so that a chain of new cells stretches between its ends.
    fixed = {}
    for net in set(extra_loads):
        where = net_location(net)
        if where:
            fixed.setdefault(net, []).append(where)
    for name, pin, _, net in reconnected:
        if location(name):
            fixed.setdefault(net, []).append(location(name))
    def median(values):
        values = sorted(values)
        middle = len(values) // 2
        return values[middle] if len(values) % 2 else (values[middle - 1] + values[middle]) / 2

    records = anchor_records + added
    for _ in range(30):
        moving = {}
        for record in records:
            if record[3]:
                for net in record[2].values():
                    moving.setdefault(net, []).append((record, record[3]))
        for record in records:
            if record[0] in sliced:
                continue
            points = []
            for net in record[2].values():
                points += fixed.get(net, [])
                points += [place for other, place in moving.get(net, []) if other is not record]
            if points:
                record[3] = (median([p[0] for p in points]), median([p[1] for p in points]))
    unplaced = [record[0] for record in records if record[3] is None]
    if unplaced:
        sys.exit(f"eco patch: {len(unplaced)} new cells connect to nothing placed, such as {unplaced[0]}")

    # A place inside a macro or its halo, or inside a region that the cell is no member of, goes to the
    # nearest edge, and a member goes inside its region. Otherwise the legalizer would take the cell to
    # whatever row it finds free first.
    keep_out = []
    for name, component in layout.components.items():
        master = masters.get(component["master"])
        if master and master["class"] == "BLOCK" and component["x"] is not None:
            x0, y0, x1, y1 = layout.box(name, masters)
            keep_out.append((x0 - args.halo, y0 - args.halo, x1 + args.halo, y1 + args.halo))
    for record in records:
        x, y = record[3]
        region = region_of.get(record[0])
        if region:
            x0, y0, x1, y1 = region_boxes[region]
            x, y = min(max(x, x0 + 2), x1 - 2), min(max(y, y0 + 2), y1 - 2)
        else:
            boxes = keep_out + list(region_boxes.values())

            def blocked(point):
                return any(box[0] < point[0] < box[2] and box[1] < point[1] < box[3] for box in boxes)

            if blocked((x, y)):
                # Boxes can touch, so the nearest point clear of all of them is taken from every box edge.
                points = []
                for x0, y0, x1, y1 in boxes:
                    points += [(x0 - 1, y), (x1 + 1, y), (x, y0 - 1), (x, y1 + 1)]
                    points += [(px, py) for px in (x0 - 1, x1 + 1) for py in (y0 - 1, y1 + 1)]
                free = [point for point in points if not blocked(point)]
                x, y = min(free, key=lambda point: abs(point[0] - x) + abs(point[1] - y))
        record[3] = (x, y)

    # SPARES
    spares = {}
    for name, component in layout.components.items():
        if name.startswith(args.spare_prefix) and component["master"] in cells \
                and kind(component["master"]) == "comb" and not component["master"].startswith("sg13g2_tie"):
            spares.setdefault(component["master"], []).append(name)
    used_spares = {}
    for record in added:
        gate, cell, connections, place = record
        if place is None or cell not in spares:
            continue
        best = None
        for spare in spares[cell]:
            if spare in used_spares.values():
                continue
            where = location(spare)
            distance = abs(where[0] - place[0]) + abs(where[1] - place[1])
            if distance <= args.spare_reach and (best is None or distance < best[0]):
                best = (distance, spare)
        if best:
            used_spares[gate] = best[1]

    # RESETS
    # New registers take their reset through buffers of their own, each for up to the fanout limit of
    # registers near one another, fed from the copy of the reset that is quickest to reach: fewest buffers
    # behind it, then nearest. The copy nearest a new register can end a chain of 30 buffers from the
    # reset synchronizer, which left the new registers without recovery margin.
    def buffer_depth(net):
        depth = 0
        while depth < 100:
            driver = old.driver.get(net)
            if not driver or driver[0] == "PIN":
                break
            cell, pins = old.instances[driver[0]]
            if not cell.startswith("sg13g2_buf_"):
                break
            net = next(input_net for pin, input_net in pins.items()
                       if cells[cell]["pins"].get(pin_base(pin)) == "input")
            depth += 1
        return depth

    reset_clusters = []
    for record in sorted(anchor_records, key=lambda item: item[3] or (0.0, 0.0)):
        name, cell, connections, place = record
        if "RESET_B" not in connections or place is None:
            continue
        net = new.instances[name][1]["RESET_B"]
        if not candidates_of(net):
            continue
        extra_loads[connections["RESET_B"]] -= 1
        for cluster in reset_clusters:
            x, y = cluster["place"]
            if cluster["net"] == net and cluster["region"] == region_of.get(name) \
                    and len(cluster["records"]) < args.max_fanout \
                    and abs(x - place[0]) + abs(y - place[1]) <= args.reset_reach:
                cluster["records"].append(record)
                count = len(cluster["records"])
                cluster["place"] = ((x * (count - 1) + place[0]) / count, (y * (count - 1) + place[1]) / count)
                break
        else:
            reset_clusters.append({"net": net, "region": region_of.get(name), "records": [record],
                                   "place": place})
    for cluster in reset_clusters:
        def reach(net):
            where = net_location(net)
            distance = abs(where[0] - cluster["place"][0]) + abs(where[1] - cluster["place"][1]) \
                if where else 1e9
            return buffer_depth(net) + distance / args.reset_buffer_um
        roomy = [net for net in candidates_of(cluster["net"]) if loads_of(net) < args.max_fanout]
        if not roomy:
            sys.exit(f"eco patch: no copy of the reset of {cluster['records'][0][0]} has room")
        parent = min(roomy, key=reach)
        counter["gate"] += 1
        gate = f"eco_reset_{counter['gate']}"
        leaf = new_net()
        extra_loads[parent] = extra_loads.get(parent, 0) + 1
        added.append([gate, "sg13g2_buf_4", {"A": parent, "X": leaf}, cluster["place"]])
        region_of[gate] = cluster["region"]
        for record in cluster["records"]:
            record[2]["RESET_B"] = leaf
    print(f"reset_buffers {len(reset_clusters)}")

    # TAPS
    # A net of the layout that the new loads take past the fanout limit, or that they reach far from its
    # driver, gets one tap buffer beside the driver, which carries all of them. Repair would otherwise
    # split the net and move loads of the layout onto new buffers, and the long wire would slow the
    # paths of the layout that the net is on.
    def farthest(net):
        where = net_location(net)
        spans = [abs(record[3][0] - where[0]) + abs(record[3][1] - where[1])
                 for record in anchor_records + added if net in record[2].values() and record[3]]
        return max(spans, default=0.0)

    def carries_clock(net):
        return any(pin == "CLK" for _, pin in old.loads.get(net, []))

    tapped = {}
    tap_gates = {}
    for net in sorted(extra_loads):
        if net_location(net) is None or carries_clock(net) or net in ties.get("sg13g2_tielo", []) \
                or net in ties.get("sg13g2_tiehi", []):
            continue
        if loads_of(net) <= args.max_fanout and farthest(net) <= args.tap_reach:
            continue
        counter["gate"] += 1
        gate = f"eco_{counter['gate']}"
        tapped[net] = new_net()
        region_of[gate] = member_of.get(old.driver[net][0])
        tap_gates[gate] = net
        extra_loads[tapped[net]] = extra_loads.pop(net)
        extra_loads[net] = 1
        # A net of the layout already at the fanout limit cannot take the tap buffer as one more load, so one
        # of its own loads moves onto the tap, a scan data pin where it has one. Without this a register of the
        # coordinate engine drove 9 pins in the ECO layout of record T3's flow.
        staying = [(load, pin) for load, pin in old.loads.get(net, []) if load != "PIN"
                   and (load, pin, net) not in {(name, other, old_net) for name, other, old_net, _ in reconnected}]
        if len(staying) + 1 > args.max_fanout:
            load, pin = min(staying, key=lambda item: (item[1] != "SCD", item[0]))
            reconnected.append((load, pin, net, net))
    for record in anchor_records + added:
        for pin, net in record[2].items():
            if net in tapped:
                record[2][pin] = tapped[net]
    for net, tap in tapped.items():
        gate = next(gate for gate, source in tap_gates.items() if source == net)
        added.append([gate, "sg13g2_buf_1", {"A": net, "X": tap}, net_location(net)])
    reconnected = [(name, pin, old_net, tapped.get(target, target)) for name, pin, old_net, target in reconnected]

    # SITES
    # With the filler cells out, the rows are free exactly where they stood. Each new cell takes the free
    # sites nearest its place, in its region or outside every region, so that no two new cells are sent
    # to one spot and the legalizer has nothing far to move.
    free = []
    for name, component in layout.components.items():
        master = component["master"]
        if master.startswith(("sg13g2_fill_", "sg13g2_decap_")) and component["x"] is not None:
            free.append((round(component["y"], 3), component["x"], component["x"] + masters[master]["size"][0],
                         component["orient"]))
    free.sort()
    segments = []
    for y, x0, x1, orient in free:
        if segments and segments[-1][0] == y and abs(segments[-1][2] - x0) < 1e-6:
            segments[-1][2] = x1
        else:
            segments.append([y, x0, x1, orient])
    pieces = []
    for y, x0, x1, orient in segments:
        cuts = {x0, x1}
        for box in region_boxes.values():
            if box[1] <= y < box[3]:
                cuts.update(edge for edge in (box[0], box[2]) if x0 < edge < x1)
        cuts = sorted(cuts)
        for left, right in zip(cuts, cuts[1:]):
            middle = (left + right) / 2
            inside = next((region for region, box in region_boxes.items()
                           if box[0] <= middle < box[2] and box[1] <= y < box[3]), None)
            pieces.append([y, left, right, orient, inside])
    bucket_size = 20.0
    buckets = {}
    for piece in pieces:
        for column in range(int(piece[1] // bucket_size), int(piece[2] // bucket_size) + 1):
            buckets.setdefault((column, int(piece[0] // bucket_size)), []).append(piece)
    site = 0.48
    orient_of = {}
    displacement = []

    def take_site(record):
        width = masters[record[1]]["size"][0]
        region = region_of.get(record[0])
        x, y = record[3]
        best = None
        for ring in range(0, 200):
            column0, row0 = int(x // bucket_size), int(y // bucket_size)
            for column in range(column0 - ring, column0 + ring + 1):
                for row in range(row0 - ring, row0 + ring + 1):
                    if max(abs(column - column0), abs(row - row0)) != ring:
                        continue
                    for piece in buckets.get((column, row), []):
                        if piece[4] != region or piece[2] - piece[1] < width - 1e-6:
                            continue
                        offset = min(max(x - piece[1], 0.0), piece[2] - piece[1] - width)
                        left = piece[1] + math.floor(offset / site + 1e-6) * site
                        distance = abs(left - x) + abs(piece[0] - y)
                        if best is None or distance < best[0]:
                            best = (distance, piece, left)
            if best and best[0] < ring * bucket_size:
                break
        if best is None:
            sys.exit(f"eco patch: no free sites for {record[0]}")
        distance, piece, left = best
        pieces_left = [piece[1], left]
        pieces_right = [left + width, piece[2]]
        piece[1], piece[2] = pieces_right
        if pieces_left[1] - pieces_left[0] > 1e-6:
            extra = [piece[0], pieces_left[0], pieces_left[1], piece[3], piece[4]]
            for column in range(int(extra[1] // bucket_size), int(extra[2] // bucket_size) + 1):
                buckets.setdefault((column, int(extra[0] // bucket_size)), []).append(extra)
        record[3] = (left, piece[0])
        orient_of[record[0]] = piece[3]
        displacement.append(distance)

    # Registers take their sites first, so that the clock buffers can be placed by them.
    for record in anchor_records:
        take_site(record)

    # CLOCKS
    # New registers get leaf buffers of their own, each for up to the tree's cluster size of registers near
    # one another, so that the leaves of the layout keep their loads. Each leaf buffer stands beside a pin of
    # the net above a leaf of its clock and takes the clock there. A cluster with no such net within reach
    # joins a group whose leaf buffers stand among their registers behind a branch buffer of their own, which
    # stands beside a pin of a net one level higher. Either way a new register has as many buffers behind
    # its tap as the registers of the layout behind that net, and the net of the layout gains one input pin
    # and a short stub. With each leaf buffer among its registers, nets of the layout took up to 1.1 mm of
    # new wire and five new loads, and the registers behind them arrived up to 0.29 ns later.
    clusters = []
    for record in sorted(anchor_records, key=lambda item: item[3]):
        name, cell, connections, place = record
        if "CLK" not in connections:
            continue
        # The leaf that the clock was first resolved to is left as it was, wire and all.
        extra_loads[connections["CLK"]] -= 1
        if not extra_loads[connections["CLK"]]:
            del extra_loads[connections["CLK"]]
        signature = new_value[new.instances[name][1]["CLK"]]
        for cluster in clusters:
            x, y = cluster["place"]
            if cluster["signature"] == signature and cluster["region"] == region_of.get(name) \
                    and len(cluster["records"]) < args.clock_cluster \
                    and abs(x - place[0]) + abs(y - place[1]) <= args.clock_reach:
                cluster["records"].append(record)
                count = len(cluster["records"])
                cluster["place"] = ((x * (count - 1) + place[0]) / count, (y * (count - 1) + place[1]) / count)
                break
        else:
            clusters.append({"signature": signature, "region": region_of.get(name), "records": [record],
                             "place": place, "net": new.instances[name][1]["CLK"]})

    # TREE OF THE LAYOUT
    def strength(cell):
        match = re.match(r"sg13g2_buf_(\d+)$", cell)
        return int(match.group(1)) if match else 0

    def drive(net):
        return strength(old.instances[old.driver[net][0]][0])

    def feed_of(inst):
        cell, pins = old.instances[inst]
        if not cell.startswith("sg13g2_buf_"):
            return None
        return next(net for pin, net in pins.items() if cells[cell]["pins"].get(pin_base(pin)) == "input")

    def above(net):
        nets = []
        while True:
            driver = old.driver.get(net)
            net = feed_of(driver[0]) if driver and driver[0] != "PIN" else None
            if net is None:
                return nets
            nets.append(net)

    def span(ends, place):
        return min((abs(where[0] - place[0]) + abs(where[1] - place[1]) for _, where in ends), default=1e9)

    # Each net of a clock with its depth in buffers below its gate or pad and the places of its pins.
    def clock_nets(net):
        nets = {}
        for other in candidates_of(net):
            ends = [load for load, _ in old.loads.get(other, []) if load != "PIN"]
            if other in old.driver and old.driver[other][0] != "PIN":
                ends.append(old.driver[other][0])
            nets[other] = (len(above(other)), [(end, location(end)) for end in ends if location(end)])
        return nets

    arrivals = {}
    for line in open(args.clock_arrivals):
        inst, pin, arrival = line.split()
        arrivals[inst.replace("\\", ""), pin] = float(arrival)
    latest = {}

    # The latest rising-edge register behind a net, through buffers.
    def latest_behind(net):
        if net not in latest:
            latest[net] = 0.0
            for load, pin in old.loads.get(net, []):
                if load == "PIN":
                    continue
                cell = old.instances[load][0]
                if cell.startswith("sg13g2_buf_"):
                    output = next(other for other_pin, other in old.instances[load][1].items()
                                  if cells[cell]["pins"].get(pin_base(other_pin)) == "output")
                    latest[net] = max(latest[net], latest_behind(output))
                elif kind(cell) == "state" and pin == "CLK":
                    if (load, pin) not in arrivals:
                        sys.exit(f"eco patch: {args.clock_arrivals} has no clock arrival at {load}/{pin}")
                    latest[net] = max(latest[net], arrivals[load, pin])
        return latest[net]

    # TAPS
    # A branch buffer is the smallest that drives its wire and leaf buffers, at about 15 fF of load for each
    # unit of drive and 0.2 fF for each um of wire.
    def branch_cell(distance, leaves):
        load = 0.2 * distance + 4.0 * leaves
        for cell in args.clock_branch_cells:
            if load <= 15.0 * strength(cell):
                return cell
        return args.clock_branch_cells[-1]

    # A new register is taken to arrive as late as the latest register of the layout behind its tap, plus its
    # wire from the tap. A tap is fit where that stays inside the latest arrival allowed, and the registers
    # behind it stay a margin inside, since the new load makes them a little later. Fit taps come first,
    # then drivers at least as strong as the new buffer and the tree's leaf buffers, then nets on no path
    # from the root that another tap is on, then the nearest. A weaker driver ranks by how much stronger the
    # new buffer is, and a tap that is not fit by its arrival.
    taps = {}

    # The clock paths of the registers named by --keep-clock take a tap only where no other net is in reach: a
    # new load on the net above the falling-edge divider's leaf moved it 40 ps later, and sign-off's core_clk
    # port skew, which compares it with the display and status registers, from 0.494 to 0.516 ns (record T3).
    kept_clock = set()
    kept_registers = 0
    for inst, (cell, pins) in old.instances.items():
        if "CLK" not in pins or not any(fnmatch.fnmatch(inst.replace("\\", ""), pattern) for pattern in args.keep_clock):
            continue
        kept_registers += 1
        net = pins["CLK"]
        while net is not None and net not in kept_clock:
            kept_clock.add(net)
            driver = old.driver.get(net)
            if not driver or driver[0] == "PIN":
                break
            driver_cell, driver_pins = old.instances[driver[0]]
            if not re.match(r"sg13g2_(buf|inv)_\d+$", driver_cell):
                break
            net = next(other for pin, other in driver_pins.items()
                       if cells[driver_cell]["pins"].get(pin_base(pin)) == "input")
    for pattern in args.keep_clock:
        if not any(fnmatch.fnmatch(inst.replace("\\", ""), pattern) for inst in old.instances):
            sys.exit(f"eco patch: no register matches --keep-clock {pattern}")

    def best_tap(nets, place, reach, leaves=0):
        tapped_paths = {other for tap in taps for other in [tap] + above(tap)}
        options = []
        for tap, ends in nets.items():
            if loads_of(tap) >= args.max_fanout:
                continue
            behind = latest_behind(tap)
            shared = tap in tapped_paths or bool(set(above(tap)) & set(taps))
            for end, where in ends:
                distance = abs(where[0] - place[0]) + abs(where[1] - place[1])
                if distance > reach:
                    continue
                cell = branch_cell(distance, leaves) if leaves else args.clock_leaf_cell
                arrival = behind + distance * args.clock_wire_delay
                fit = arrival <= args.clock_latest and behind <= args.clock_latest - args.clock_tap_margin
                weak = 0.0 if drive(tap) >= max(args.clock_tap_drive, strength(cell)) \
                    else strength(cell) / max(drive(tap), 1)
                options.append((tap in kept_clock, not fit, weak, shared, distance if fit else arrival, arrival, cell,
                                tap, end))
        return min(options) if options else None

    def clock_buffer(cell, feed, place, region):
        counter["gate"] += 1
        gate = f"eco_clock_{counter['gate']}"
        output = new_net()
        extra_loads[feed] = extra_loads.get(feed, 0) + 1
        added.append([gate, cell, {"A": feed, "X": output}, place])
        region_of[gate] = region
        take_site(added[-1])
        return output

    far = []
    expected = []
    for cluster in clusters:
        nets = clock_nets(cluster["net"])
        leaves = {net: item for net, item in nets.items() if clock_leaf(net)}
        if not leaves:
            sys.exit(f"eco patch: no leaf of the clock tree carries the clock of {cluster['records'][0][0]}")
        leaf_depth = min(leaves.values(), key=lambda item: span(item[1], cluster["place"]))[0]
        parents = {net: ends for net, (level, ends) in nets.items() if level == leaf_depth - 1}
        branches = {net: ends for net, (level, ends) in nets.items() if level == leaf_depth - 2}
        trunks = {net: ends for net, (level, ends) in nets.items()
                  if leaf_depth - 2 - args.clock_higher_levels <= level <= leaf_depth - 3}
        tap = best_tap(parents, cluster["place"], args.clock_tap_reach)
        if tap and (not any(tap[:4]) or not branches):
            *_, arrival, _, net, end = tap
            taps[net] = taps.get(net, 0) + 1
            expected.append(arrival)
            leaf = clock_buffer(args.clock_leaf_cell, net, location(end), member_of.get(end))
            for record in cluster["records"]:
                record[2]["CLK"] = leaf
        else:
            # A branch tap that only a kept clock path offers gives way to the parents of other leaves, at any
            # distance, with a branch buffer of its own.
            choice = best_tap(branches, cluster["place"], math.inf) if branches else None
            if choice and choice[0]:
                branches = {net: ends for net, ends in parents.items() if net not in kept_clock} or branches
            far.append((cluster, branches, trunks, leaf_depth))

    groups = []
    for cluster, branches, trunks, leaf_depth in far:
        for group in groups:
            x, y = group["place"]
            if group["signature"] == cluster["signature"] and len(group["clusters"]) < args.clock_branch_leaves \
                    and abs(x - cluster["place"][0]) + abs(y - cluster["place"][1]) <= args.clock_branch_reach:
                group["clusters"].append(cluster)
                count = len(group["clusters"])
                group["place"] = ((x * (count - 1) + cluster["place"][0]) / count,
                                  (y * (count - 1) + cluster["place"][1]) / count)
                break
        else:
            groups.append({"signature": cluster["signature"], "clusters": [cluster], "place": cluster["place"],
                           "branches": branches, "trunks": trunks, "leaf_depth": leaf_depth})
    # A group that no net above the parents of its leaves can take within the latest arrival may take a net
    # one level higher, whose registers arrive earlier, where that is fit or arrives earlier. On the layout of
    # record R25 a group of 8 clusters of the fetch unit's new registers had no fit tap and arrived at 2.571 ns
    # against the window gate branch's 2.50 ns. A group whose nets above the parents are all at full fanout
    # takes a higher net as well, with as many more buffers in front of its branch buffer as the tree has
    # levels between that net and the branch level, so that its registers arrive about as deep as the others:
    # on the layout of record R27 the raster gate's one such net had 8 loads, and a higher net put the new
    # registers at 1.797 ns without those buffers and at 1.944 ns behind an sg13g2_buf_4, before the branch's
    # window at 1.95 ns.
    higher = 0
    padded = 0
    for group in groups:
        tap = best_tap(group["branches"], group["place"], math.inf, len(group["clusters"]))
        full = tap is None
        if (tap is None or tap[1]) and group["trunks"]:
            other = best_tap(group["trunks"], group["place"], math.inf, len(group["clusters"]))
            if other is not None and not other[0] and (tap is None or not other[1] or other[5] < tap[5]):
                tap = other
                higher += 1
        if tap is None:
            sys.exit(f"eco patch: no net above the leaves near {group['clusters'][0]['records'][0][0]} has room")
        *_, arrival, cell, net, end = tap
        taps[net] = taps.get(net, 0) + 1
        expected.append(arrival)
        feed = net
        if full:
            for _ in range(group["leaf_depth"] - 2 - len(above(net))):
                feed = clock_buffer(args.clock_pad_cell, feed, location(end), member_of.get(end))
                padded += 1
        branch = clock_buffer(cell, feed, location(end), member_of.get(end))
        for cluster in group["clusters"]:
            leaf = clock_buffer(args.clock_leaf_cell, branch, cluster["place"], cluster["region"])
            for record in cluster["records"]:
                record[2]["CLK"] = leaf
    weak = sum(1 for tap in taps if drive(tap) < args.clock_tap_drive)
    print(f"clock_paths_kept {len(kept_clock)} nets above {kept_registers} registers")
    print(f"clock_branch_buffers_higher {higher}, {padded} buffers in front of them")
    print(f"clock_leaf_buffers {len(clusters)}, {len(far)} of them behind {len(groups)} branch buffers, on "
          f"{len(taps)} nets of the layout ({weak} driven below {args.clock_tap_drive}), at most "
          f"{max(taps.values(), default=0)} a net, new registers expected at up to "
          f"{max(expected, default=0):.3f} ns")

    # The other new cells take their sites after the clock buffers, which stand beside their taps.
    for record in added:
        if record[0] not in used_spares and record[0] not in orient_of:
            take_site(record)

    # LOADS THAT MOVE
    # A cell of the layout whose loads all move to new nets stays where it is with its output unloaded,
    # as a spare does, so that no cell of the layout is taken out. Its net is routed again with the others.
    changed_nets = {old_net for _, _, old_net, _ in reconnected}
    for spare in used_spares.values():
        for pin, net in old.instances[spare][1].items():
            if cells[old.instances[spare][0]]["pins"].get(pin_base(pin)) == "input":
                changed_nets.add(net)
    unloaded = []
    for net in sorted(changed_nets):
        moving = {(name, pin) for name, pin, old_net, _ in reconnected if old_net == net}
        moving |= {(spare, pin) for spare in used_spares.values() for pin, other in old.instances[spare][1].items()
                   if other == net}
        if not [load for load in old.loads.get(net, []) if load not in moving] and not extra_loads.get(net):
            driver = old.driver.get(net)
            if driver and driver[0] != "PIN":
                unloaded.append(driver[0])

    # ROUTER SCRIPT
    # The database keeps the brackets of a flattened name escaped, as the DEF writes them.
    def brace(text):
        return "{" + text.replace("[", "\\[").replace("]", "\\]") + "}"

    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", ""]
    lines.append("# NETS")
    for net in created_nets:
        lines.append(f"odb::dbNet_create $block {brace(net)}")
    lines.append("")
    lines.append("# REGISTERS")
    dbu = layout.units

    def place_text(place, name):
        x, y = place
        return f"{int(round(x * dbu))} {int(round(y * dbu))} {orient_of[name]}"

    for name, cell, connections, place in anchor_records:
        lines.append(f"eco_cell {cell} {brace(name)} {place_text(place, name)} {region_of[name] or '{}'}")
        for pin, net in sorted(connections.items()):
            lines.append(f"eco_connect {brace(name)} {pin} {brace(net)}")
    lines.append("")
    lines.append("# GATES")
    for gate, cell, connections, place in added:
        name = used_spares.get(gate, gate)
        if gate in used_spares:
            lines.append(f"eco_take_spare {brace(name)}")
        else:
            lines.append(f"eco_cell {cell} {brace(name)} {place_text(place, gate)} {region_of.get(gate) or '{}'}")
        for pin, net in sorted(connections.items()):
            lines.append(f"eco_connect {brace(name)} {pin} {brace(net)}")
    lines.append("")
    lines.append("# RECONNECTED PINS")
    for name, pin, _, net in reconnected:
        lines.append(f"eco_connect {brace(name)} {pin} {brace(net)}")
    lines.append("")
    touched = sorted(changed_nets | {net for _, _, _, net in reconnected} | set(extra_loads)
                     | {net for record in added for net in record[2].values()}
                     | {net for record in anchor_records for net in record[2].values()})
    lines.append("# TOUCHED NETS")
    lines.append("set eco_touched_nets {")
    for net in touched:
        lines.append(f"  {brace(net)}")
    lines.append("}")
    lines.append("set eco_new_cells {")
    for name, *_ in anchor_records:
        lines.append(f"  {brace(name)}")
    for gate, *_ in added:
        lines.append(f"  {brace(used_spares.get(gate, gate))}")
    lines.append("}")
    pathlib.Path(args.tcl).write_text("\n".join(lines) + "\n")

    # REPORT
    reconnected_cells = {name for name, _, _, _ in reconnected}
    report = {
        "compared_anchors": len(new_anchors & old_anchors),
        "changed_pins": len(changed),
        "registers_added": len(anchor_records),
        "registers_as_scan_cells": sum(1 for record in anchor_records if record[1] in twins.values()),
        "gates_added": len(added) - len(used_spares),
        "spares_used": len(used_spares),
        "cells_left_unloaded": len(unloaded),
        "cells_reconnected": len(reconnected_cells),
        "nets_added": len(created_nets),
        "nets_touched": len(touched),
        "largest_move_um": round(max(displacement), 1) if displacement else 0.0,
        "mean_move_um": round(sum(displacement) / len(displacement), 1) if displacement else 0.0,
        "added_by_cell": {},

    }
    for gate, cell, _, _ in added:
        if gate not in used_spares:
            report["added_by_cell"][cell] = report["added_by_cell"].get(cell, 0) + 1
    units = {}
    for name, pin, _, _ in reconnected:
        unit = ".".join(name.split(".")[:2])
        units[unit] = units.get(unit, 0) + 1
    report["reconnected_pins_by_unit"] = units
    pathlib.Path(args.report).write_text(json.dumps(report, indent=2, sort_keys=True) + "\n")
    for key in ("compared_anchors", "changed_pins", "registers_added", "registers_as_scan_cells", "gates_added",
                "spares_used", "cells_left_unloaded", "cells_reconnected", "nets_added", "nets_touched",
                "largest_move_um", "mean_move_um"):
        print(f"{key} {report[key]}")
    print("reconnected pins by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(units.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
