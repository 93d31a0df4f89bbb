import argparse
import re
import sys

from netlist_graph import StageGraph, read_liberty, read_netlist

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--source", required=True, help="pattern of the issue register's cells")
parser.add_argument("--port", required=True, help="pattern of the output ports")
parser.add_argument("--max-cycles", type=int, required=True)
parser.add_argument("--exact-cycles", type=int, help="register stages that a changed design must keep exactly")
args = parser.parse_args()

cells = read_liberty(args.liberty)
instances, ports = read_netlist(args.netlist, args.top)
graph = StageGraph(instances, cells)

sources = sorted(name for name in instances if re.search(args.source, name) and graph.sequential(name))
targets = {port for port, direction in ports.items() if direction == "output" and re.fullmatch(args.port, port)}
if not sources:
    sys.exit(f"latency: no register matches {args.source} in {args.netlist}")
if not targets:
    sys.exit(f"latency: no output port matches {args.port} in {args.netlist}")

# SHORTEST CHAIN
# The pixel can change at the pads no sooner than the shortest chain of registers allows. Every chain is
# counted with the issue register as cycle 0, so the output register at the pads closes the count.
parent = {name: None for name in sources}
frontier = list(sources)
last = None
while frontier and last is None:
    following = []
    for name in frontier:
        successors, reached = graph.next_stages(name, targets)
        if reached:
            last = name
            break
        for successor in sorted(successors):
            if successor not in parent:
                parent[successor] = name
                following.append(successor)
    frontier = following

# RESULT
print(f"issue register: {len(sources)} bits matching {args.source}")
print(f"output ports:   {len(targets)} matching {args.port}")
if last is None:
    print("latency: FAIL, no path from the issue register to the output ports")
    sys.exit(1)
chain = []
while last is not None:
    chain.append(last)
    last = parent[last]
chain.reverse()
for cycle, name in enumerate(chain):
    print(f"  cycle {cycle:>2}  {name}")
stages = len(chain)
print(f"latency: {stages} register stages, {stages - 1} clock edges after issue (limit {args.max_cycles} cycles)")
if stages > args.max_cycles:
    print(f"latency: FAIL, {stages} cycles is above {args.max_cycles}")
    sys.exit(1)
if args.exact_cycles is not None and stages != args.exact_cycles:
    print(f"latency: FAIL, {stages} cycles where {args.exact_cycles} must stay")
    sys.exit(1)
print("latency: pass")
