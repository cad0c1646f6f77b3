# ----------------------------------------------------------------------------
# layout_db.py: LEF, DEF and netlist reading with scan tracing
# ----------------------------------------------------------------------------

import glob
import os
import re
from pathlib import Path

KIT_LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF[HL]")


class ParseError(Exception):
    pass


def plain_name(name):
    """Instance or net name without escapes, as odb, DEF and Verilog agree on it."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


# ---------------------------------------------------------------- LEF
def read_lef(paths):
    macros = {}
    macro = pin = None
    layer = None
    for path in paths:
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO" and len(words) >= 2:
                macro = {"name": words[1], "size": None, "pins": {}, "class": None}
                macros[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif key == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif key == "PIN" and len(words) >= 2:
                pin = {"direction": None, "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif pin is not None and key == "LAYER":
                layer = words[1]
            elif pin is not None and key == "RECT":
                try:
                    pin["rects"].append((layer, *map(float, words[1:5])))
                except ValueError as error:
                    raise ParseError(f"{path}:{number}: unreadable RECT") from error
            elif key == "END" and len(words) >= 2:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[1] == macro["name"]:
                    macro = None
    return macros


def kit_lef_files():
    files = sorted(glob.glob(str(KIT_LEF_DIR / "asap7sc7p5t_28_*_1x_*.lef")))
    files += sorted(glob.glob(str(KIT_LEF_DIR / "fakeram7_*.lef")))
    if not files:
        raise ParseError(f"no kit LEF in {KIT_LEF_DIR}")
    return files


# ---------------------------------------------------------------- DEF
def _def_statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise ParseError(f"DEF has no {section} section")
    body = match.group(1)
    return [statement.strip() for statement in re.split(r";\s*\n", body) if statement.strip()]


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "net_layers": {}}

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise ParseError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())

    for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append({"name": name, "x": int(x) / scale, "y": int(y) / scale,
                               "count": int(count_x), "step": int(step_x) / scale})

    place = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    for statement in _def_statements(text, "COMPONENTS"):
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise ParseError(f"{path}: unreadable component '{statement[:60]}'")
        found = place.search(statement)
        source = re.search(r"\+\s*SOURCE\s+(\S+)", statement)
        design["components"][plain_name(words[1])] = {
            "master": words[2],
            "status": found.group(1) if found else "UNPLACED",
            "x": int(found.group(2)) / scale if found else None,
            "y": int(found.group(3)) / scale if found else None,
            "orient": found.group(4) if found else None,
            "source": source.group(1) if source else "NETLIST",
        }

    for statement in _def_statements(text, "PINS"):
        words = statement.split()
        name = plain_name(words[1])
        found = place.search(statement)
        layer = re.search(r"\+\s*LAYER\s+(\S+)", statement)
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        design["pins"][name] = {
            "net": plain_name(net.group(1)) if net else None,
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "special": "+ SPECIAL" in statement,
            "x": int(found.group(2)) / scale if found else None,
            "y": int(found.group(3)) / scale if found else None,
        }

    for statement in _def_statements(text, "NETS"):
        words = statement.split()
        name = plain_name(words[1])
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        design["nets"][name] = [(plain_name(inst), pin) for inst, pin in connections]
        design["net_layers"][name] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
    return design


def netlist_from_def(design, lef):
    netlist = Netlist(lef)
    for name, component in design["components"].items():
        netlist.instances[name] = {"master": component["master"], "pins": {}}
    for name, pin in design["pins"].items():
        if not pin["special"]:
            netlist.ports[name] = {"direction": pin["direction"], "net": pin["net"]}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            if inst not in netlist.instances:
                raise ParseError(f"net {net} names unknown instance {inst}")
            netlist.instances[inst]["pins"][pin] = net
    netlist.index()
    return netlist


# ---------------------------------------------------------------- Verilog netlist
def _split_top_level(text, separator=","):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def _expand_net(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in _split_top_level(expression.strip()[1:-1]):
            bits.extend(_expand_net(part, widths))
        return bits
    if re.fullmatch(r"\d+'[bB][01xXzZ]+", expression):
        return [f"1'b{bit}" for bit in expression.split("'")[1][1:]]
    name_match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?", expression)
    if not name_match:
        raise ParseError(f"unreadable connection '{expression}'")
    name = plain_name(name_match.group(1))
    high, low = name_match.group(2), name_match.group(3)
    if high is None:
        if name in widths:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]
    if low is None:
        return [f"{name}[{high}]"]
    high, low = int(high), int(low)
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_verilog(path, top, lef):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        raise ParseError(f"{path}: module {top} not found")
    body = module.group(1)
    netlist = Netlist(lef)
    widths = {}

    # Statements end at a semicolon that is not inside an escaped name.
    statements = re.findall(r"((?:\\\S+\s|[^;\\])*);", body, re.S)
    for statement in statements[1:]:
        statement = " ".join(statement.split())
        declaration = re.match(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            for name in names.split(","):
                name = plain_name(name)
                if msb is not None:
                    widths[name] = (int(msb), int(lsb))
                    bits = [f"{name}[{index}]" for index in
                            range(int(msb), int(lsb) + (-1 if int(msb) >= int(lsb) else 1), -1 if int(msb) >= int(lsb) else 1)]
                else:
                    bits = [name]
                if kind != "wire":
                    for bit in bits:
                        netlist.ports[bit] = {"direction": kind.upper(), "net": bit}
            continue
        assign = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement)
        if assign:
            left = _expand_net(assign.group(1), widths)
            right = _expand_net(assign.group(2), widths)
            if len(left) != len(right):
                raise ParseError(f"{path}: assign of unequal widths '{statement[:80]}'")
            netlist.assigns.extend(zip(left, right))
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement)
        if not instance:
            raise ParseError(f"{path}: unreadable statement '{statement[:80]}'")
        master, name, connections = instance.groups()
        pins = {}
        for connection in _split_top_level(connections):
            pin_match = re.fullmatch(r"\s*\.(\w+)\s*\((.*)\)\s*", connection, re.S)
            if not pin_match:
                raise ParseError(f"{path}: unreadable connection '{connection[:60]}' of {name}")
            bits = _expand_net(pin_match.group(2), widths)
            if len(bits) == 1:
                pins[pin_match.group(1)] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin_match.group(1)}[{len(bits) - 1 - offset}]"] = bit
        netlist.instances[plain_name(name)] = {"master": master, "pins": pins}
    netlist.index()
    return netlist


# ---------------------------------------------------------------- connectivity
class Netlist:
    def __init__(self, lef):
        self.lef = lef
        self.instances = {}
        self.ports = {}
        self.assigns = []
        self.drivers = {}
        self.loads = {}

    def pin_direction(self, master, pin):
        cell = self.lef.get(master)
        if cell is None:
            raise ParseError(f"no LEF for cell {master}")
        base = pin.split("[")[0]
        for name in (pin, base):
            if name in cell["pins"]:
                return cell["pins"][name]["direction"]
        raise ParseError(f"cell {master} has no pin {pin}")

    def index(self):
        alias = {}
        for left, right in self.assigns:
            alias[left] = right
        self.alias = alias
        for name, port in self.ports.items():
            if port["direction"] == "INPUT":
                self.drivers[port["net"]] = ("port", name, None)
            else:
                self.loads.setdefault(self.resolve(port["net"]), []).append(("port", name, None))
        for name, instance in self.instances.items():
            master = instance["master"]
            for pin, net in instance["pins"].items():
                if net is None:
                    continue
                net = self.resolve(net)
                instance["pins"][pin] = net
                if self.pin_direction(master, pin) == "OUTPUT":
                    self.drivers[net] = ("cell", name, pin)
                else:
                    self.loads.setdefault(net, []).append(("cell", name, pin))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def master(self, name):
        return self.instances[name]["master"]

    def is_flop(self, name):
        pins = self.lef.get(self.master(name), {}).get("pins", {})
        return "CLK" in pins and "D" in pins

    def is_scan_flop(self, name):
        return bool(SCAN_FLOP.match(self.master(name)))

    def net_of(self, name, pin):
        return self.instances[name]["pins"].get(pin)

    def source(self, net):
        """Walk back through buffers and inverters: (kind, name, inversions)."""
        inversions = 0
        for _ in range(1000):
            if net is None:
                return ("open", None, inversions)
            if net.startswith("1'b"):
                return ("constant", net, inversions)
            net = self.resolve(net)
            driver = self.drivers.get(net)
            if driver is None:
                return ("open", net, inversions)
            kind, name, pin = driver
            if kind == "port":
                return ("port", name, inversions)
            master = self.master(name)
            if BUFFER.match(master) or INVERTER.match(master):
                inversions += 1 if INVERTER.match(master) else 0
                net = self.net_of(name, "A")
                continue
            if self.is_flop(name):
                return ("flop", name, inversions)
            return ("logic", name, inversions)
        raise ParseError(f"buffer loop behind net {net}")

    def clock_root(self, net):
        """The port behind a clock pin, through buffers, inverters and clock gates."""
        for _ in range(1000):
            if net is None:
                return None
            net = self.resolve(net)
            driver = self.drivers.get(net)
            if driver is None:
                return None
            kind, name, pin = driver
            if kind == "port":
                return name
            master = self.master(name)
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.net_of(name, "A")
            elif CLOCK_GATE.match(master):
                net = self.net_of(name, "CLK")
            else:
                return None
        return None


# ---------------------------------------------------------------- scan chains
def trace_chains(netlist, chain_count):
    """Follow every chain back from scan_out[i] to scan_in[i].

    Returns one record per chain: the flops from scan input to output, the
    inversions in front of each flop's SI and behind the last one, and the
    reason when the chain does not reach its scan input.
    """
    chains = []
    for index in range(chain_count):
        record = {"index": index, "flops": [], "inversions": [], "output_inversions": 0, "broken": None}
        port = f"scan_out[{index}]"
        if port not in netlist.ports:
            record["broken"] = f"port {port} is missing"
            chains.append(record)
            continue
        kind, name, inversions = netlist.source(netlist.ports[port]["net"])
        record["output_inversions"] = inversions
        reversed_flops, reversed_inversions, seen = [], [], set()
        while True:
            if kind == "port":
                if name != f"scan_in[{index}]":
                    record["broken"] = f"reaches port {name}"
                break
            if kind != "flop" or not netlist.is_scan_flop(name):
                record["broken"] = f"reaches {kind} {name or ''} before scan_in[{index}]".replace("  ", " ")
                break
            if name in seen:
                record["broken"] = f"loops at {name}"
                break
            seen.add(name)
            reversed_flops.append(name)
            kind, name, inversions = netlist.source(netlist.net_of(name, "SI"))
            reversed_inversions.append(inversions)
        record["flops"] = reversed_flops[::-1]
        record["inversions"] = reversed_inversions[::-1]
        chains.append(record)
    return chains


def read_chain_report(path):
    """Chains as the flow's scan report lists them: index, clock, length, first, last."""
    chains = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].split() or lines[0].split()[0] != "chain":
        raise ParseError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+\.\.\.\s+(\S+)\s*", line)
        if not match:
            raise ParseError(f"{path}:{number}: unreadable line")
        index, clock, length, first, last = match.groups()
        chains[int(index)] = {"clock": clock, "length": int(length),
                              "first": plain_name(first), "last": plain_name(last)}
    return chains


def read_make_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings
