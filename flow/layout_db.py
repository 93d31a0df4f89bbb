import re

BUFFER_PREFIXES = ("sg13g2_buf_", "sg13g2_clkbuf_", "sg13g2_dlygate", "sg13g2_dlyb")
INVERTER_PREFIXES = ("sg13g2_inv_", "sg13g2_clkinv_")


def unescape(name):
    return name.replace("\\", "")


def read_lef_pins(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            cell_class = re.search(r"CLASS\s+([A-Z]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                }
            masters[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": cell_class.group(1) if cell_class else "",
                "pins": pins,
            }
    return masters


def _statements(section):
    statement = []
    for line in section.splitlines():
        line = line.strip()
        if not line:
            continue
        if line.startswith("-") and statement:
            yield " ".join(statement)
            statement = []
        statement.append(line)
    if statement:
        yield " ".join(statement)


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(float(value) / self.units for value in die.groups())
        self.rows = []
        for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                               text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = row.groups()
            self.rows.append((site, float(x) / self.units, float(y) / self.units,
                              int(count_x) * int(step_x) / self.units))
        self.components = {}
        components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
        for statement in _statements(components):
            fields = statement.split()
            name, master = unescape(fields[1]), fields[2]
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
            self.components[name] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": float(place.group(2)) / self.units if place else None,
                "y": float(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None,
                "halo": tuple(float(value) / self.units for value in halo.groups()) if halo else None,
            }
        self.nets = {}
        self.pin_net = {}
        self.routed_layers = {}
        self.special_nets = set()
        special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
        for statement in _statements(special.group(1) if special else ""):
            net = unescape(statement.split()[1])
            head = statement.split("+")[0]
            connections = [(unescape(comp), pin) for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            self.special_nets.add(net)
            self.nets[net] = [connection for connection in connections if connection[0] != "*"]
            for connection in self.nets[net]:
                self.pin_net[connection] = net
        nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
        for statement in _statements(nets.group(1) if nets else ""):
            net = unescape(statement.split()[1])
            head = statement.split("+")[0]
            connections = [(unescape(comp), pin) for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            self.nets[net] = connections
            for connection in connections:
                self.pin_net[connection] = net
            self.routed_layers[net] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
        self.blockages = []
        blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
        if blockages:
            for statement in _statements(blockages.group(1)):
                if "PLACEMENT" not in statement:
                    continue
                rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                self.blockages.append({"soft": "SOFT" in statement,
                                       "box": tuple(float(value) / self.units for value in rect.groups())})

    def box(self, name, masters):
        component = self.components[name]
        width, height = masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def driver(self, net, masters):
        for comp, pin in self.nets.get(net, []):
            if comp == "PIN":
                continue
            master = masters.get(self.components[comp]["master"])
            if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                return comp, pin
        for comp, pin in self.nets.get(net, []):
            if comp == "PIN":
                return comp, pin
        return None

    def clock_root(self, inst, masters, clock_pin="CLK"):
        """Trace a clock pin back through buffers, inverters and clock gates."""
        inverted = False
        net = self.pin_net.get((inst, clock_pin))
        for _ in range(64):
            if net is None:
                return ("unclocked", inverted)
            driver = self.driver(net, masters)
            if driver is None:
                return (f"net {net}", inverted)
            comp, pin = driver
            if comp == "PIN":
                return (f"port {pin}", inverted)
            master = self.components[comp]["master"]
            if master.startswith(INVERTER_PREFIXES):
                inverted = not inverted
                net = self.pin_net.get((comp, "A"))
            elif master.startswith(BUFFER_PREFIXES):
                net = self.pin_net.get((comp, "A"))
            elif "lgcp" in master:
                net = self.pin_net.get((comp, "CLK"))
            else:
                return (comp, inverted)
        return (f"loop at {net}", inverted)


def scan_flops(layout, prefix="sg13g2_sdf"):
    return sorted(name for name, component in layout.components.items()
                  if component["master"].startswith(prefix))


def clock_domains(layout, masters, flops):
    """Clock root and edge of each flop: {flop: (root, falling)}."""
    return {flop: layout.clock_root(flop, masters) for flop in flops}


def first_stages(layout, masters, domain_of):
    """Flops that capture a crossing, or start a reset synchronizer."""
    cache = {}

    def cone(net, depth=0):
        if net is None or depth > 200:
            return frozenset()
        if net in cache:
            return cache[net]
        cache[net] = frozenset()
        found = set()
        driver = layout.driver(net, masters)
        if driver and driver[0] != "PIN":
            comp = driver[0]
            master = masters.get(layout.components[comp]["master"], {})
            if comp in domain_of:
                found.add(domain_of[comp][0])
            elif master.get("class") == "CORE":
                for pin, info in master["pins"].items():
                    if info["direction"] == "INPUT" and info["use"] == "SIGNAL":
                        found |= cone(layout.pin_net.get((comp, pin)), depth + 1)
        cache[net] = frozenset(found)
        return cache[net]

    stages = set()
    for flop, (domain, _) in domain_of.items():
        data_net = layout.pin_net.get((flop, "D"))
        if cone(data_net) - {domain}:
            stages.add(flop)
            continue
        driver = layout.driver(data_net, masters)
        if driver and driver[0] != "PIN" and "tie" in layout.components[driver[0]]["master"]:
            loads = layout.nets.get(layout.pin_net.get((flop, "Q")), [])
            if any(comp in domain_of and pin == "D" for comp, pin in loads):
                stages.add(flop)
    return stages
