#!/usr/bin/env python3
# ============================================================================
# status_cones.py: new registers' cones mapped onto spare cells
# ============================================================================

import argparse
import collections
import gzip
import math
import pathlib
import re
import sys

SPARE = re.compile(r"^spare_([a-z]+)(\d+)_(ff|nand2|nor2|inv|buf|aoi22|oai22|xor2|ao22)(\d+)$")
SPARE_TIE_NET = re.compile(r"^spare_([a-z]+)(\d+)_tie_lo$")
FLOP_PREFIXES = ("DFF", "SDF", "ASYNC_DFF")
APB_REGIONS = ("apb",)
INVERTER_PENALTY = 3000
CONTEXT = [""]


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


# ---------------------------------------------------------------- netlists
class Netlist:
    def __init__(self, path):
        text = pathlib.Path(path).read_text()
        body = text[text.index(");") + 2:]
        self.inputs, self.outputs = set(), set()
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = plain(name)
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        self.cells = {}
        statement = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
        for master, name, pins in statement.findall(body):
            if master in ("input", "output", "wire", "module", "assign"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    connections[pin] = plain(net)
            self.cells[plain(name)] = (master, connections)


def lef_directions(paths):
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def is_flop(master):
    return master.startswith(FLOP_PREFIXES)


def is_leaf_driver(master):
    return is_flop(master) or master.startswith(("fakeram", "ICG", "TIE"))


def collapse_buffers(netlist):
    """Buffers carry no function, so the cones go around them."""
    rename = {}
    for name, (master, connections) in list(netlist.cells.items()):
        if master.startswith("BUF") and connections.get("Y") not in netlist.outputs:
            rename[connections["Y"]] = connections["A"]
            del netlist.cells[name]

    def source(net):
        while net in rename:
            net = rename[net]
        return net

    for name, (master, connections) in netlist.cells.items():
        for pin, net in connections.items():
            connections[pin] = source(net)
    return len(rename)


class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.driver = {}
        for name, (master, connections) in netlist.cells.items():
            pins = directions.get(master)
            if pins is None:
                raise Failure(f"no LEF pins for {master} ({name})")
            for pin, net in connections.items():
                if pins.get(pin) == "OUTPUT" and net:
                    self.driver[net] = (name, pin)

    def inputs_of(self, name):
        master, connections = self.netlist.cells[name]
        pins = self.directions[master]
        return [(pin, net) for pin, net in connections.items() if pins.get(pin) == "INPUT"]

    def cone(self, net, gates, leaves):
        if net in self.netlist.inputs or re.fullmatch(r"\d+'[bh][01]", net):
            leaves.add(("port", net))
            return
        if net not in self.driver:
            raise Failure(f"net {net} has no driver")
        name, pin = self.driver[net]
        master = self.netlist.cells[name][0]
        if master.startswith("TIE"):
            leaves.add(("const", "1" if master.startswith("TIEHI") else "0"))
            return
        if is_leaf_driver(master):
            leaves.add((name, pin))
            return
        if name in gates:
            return
        gates.add(name)
        for _, source in self.inputs_of(name):
            self.cone(source, gates, leaves)

    def sinks(self):
        result = {}
        for name, (master, connections) in self.netlist.cells.items():
            if is_flop(master) and "D" in connections:
                result[(name, "D")] = connections["D"]
        for port in self.netlist.outputs:
            result[("port", port)] = port
        return result


# ---------------------------------------------------------------- layout
class Layout:
    def __init__(self, path):
        self.path = pathlib.Path(path)
        self.lines = self.path.read_text().splitlines(keepends=True)
        self.components = {}
        self.nets = {}
        self.net_span = {}
        self.pin_net = {}
        self.raw = {}
        section = None
        index = 0
        while index < len(self.lines):
            line = self.lines[index]
            if line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
                self.nets_header = index
            elif line.startswith("END "):
                if section == "nets":
                    self.nets_end = index
                section = None
            elif section == "components" and line.lstrip().startswith("- "):
                words = line.split()
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                self.components[plain(words[1])] = (words[2], (int(match.group(1)), int(match.group(2))) if match else None)
            elif section == "nets" and line.lstrip().startswith("- "):
                start = index
                while not self.lines[index].rstrip().endswith(";"):
                    index += 1
                block = "".join(self.lines[start:index + 1])
                head = block.split("+", 1)[0]
                name = plain(head.split()[1])
                pins = [(plain(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                self.nets[name] = pins
                self.net_span[name] = (start, index)
                for (instance, pin), (raw, _) in zip(pins, re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)):
                    self.pin_net[(instance, pin)] = name
                    self.raw[instance] = raw
            index += 1

    def place(self, instance):
        entry = self.components.get(instance)
        if not entry or entry[1] is None:
            raise Failure(f"{instance} is not placed in {self.path}")
        return entry[1]

    def driver(self, net, directions):
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                continue
            master = self.components[instance][0]
            if directions.get(master, {}).get(pin) == "OUTPUT":
                return instance, pin
        return None


# ---------------------------------------------------------------- mapping
def spare_cells(layout):
    spares = {}
    for name, (master, place) in layout.components.items():
        match = SPARE.match(name)
        if match and match.group(3) != "tie":
            spares[name] = dict(master=master, place=place, region=match.group(1),
                                cluster=f"{match.group(1)}{match.group(2)}", kind=match.group(3))
    if not spares:
        raise Failure(f"no spare cells in {layout.path}")
    return spares


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def centroid(points):
    points = [p for p in points if p]
    if not points:
        raise Failure(f"a cone has no placed connection to anchor it ({CONTEXT[0]})")
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def command_dont_use(args):
    layout = Layout(args.def_file)
    masters = {entry["master"] for entry in spare_cells(layout).values() if entry["kind"] != "ff"}
    keep = set(masters)
    names = []
    for path in args.libs:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            for cell in re.findall(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", library.read(), re.M):
                if cell in keep or is_flop(cell) or cell.startswith(("TIE", "ICG", "fakeram")):
                    continue
                names.append(cell)
    print(" ".join(sorted(set(names))))
    return 0


def command_map(args):
    directions = lef_directions(args.lef)
    base = Netlist(args.base)
    copy = Netlist(args.netlist)
    collapse_buffers(copy)
    graph = Graph(copy, directions)
    layout = Layout(args.def_file)
    report = []

    # changed sinks: the new registers, and every sink that reads one of them
    base_flops = {name for name, (master, _) in base.cells.items() if is_flop(master)}
    copy_flops = {name for name, (master, _) in copy.cells.items() if is_flop(master)}
    new_flops = sorted(copy_flops - base_flops)
    if base_flops - copy_flops:
        raise Failure(f"registers of the block are missing from the copy: {sorted(base_flops - copy_flops)[:5]}")
    if not new_flops:
        raise Failure("the copy has no new register")
    changed = {}
    for sink, net in graph.sinks().items():
        gates, leaves = set(), set()
        graph.cone(net, gates, leaves)
        if sink[0] in new_flops:
            changed[sink] = (net, gates, leaves)
            continue
        if any(leaf[0] in new_flops for leaf in leaves):
            changed[sink] = (net, gates, leaves)
    for sink in changed:
        report.append(f"changed sink {sink[0]} {sink[1]}")

    # spare flops for the new registers, by clock domain, nearest first
    spares = spare_cells(layout)
    used = {}
    placed = {}
    for flop in new_flops:
        master, connections = copy.cells[flop]
        clock = connections.get("CLK")
        if clock not in ("clk", "apb_clk"):
            raise Failure(f"new register {flop} is clocked by {clock}, not a root clock")
        _, _, leaves = changed[(flop, "D")]
        CONTEXT[0] = f"{flop} {sorted(leaves)}"
        anchor = centroid(leaf_places(leaves, layout, directions, placed, copy))
        candidates = [name for name, entry in spares.items()
                      if entry["kind"] == "ff" and name not in used.values()
                      and (entry["region"] in APB_REGIONS) == (clock == "apb_clk")]
        if not candidates:
            raise Failure(f"no free spare flop on {clock} for {flop}")
        choice = min(candidates, key=lambda name: (distance(spares[name]["place"], anchor), name))
        used[flop] = choice
        placed[flop] = spares[choice]["place"]
        report.append(f"register {flop} -> {choice} ({spares[choice]['master']}, cluster {spares[choice]['cluster']}, "
                      f"{distance(spares[choice]['place'], anchor) / 1000:.1f} um from its inputs)")

    # gates of the cones, from the sinks back, each on the nearest free spare of its master
    gates = set()
    for _, cone_gates, _ in changed.values():
        gates |= cone_gates
    order = topological(gates, graph, copy)
    inverters = set()
    for gate in reversed(order):
        master = copy.cells[gate][0]
        anchor_points = [placed.get(load) for load in loads_of(gate, copy, graph, changed) if placed.get(load)]
        anchor_points += leaf_places({(d if d else ("port", n)) for d, n in drivers_of(gate, graph, copy)},
                                     layout, directions, placed, copy)
        CONTEXT[0] = gate
        anchor = centroid(anchor_points)
        # An inverter may also be a spare NAND2 or NOR2 with both inputs joined,
        # at a cost of 3 um against a spare inverter.
        def cost(name):
            penalty = 0 if spares[name]["master"] == master else INVERTER_PENALTY
            return (distance(spares[name]["place"], anchor) + penalty, name)

        candidates = [name for name, entry in spares.items()
                      if name not in used.values()
                      and (entry["master"] == master or (master.startswith("INV") and entry["kind"] in ("nand2", "nor2")))]
        if not candidates:
            raise Failure(f"no free spare {master} for {gate}")
        choice = min(candidates, key=cost)
        used[gate] = choice
        placed[gate] = spares[choice]["place"]
        if spares[choice]["master"] != master:
            inverters.add(gate)
        report.append(f"gate {gate} {master} -> {choice} ({spares[choice]['master']}, cluster {spares[choice]['cluster']}, "
                      f"{distance(spares[choice]['place'], anchor) / 1000:.1f} um from its connections)")

    edits = connections_of_patch(changed, used, graph, copy, layout, directions, inverters)
    changed_nets = write_patched(layout, edits, args.out / "patched.def")
    (args.out / "changed_nets.txt").write_text("".join(f"{net}\n" for net in sorted(changed_nets)))
    with open(args.out / "mapping.tsv", "w") as table:
        table.write("copy_cell\tmaster\tspare\tcluster\tx_um\ty_um\n")
        for cell, spare in sorted(used.items()):
            x, y = spares[spare]["place"]
            table.write(f"{cell}\t{copy.cells[cell][0]}\t{spare}\t{spares[spare]['cluster']}\t{x / 1000:.3f}\t{y / 1000:.3f}\n")
    clusters = collections.Counter(spares[spare]["cluster"] for spare in used.values())
    report.append(f"spares taken: {len(used)} ({sum(1 for c in used if c in new_flops)} flops), "
                  f"clusters: {', '.join(f'{c} {n}' for c, n in sorted(clusters.items()))}")
    report.append(f"changed nets: {len(changed_nets)}")
    (args.out / "mapping.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


def drivers_of(gate, graph, copy):
    result = []
    for _, net in graph.inputs_of(gate):
        if net in graph.driver:
            name, pin = graph.driver[net]
            if is_leaf_driver(copy.cells[name][0]):
                result.append(((name, pin), net))
        else:
            result.append((None, net))
    return result


def loads_of(gate, copy, graph, changed):
    master, connections = copy.cells[gate]
    outputs = [net for pin, net in connections.items() if graph.directions[master].get(pin) == "OUTPUT"]
    loads = []
    for name, (other, pins) in copy.cells.items():
        if any(net in outputs for pin, net in pins.items() if graph.directions[other].get(pin) == "INPUT"):
            loads.append(name)
    return loads


def topological(gates, graph, copy):
    order, seen = [], set()

    def visit(gate):
        if gate in seen:
            return
        seen.add(gate)
        for _, net in graph.inputs_of(gate):
            driver = graph.driver.get(net)
            if driver and driver[0] in gates:
                visit(driver[0])
        order.append(gate)

    for gate in sorted(gates):
        visit(gate)
    return order


def leaf_places(leaves, layout, directions, placed, copy):
    points = []
    for leaf in leaves:
        net = layout_leaf_net(leaf, layout, directions, placed, copy, None)
        driver = layout.driver(net, directions) if net else None
        if driver:
            points.append(layout.place(driver[0]))
        elif leaf[0] in placed:
            points.append(placed[leaf[0]])
    return points


def layout_leaf_net(leaf, layout, directions, placed, copy, used):
    """The layout's net that carries a leaf of the copy, with the same polarity."""
    instance, pin = leaf
    if instance == "port":
        net = layout.pin_net.get(("PIN", pin))
        if net is None:
            raise Failure(f"port {pin} has no net in the layout")
        loads = [(i, p) for i, p in layout.nets[net] if i != "PIN"]
        if len(loads) == 1 and layout.components[loads[0][0]][0].startswith(("BUF", "HB")):
            buffered = layout.pin_net.get((loads[0][0], "Y"))
            if buffered:
                return buffered
        return net
    if used is not None and instance in used:
        instance = used[instance]
    return layout.pin_net.get((instance, pin))


def connections_of_patch(changed, used, graph, copy, layout, directions, inverters):
    """Pin moves of the patch: (instance, pin, new net) in the layout."""
    moves = []
    nets = {}

    def layout_net(net):
        if net in graph.driver:
            name, pin = graph.driver[net]
            if name in used and not is_flop(copy.cells[name][0]):
                return nets.setdefault(net, f"status_eco_net{len(nets)}")
            leaf = layout_leaf_net((name, pin), layout, directions, {}, copy, used)
            if leaf is None and name in used:
                register = re.sub(r"\$.*", "", name).split(".")[-1]
                leaf = nets.setdefault((name, pin), f"status_eco_{register}")
                moves.append((used[name], pin, leaf))
            if leaf is None:
                raise Failure(f"the layout has no net for {name}/{pin}")
            return leaf
        if net in copy.inputs:
            return layout_leaf_net(("port", net), layout, directions, {}, copy, used)
        raise Failure(f"net {net} of the copy has no driver")

    for cell, spare in sorted(used.items()):
        master, connections = copy.cells[cell]
        pins = graph.directions[master]
        for pin, net in connections.items():
            if is_flop(master):
                if pin == "D":
                    moves.append((spare, "D", layout_net(net)))
                continue
            if pins.get(pin) == "INPUT" and cell in inverters:
                moves.append((spare, "A", layout_net(net)))
                moves.append((spare, "B", layout_net(net)))
            elif pins.get(pin) == "INPUT":
                moves.append((spare, pin, layout_net(net)))
            elif pins.get(pin) == "OUTPUT":
                moves.append((spare, pin, layout_net(net)))
    for sink, (net, _, _) in changed.items():
        if sink[0] != "port":
            continue
        port_net = layout.pin_net[("PIN", sink[1])]
        driver = layout.driver(port_net, directions)
        master = layout.components[driver[0]][0]
        if not master.startswith(("BUF", "HB")):
            raise Failure(f"port {sink[1]} is driven by {master}, not by a buffer")
        moves.append((driver[0], "A", layout_net(net)))
    return moves


def write_patched(layout, moves, path):
    pins = {name: list(entries) for name, entries in layout.nets.items()}
    changed = set()
    for instance, pin, net in moves:
        old = layout.pin_net.get((instance, pin))
        if old == net:
            continue
        if old is not None:
            pins[old].remove((instance, pin))
            changed.add(old)
        pins.setdefault(net, []).append((instance, pin))
        changed.add(net)
    held = []
    for net in changed:
        if not any(instance != "PIN" for instance, _ in pins[net]):
            raise Failure(f"net {net} would be left with no cell pin")
        if net in layout.net_span:
            start, end = layout.net_span[net]
            upper = sorted(set(re.findall(r"\b(M[6-9])\b", "".join(layout.lines[start:end + 1]))))
            if upper:
                held.append(f"{net} ({' '.join(upper)})")
    if held:
        raise Failure(f"{len(held)} nets would be routed again, but hold wiring above M5: {', '.join(sorted(held))}")
    out = []
    skip = {}
    for net in changed:
        if net in layout.net_span:
            skip[layout.net_span[net][0]] = net
    index = 0
    lines = layout.lines
    new_nets = sorted(net for net in changed if net not in layout.net_span)
    while index < len(lines):
        if index in skip:
            net = skip[index]
            start, end = layout.net_span[net]
            out.append(net_block(net, pins[net], "".join(lines[start:end + 1]), layout.raw))
            index = end + 1
            continue
        if index == layout.nets_end:
            for net in new_nets:
                out.append(net_block(net, pins[net], None, layout.raw))
        if index == layout.nets_header:
            count = int(lines[index].split()[1]) + len(new_nets)
            out.append(f"NETS {count} ;\n")
            index += 1
            continue
        out.append(lines[index])
        index += 1
    path.write_text("".join(out))
    return changed


def net_block(net, pins, old, raw):
    use = "SIGNAL"
    if old:
        match = re.search(r"\+ USE (\w+)", old)
        use = match.group(1) if match else use
        name = old.split()[1]
    else:
        name = net
    terms = " ".join(f"( {raw.get(i, i)} {p} )" for i, p in pins)
    return f"    - {name} {terms} + USE {use} ;\n"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    dont_use = commands.add_parser("dont-use")
    dont_use.add_argument("--def", dest="def_file", required=True)
    dont_use.add_argument("--libs", nargs="+", required=True)
    mapping = commands.add_parser("map")
    mapping.add_argument("--netlist", required=True, help="the copy synthesized with the spares' masters")
    mapping.add_argument("--base", required=True, help="the block's own synthesized netlist")
    mapping.add_argument("--def", dest="def_file", required=True, help="the block's routed DEF")
    mapping.add_argument("--lef", nargs="+", required=True)
    mapping.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    try:
        return command_dont_use(args) if args.command == "dont-use" else command_map(args)
    except Failure as failure:
        print(f"status_cones: {failure}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
