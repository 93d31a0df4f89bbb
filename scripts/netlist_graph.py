import re
import sys


# LIBERTY
def _liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def read_liberty(paths):
    """Returns {cell: {"pins": {name: (direction, is_clock)}, "sequential": bool, "clock_gate": bool}}."""
    cells = {}
    for path in paths:
        stack = []           # (group type, first argument)
        words = []
        cell = pin = None
        pin_attrs = {}
        for match in _liberty_tokens(open(path).read()):
            token = match.group(0).strip('"')
            if token == "{":
                kind = words[0] if words else ""
                argument = words[2] if len(words) > 2 else ""
                stack.append((kind, argument))
                if kind == "cell":
                    cell = {"pins": {}, "sequential": False, "clock_gate": False}
                    cells[argument] = cell
                elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank") and cell is not None:
                    cell["sequential"] = True
                elif kind in ("pin", "bus", "bundle") and cell is not None and stack[-2][0] == "cell":
                    pin = re.sub(r"\[.*", "", argument)
                    pin_attrs = {}
                words = []
            elif token == "}":
                kind, argument = stack.pop()
                if kind in ("pin", "bus", "bundle") and pin is not None and stack and stack[-1][0] == "cell":
                    direction = pin_attrs.get("direction", "internal")
                    cell["pins"][pin] = (direction, pin_attrs.get("clock") == "true")
                    pin = None
                elif kind == "cell":
                    cell = None
                words = []
            elif token == ";":
                if len(words) >= 3 and words[1] == ":":
                    name, value = words[0], words[2]
                    if pin is not None and name in ("direction", "clock"):
                        pin_attrs.setdefault(name, value)
                    if cell is not None and name == "clock_gating_integrated_cell":
                        cell["clock_gate"] = True
                        cell["sequential"] = True
                words = []
            else:
                words.append(token)
    for cell in cells.values():
        if any(is_clock for _, is_clock in cell["pins"].values()):
            cell["sequential"] = True
    return cells


# NETLIST
def _nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    nets = []
    for part in re.findall(r"\\\S+\s|[^,\s]+", expression + " "):
        part = part.strip()
        if part and not re.match(r"\d+'[bhd]", part):
            nets.append(part.lstrip("\\"))
    return nets


def read_netlist(path, top):
    """Returns (instances, ports) of the flat module top: instances {name: (cell, {pin: [nets]})}."""
    text = open(path).read()
    start = re.search(rf"^\s*module\s+\\?{re.escape(top)}\b", text, re.M)
    if not start:
        sys.exit(f"no module {top} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]

    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]*\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction

    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        match = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "reg"):
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                instances[f"assign {left.strip()}"] = ("assign", {"A": _nets(right), "X": _nets(left)})
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
            pins[pin] = _nets(expression)
        instances[match.group(2).lstrip("\\").strip()] = (match.group(1), pins)
    return instances, ports


# STAGE GRAPH
class StageGraph:
    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.sinks = {}
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                if self.direction(cell, pin) == "input":
                    for net in nets:
                        self.sinks.setdefault(net, []).append((name, pin))

    def direction(self, cell, pin):
        if cell == "assign":
            return "input" if pin == "A" else "output"
        if cell not in self.cells:
            sys.exit(f"no Liberty view of cell {cell}")
        if pin not in self.cells[cell]["pins"]:
            sys.exit(f"cell {cell} has no pin {pin} in its Liberty view")
        return self.cells[cell]["pins"][pin][0]

    def is_clock(self, cell, pin):
        return cell != "assign" and self.cells[cell]["pins"][pin][1]

    def sequential(self, name):
        cell = self.instances[name][0]
        return cell != "assign" and self.cells[cell]["sequential"] and not self.cells[cell]["clock_gate"]

    def outputs(self, name):
        cell, pins = self.instances[name]
        return [net for pin, nets in pins.items() if self.direction(cell, pin) == "output" for net in nets]

    def clocked_by(self, net, seen=None):
        """Registers and macros whose clock pin lies behind net, through buffers and further gates."""
        seen = set() if seen is None else seen
        found = set()
        pending = [net]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.sinks.get(net, []):
                cell = self.instances[name][0]
                if self.sequential(name):
                    if self.is_clock(cell, pin):
                        found.add(name)
                elif cell == "assign" or not self.cells[cell]["sequential"] \
                        or (self.cells[cell]["clock_gate"] and self.is_clock(cell, pin)):
                    pending.extend(self.outputs(name))
        return found

    def next_stages(self, name, targets):
        """Registers loaded from name one clock later, and whether name reaches a target net."""
        found = set()
        reached = False
        seen = set()
        pending = list(self.outputs(name))
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in targets:
                reached = True
            for sink, pin in self.sinks.get(net, []):
                cell = self.instances[sink][0]
                if self.sequential(sink):
                    if not self.is_clock(cell, pin):
                        found.add(sink)
                elif cell != "assign" and self.cells[cell]["clock_gate"]:
                    # An enable reaches the registers behind the gate at their next clock edge.
                    if not self.is_clock(cell, pin):
                        for gated in self.outputs(sink):
                            found |= self.clocked_by(gated)
                else:
                    pending.extend(self.outputs(sink))
        return found, reached
