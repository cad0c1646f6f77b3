#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py: placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

import sys

sys.dont_write_bytecode = True

import argparse
import re
import tomllib
from pathlib import Path

import check_report
import layout_db

# ---------------------------------------------------------------- targets
# Outline targets of the released block. A level with an outline of its own
# gives all of them in the [check] table of its floorplan settings.
# The outline snaps to a 2.16 x 0.432 um grid (about 0.5 point), tap and end
# cells add about 0.3 point, and scan flops are 0.07 um2 larger than plain
# ones, about 1 point at the planned flop count. Beyond 2 points the outline
# no longer follows the netlist and must be derived again.
RELEASED_TARGETS = {
    "core_um":                   [241.920, 120.960],
    "aspect":                    2.0,
    "aspect_tolerance":          0.02,      # one 2.16 um row step on a 127 um core
    "utilization_pct":           48.0,
    "utilization_tolerance_pct": 2.0,
}
CORE_TOL          = 0.001         # um, the database grid
EDGE_TOL          = 2.16          # macro to core edge: one floorplan grid step
KEEPOUT_PIN_SIDE  = 3.0           # um, the explicit coder channel halo
KEEPOUT_OTHER     = 2.0           # um
CODER_AREA        = 400.0         # um2 between the code tables
CODER_CHANNEL_MAX = 45.0          # 1.5 times the planned 30 um
SCAN_CHAINS       = {"clk": 15, "apb_clk": 1}
TOP_SIGNAL_LAYER  = 7
LEGAL_ORIENTS     = {"N", "FN"}   # a vertical flip puts the pins half a track off the M4 grid

MACROS = {
    "u_color_buf0": "fakeram7_64x256",
    "u_color_buf1": "fakeram7_64x256",
    "u_code_tab0":  "fakeram7_64x256",
    "u_code_tab1":  "fakeram7_64x256",
    "u_stage_buf0": "fakeram7_64x256",
    "u_stage_buf1": "fakeram7_64x256",
    "u_map_buf0":   "fakeram7_64x21",
    "u_map_buf1":   "fakeram7_64x21",
}

PIN_EDGES = [
    (re.compile(r"^frag_"), "west"),
    (re.compile(r"^wb_"), "east"),
    (re.compile(r"^(apb_|scan_)"), "north"),
    (re.compile(r"^(clk|rst_n)$"), "north"),
]

# Edge after orientation, from the kit's edge in R0 (N).
ORIENT_EDGE = {
    "N":  {"west": "west", "east": "east", "south": "south", "north": "north"},
    "FN": {"west": "east", "east": "west", "south": "south", "north": "north"},
    "S":  {"west": "east", "east": "west", "south": "north", "north": "south"},
    "FS": {"west": "west", "east": "east", "south": "north", "north": "south"},
}


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    if not match:
        raise layout_db.ParseError(f"unknown layer '{name}'")
    return int(match.group(1))


def kit_pin_edge(cell):
    width, height = cell["size"]
    edges = set()
    for pin in cell["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, x0, y0, x1, y1 in pin["rects"]:
            if x0 <= 1e-3:
                edges.add("west")
            elif x1 >= width - 1e-3:
                edges.add("east")
            elif y0 <= 1e-3:
                edges.add("south")
            elif y1 >= height - 1e-3:
                edges.add("north")
            else:
                edges.add("inside")
    if len(edges) != 1:
        raise layout_db.ParseError(f"{cell['name']} has signal pins on {sorted(edges)}")
    return edges.pop()


def macro_box(component, cell):
    width, height = cell["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


FILL_PREFIXES = ("FILLER", "DECAP")


def read_targets(path):
    if path is None:
        return dict(RELEASED_TARGETS)
    try:
        targets = tomllib.loads(path.read_text())["check"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise layout_db.ParseError(f"{path}: no readable [check] table ({error})") from error
    missing = sorted(set(RELEASED_TARGETS) - set(targets))
    unknown = sorted(set(targets) - set(RELEASED_TARGETS))
    if missing or unknown:
        raise layout_db.ParseError(f"{path}: [check] lacks {missing}, has unknown {unknown}")
    core = targets["core_um"]
    if not (isinstance(core, list) and len(core) == 2 and all(isinstance(value, (int, float)) for value in core)):
        raise layout_db.ParseError(f"{path}: core_um is not a width and a height")
    for key in set(targets) - {"core_um"}:
        if not isinstance(targets[key], (int, float)):
            raise layout_db.ParseError(f"{path}: {key} is not a number")
    return targets


# ---------------------------------------------------------------- checks
def check_utilization(report, design, lef, core, targets):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    floorplan_area = placed_area = 0.0
    for name, component in design["components"].items():
        cell = lef.get(component["master"])
        if cell is None or cell["size"] is None:
            raise layout_db.ParseError(f"no LEF size for {component['master']} ({name})")
        # Fill and decap cells of a routed layout only take free sites.
        if component["master"].startswith(FILL_PREFIXES):
            continue
        area = cell["size"][0] * cell["size"][1]
        placed_area += area
        # Cells that the placement's repair inserted were not there at the
        # floorplan, nor were the spares, which come after the first placement.
        if component["source"] != "TIMING" and not name.startswith("spare_"):
            floorplan_area += area
    utilization = 100 * floorplan_area / core_area
    target, tolerance = targets["utilization_pct"], targets["utilization_tolerance_pct"]
    report.add("utilization", abs(utilization - target) <= tolerance, f"{utilization:.1f} %",
               f"target {target:g} +/- {tolerance:g}, cells and macros at the floorplan "
               f"over {core_area:.0f} um2 ({100 * placed_area / core_area:.1f} % after placement)")

    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    target_width, target_height = targets["core_um"]
    sized = abs(width - target_width) <= CORE_TOL and abs(height - target_height) <= CORE_TOL
    report.add("outline", sized and abs(aspect - targets["aspect"]) <= targets["aspect_tolerance"], f"{aspect:.3f}",
               f"core {width:.3f} x {height:.3f} um, target {target_width:.3f} x {target_height:.3f} um "
               f"and {targets['aspect']:g} +/- {targets['aspect_tolerance']:g}")


def find_macros(report, design):
    found = {}
    for wrapper, master in MACROS.items():
        names = [name for name in design["components"]
                 if re.fullmatch(rf"{wrapper}[./]u_macro", name)]
        if len(names) != 1:
            report.add(f"macro.{wrapper}", False, f"{len(names)} found", f"expected one {master}")
            continue
        component = design["components"][names[0]]
        if component["master"] != master or component["status"] not in ("FIXED", "FIRM", "PLACED"):
            report.add(f"macro.{wrapper}", False, component["master"], f"expected a placed {master}")
            continue
        found[wrapper] = component
    return found


def check_macros(report, design, lef, core, macros):
    x0, y0, x1, y1 = core
    boxes, faces = {}, {}
    for wrapper, component in macros.items():
        cell = lef[component["master"]]
        boxes[wrapper] = macro_box(component, cell)
        orient = component["orient"]
        if orient not in LEGAL_ORIENTS:
            report.add(f"macro.{wrapper}.orient", False, orient, f"allowed: {sorted(LEGAL_ORIENTS)}")
            continue
        faces[wrapper] = ORIENT_EDGE[orient][kit_pin_edge(cell)]

    def near(value, edge):
        return abs(value - edge) <= EDGE_TOL

    def corner_check(wrapper, west, south, facing):
        if wrapper not in faces:
            return
        box = boxes[wrapper]
        at_x = near(box[0], x0) if west else near(box[2], x1)
        at_y = near(box[1], y0) if south else near(box[3], y1)
        corner = ("south" if south else "north") + "-" + ("west" if west else "east")
        ok = at_x and at_y and faces[wrapper] == facing
        report.add(f"macro.{wrapper}", ok, f"({box[0]:.2f}, {box[1]:.2f})",
                   f"pins face {faces[wrapper]}, expected {corner} corner with pins facing {facing}")

    corner_check("u_color_buf0", True, True, "east")
    corner_check("u_color_buf1", True, False, "east")
    corner_check("u_stage_buf0", False, True, "west")
    corner_check("u_stage_buf1", False, False, "west")

    if {"u_code_tab0", "u_code_tab1"} <= set(faces):
        west, east = boxes["u_code_tab0"], boxes["u_code_tab1"]
        channel = east[0] - west[2]
        least = CODER_AREA / min(west[3] - west[1], east[3] - east[1]) + 2 * KEEPOUT_PIN_SIDE
        between = all(west[0] > boxes[name][2] for name in ("u_color_buf1",) if name in boxes) and \
            all(east[2] < boxes[name][0] for name in ("u_stage_buf1",) if name in boxes)
        ok = near(west[3], y1) and near(east[3], y1) and faces["u_code_tab0"] == "east" and \
            faces["u_code_tab1"] == "west" and least <= channel <= CODER_CHANNEL_MAX and between
        report.add("macro.code_tables", ok, f"channel {channel:.1f} um",
                   f"north edge, pins {faces['u_code_tab0']} and {faces['u_code_tab1']}, "
                   f"channel {least:.1f} to {CODER_CHANNEL_MAX:.0f} um between the corner macros")

    if {"u_map_buf0", "u_map_buf1"} <= set(faces) and {"u_color_buf0", "u_color_buf1"} <= set(boxes):
        channel_west = max(boxes["u_color_buf0"][2], boxes["u_color_buf1"][2])
        channel_low, channel_high = boxes["u_color_buf0"][3], boxes["u_color_buf1"][1]
        for wrapper in ("u_map_buf0", "u_map_buf1"):
            box = boxes[wrapper]
            ok = box[0] >= channel_west and box[2] <= (x0 + x1) / 2 and \
                box[1] >= channel_low and box[3] <= channel_high
            report.add(f"macro.{wrapper}", ok, f"({box[0]:.2f}, {box[1]:.2f})",
                       f"east of the input channel (x >= {channel_west:.2f}, west half, "
                       f"y {channel_low:.2f} to {channel_high:.2f})")
    return boxes, faces


def check_keepouts(report, design, lef, core, boxes, faces):
    obstacles = [(row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + 0.27)
                 for row in design["rows"]]
    for name, component in design["components"].items():
        cell = lef[component["master"]]
        if cell["class"] == "BLOCK" or component["x"] is None:
            continue
        obstacles.append((component["x"], component["y"],
                          component["x"] + cell["size"][0], component["y"] + cell["size"][1]))

    for wrapper, box in boxes.items():
        clear = {"west": box[0] - core[0], "east": core[2] - box[2],
                 "south": box[1] - core[1], "north": core[3] - box[3]}
        for ox0, oy0, ox1, oy1 in obstacles:
            overlaps_y = oy0 < box[3] - 1e-6 and oy1 > box[1] + 1e-6
            overlaps_x = ox0 < box[2] - 1e-6 and ox1 > box[0] + 1e-6
            if overlaps_y and ox1 <= box[0] + 1e-6:
                clear["west"] = min(clear["west"], box[0] - ox1)
            if overlaps_y and ox0 >= box[2] - 1e-6:
                clear["east"] = min(clear["east"], ox0 - box[2])
            if overlaps_x and oy1 <= box[1] + 1e-6:
                clear["south"] = min(clear["south"], box[1] - oy1)
            if overlaps_x and oy0 >= box[3] - 1e-6:
                clear["north"] = min(clear["north"], oy0 - box[3])
            if overlaps_x and overlaps_y:
                clear["inside"] = 0.0
        edge_gap = {"west": box[0] - core[0], "east": core[2] - box[2],
                    "south": box[1] - core[1], "north": core[3] - box[3]}
        faults, figures = [], []
        if "inside" in clear:
            faults.append("rows or cells under the macro")
        for side in ("west", "south", "east", "north"):
            if edge_gap[side] <= EDGE_TOL:
                continue
            least = KEEPOUT_PIN_SIDE if faces.get(wrapper) == side else KEEPOUT_OTHER
            figures.append(f"{side[0].upper()} {clear[side]:.1f}")
            if clear[side] < least - 1e-6:
                faults.append(f"{side} {clear[side]:.2f} < {least:.1f} um")
        report.add(f"keepout.{wrapper}", not faults, " ".join(figures) or "core edges",
                   "; ".join(faults) or f"at least {KEEPOUT_PIN_SIDE:.0f} um on the pin side, "
                   f"{KEEPOUT_OTHER:.0f} um elsewhere")


def check_pins(report, design):
    die = design["die"]
    misplaced, unknown, high_layer, counts = [], [], [], {}
    for name, pin in design["pins"].items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        edge = min(distances, key=distances.get)
        expected = next((side for pattern, side in PIN_EDGES if pattern.search(name)), None)
        if expected is None:
            unknown.append(name)
        elif edge != expected:
            misplaced.append(f"{name} on {edge}")
        if layer_number(pin["layer"]) > TOP_SIGNAL_LAYER:
            high_layer.append(f"{name} on {pin['layer']}")
        counts[edge] = counts.get(edge, 0) + 1
    figure = " ".join(f"{side[0].upper()} {counts[side]}" for side in sorted(counts))
    report.add("pins.sides", not misplaced and not unknown, figure,
               "; ".join(misplaced[:5] + [f"no side for {name}" for name in unknown[:5]])
               or "frag_* west, wb_* east, APB, scan, clocks and resets north")
    report.add("pins.layers", not high_layer, f"{len(high_layer)} above M{TOP_SIGNAL_LAYER}",
               "; ".join(high_layer[:5]))


def check_scan(report, design, lef, chain_report, netlist):
    scan_flops = [name for name in netlist.instances if netlist.is_scan_flop(name)]
    plain_flops = [name for name in netlist.instances
                   if netlist.is_flop(name) and not netlist.is_scan_flop(name)]
    chain_count = sum(SCAN_CHAINS.values())
    chains = layout_db.trace_chains(netlist, chain_count)

    # Every chain complete
    broken = [f"chain {chain['index']} {chain['broken']}" for chain in chains if chain["broken"]]
    report.add("scan.chains", not broken, f"{chain_count - len(broken)} of {chain_count} whole",
               "; ".join(broken[:4]) or "each from scan_in[i] to scan_out[i]")

    # Every scan flop on exactly one chain
    membership = {}
    for chain in chains:
        for name in chain["flops"]:
            membership.setdefault(name, []).append(chain["index"])
    missing = [name for name in scan_flops if name not in membership]
    doubled = [name for name, owners in membership.items() if len(owners) > 1]
    report.add("scan.coverage", not missing and not doubled, f"{len(membership)} of {len(scan_flops)}",
               f"{len(missing)} on no chain, {len(doubled)} on several" +
               (f", such as {(missing + doubled)[0]}" if missing or doubled else ""))

    # Scan enable
    wrong_enable = [name for name in scan_flops
                    if netlist.source(netlist.net_of(name, "SE"))[:2] != ("port", "scan_en")]
    report.add("scan.enable", not wrong_enable, f"{len(wrong_enable)} off scan_en",
               f"such as {wrong_enable[0]}" if wrong_enable else "")

    # Only reset synchronizer stages stay without scan
    unscanned = [name for name in plain_flops if "RESETN" not in lef[netlist.master(name)]["pins"]
                 and "SETN" not in lef[netlist.master(name)]["pins"]]
    report.add("scan.full", not unscanned, f"{len(plain_flops)} non-scan",
               f"without an asynchronous control: {unscanned[:3]}" if unscanned
               else "only asynchronous reset synchronizer stages")

    # Domains
    domains, mixed = {}, []
    for chain in chains:
        roots = {netlist.clock_root(netlist.net_of(name, "CLK")) for name in chain["flops"]}
        if len(roots) != 1:
            mixed.append(f"chain {chain['index']} on {sorted(str(root) for root in roots)}")
            continue
        root = roots.pop()
        chain["clock"] = root
        domains[root] = domains.get(root, 0) + 1
    figure = ", ".join(f"{count} on {root}" for root, count in sorted(domains.items()))
    report.add("scan.domains", not mixed and domains == SCAN_CHAINS, figure or "none",
               "; ".join(mixed[:3]) or "15 on clk and 1 on apb_clk, none crossing")

    # No chain ends on a synchronizer's first stage
    ends = []
    for chain in chains:
        if not chain["flops"]:
            continue
        last = chain["flops"][-1]
        kind, source, _ = netlist.source(netlist.net_of(last, "D"))
        if kind == "flop":
            own = netlist.clock_root(netlist.net_of(last, "CLK"))
            other = netlist.clock_root(netlist.net_of(source, "CLK"))
            if own != other:
                ends.append(f"chain {chain['index']} ends on {last}")
    report.add("scan.ends", not ends, f"{len(ends)} on a first stage", "; ".join(ends[:3]))

    # The flow's chain report agrees with the netlist
    listed = layout_db.read_chain_report(chain_report)
    disagree = []
    for chain in chains:
        entry = listed.get(chain["index"])
        if entry is None:
            disagree.append(f"chain {chain['index']} not listed")
        elif chain["flops"] and (entry["length"] != len(chain["flops"]) or
                                 entry["first"] != chain["flops"][0] or entry["last"] != chain["flops"][-1]):
            disagree.append(f"chain {chain['index']} listed {entry['length']}, traced {len(chain['flops'])}")
    report.add("scan.report", not disagree and len(listed) == chain_count, f"{len(listed)} listed",
               "; ".join(disagree[:3]))
    return chains



# ---------------------------------------------------------------- spare cells
SPARE_NAME = re.compile(r"^spare_([a-z]+)(\d+)_(\w+)$")


def read_spare_table(path):
    table = {"regions": {}, "cells": {}, "mixes": {}, "tie": None, "distance": None}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "region" and len(words) >= 5:
            table["regions"][words[1]] = {"clusters": int(words[2]), "clock": words[3], "units": words[4:]}
        elif words[0] == "cell" and len(words) == 4:
            table["cells"][words[1]] = (words[2], int(words[3]))
        elif words[0] == "mix" and len(words) == 5:
            table["mixes"].setdefault(words[1], {})[words[2]] = (words[3], int(words[4]))
        elif words[0] == "tie" and len(words) == 4:
            table["tie"] = words[2]
        elif words[0] == "clear" and len(words) == 3:
            table.setdefault("clear", []).append((words[1], float(words[2])))
        elif words[0] == "distance" and len(words) == 2:
            table["distance"] = float(words[1])
        else:
            raise layout_db.ParseError(f"{path}:{number}: unreadable line")
    if not table["regions"] or not table["cells"] or table["tie"] is None or table["distance"] is None:
        raise layout_db.ParseError(f"{path}: regions, cells, tie or distance missing")
    unknown = sorted(set(table["mixes"]) - set(table["regions"]))
    if unknown:
        raise layout_db.ParseError(f"{path}: mix of unknown region {unknown}")
    return table


def region_cells(table, region):
    """Kinds of a region's clusters, {kind: (master, count)}: its own mix, or the table's cells."""
    return table["mixes"].get(region, table["cells"])


def table_kinds(table):
    kinds = set(table["cells"])
    for mix in table["mixes"].values():
        kinds |= set(mix)
    return sorted(kinds, key=len, reverse=True)


def spare_clusters(design, table):
    """Spare instances by (region, cluster), each as {role: name}, role being
    'tie' or a kind with its index; names that fit no kind are returned apart."""
    clusters, strays = {}, []
    kinds = table_kinds(table)
    for name in design["components"]:
        match = SPARE_NAME.match(name)
        if not name.startswith("spare_"):
            continue
        if not match:
            strays.append(name)
            continue
        region, cluster, rest = match.group(1), int(match.group(2)), match.group(3)
        role = "tie" if rest == "tie" else next(
            (rest for kind in kinds if rest.startswith(kind) and rest[len(kind):].isdigit()), None)
        if role is None:
            strays.append(name)
            continue
        clusters.setdefault((region, cluster), {})[role] = name
    return clusters, strays


def kind_of(role, table):
    if role == "tie":
        return "tie"
    return next(kind for kind in table_kinds(table) if role.startswith(kind) and role[len(kind):].isdigit())


def cell_centre(design, lef, name):
    component = design["components"][name]
    width, height = lef[component["master"]]["size"]
    return component["x"] + width / 2, component["y"] + height / 2


def terminal_loads(netlist, net):
    """Loads of a net, followed through buffers and inverters."""
    found, nets = [], [net]
    while nets:
        for load in netlist.loads.get(netlist.resolve(nets.pop()), []):
            kind, name, _ = load
            master = netlist.master(name) if kind == "cell" else ""
            if kind == "cell" and (layout_db.BUFFER.match(master) or layout_db.INVERTER.match(master)):
                nets.append(netlist.net_of(name, "Y"))
            else:
                found.append(load)
    return found


def trace_clock(netlist, net):
    """Port behind a clock pin with the cells on the way: (port, buffers, gates)."""
    buffers = gates = 0
    for _ in range(1000):
        if net is None:
            return None, buffers, gates
        net = netlist.resolve(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, buffers, gates
        kind, name, _ = driver
        if kind == "port":
            return name, buffers, gates
        master = netlist.master(name)
        if layout_db.BUFFER.match(master) or layout_db.INVERTER.match(master):
            buffers += 1
            net = netlist.net_of(name, "A")
        elif layout_db.CLOCK_GATE.match(master):
            gates += 1
            net = netlist.net_of(name, "CLK")
        else:
            return None, buffers, gates
    return None, buffers, gates


def check_spares(report, design, lef, netlist, chains, table, taken):
    clusters, strays = spare_clusters(design, table)
    routed = any(design["net_layers"].values())

    # Count and mix by region
    for region, entry in table["regions"].items():
        cells = region_cells(table, region)
        expected_mix = {kind: count for kind, (_, count) in cells.items()}
        expected_mix["tie"] = 1
        found = sorted(cluster for (name, cluster) in clusters if name == region)
        faults = []
        if found != list(range(entry["clusters"])):
            faults.append(f"clusters {found}, expected 0 to {entry['clusters'] - 1}")
        for cluster in found:
            members = clusters[(region, cluster)]
            mix = {}
            for role, name in members.items():
                kind = kind_of(role, table)
                master = table["tie"] if kind == "tie" else cells.get(kind, (None,))[0]
                if netlist.master(name) != master:
                    faults.append(f"{name} is {netlist.master(name)}, not {master}")
                mix[kind] = mix.get(kind, 0) + 1
            if mix != expected_mix:
                faults.append(f"{region}{cluster} holds {sorted(mix.items())}")
        report.add(f"spares.count.{region}", not faults, f"{len(found)} clusters",
                   "; ".join(faults[:3]) or f"{entry['clusters']} clusters of {sum(expected_mix.values())} cells")
    unknown = sorted({name for name, _ in clusters} - set(table["regions"]))
    report.add("spares.names", not strays and not unknown, f"{len(strays) + len(unknown)} unknown",
               "; ".join((strays + unknown)[:3]) or "every spare_* instance named by region, cluster and kind")

    # Distance from every register of a unit to the nearest cluster centre
    centres = []
    for members in clusters.values():
        points = [cell_centre(design, lef, name) for name in members.values()]
        centres.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    for region, entry in table["regions"].items():
        for unit in entry["units"]:
            registers = [name for name in design["components"]
                         if re.match(rf"^{unit}[./]", name) and
                         (netlist.is_flop(name) or layout_db.CLOCK_GATE.match(netlist.master(name)))]
            if not registers or not centres:
                report.add(f"spares.distance.{unit}", False, "not measured",
                           f"{len(registers)} registers, {len(centres)} clusters")
                continue
            worst, worst_name = 0.0, None
            for name in registers:
                x, y = cell_centre(design, lef, name)
                nearest = min(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres)
                if nearest > worst:
                    worst, worst_name = nearest, name
            report.add(f"spares.distance.{unit}", worst <= table["distance"], f"{worst:.1f} um",
                       f"farthest of {len(registers)} registers: {worst_name}, limit {table['distance']:.0f} um")

    # Inputs on the cluster's tie net, outputs open
    untied, loaded = [], []
    for (region, cluster), members in sorted(clusters.items()):
        tie_net = f"spare_{region}{cluster}_tie_lo"
        tie = members.get("tie")
        driver = netlist.drivers.get(netlist.resolve(tie_net))
        if tie is None or driver is None or driver[1] != tie:
            untied.append(f"{tie_net} not driven by its tie cell")
        for role, name in members.items():
            if role == "tie" or name in taken:
                continue
            flop = netlist.is_flop(name)
            for pin, info in lef[netlist.master(name)]["pins"].items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = netlist.net_of(name, pin)
                if info["direction"] == "INPUT":
                    if flop and pin in ("CLK", "SE", "SI"):
                        continue
                    if net is None or netlist.resolve(net) != tie_net:
                        untied.append(f"{name} {pin} on {net}")
                elif info["direction"] == "OUTPUT":
                    loads = terminal_loads(netlist, net) if net else []
                    if flop:
                        loads = [load for load in loads if not (load[0] == "cell" and load[2] == "SI") and
                                 not (load[0] == "port" and load[1].startswith("scan_out"))]
                    if loads:
                        loaded.append(f"{name} {pin} drives {len(loads)}")
    # Spares that a metal-only change wired, which must exist as spares
    if taken:
        spares = {name for members in clusters.values() for name in members.values()}
        missing = sorted(set(taken) - spares)
        report.add("spares.taken", not missing, f"{len(taken) - len(missing)} of {len(taken)}",
                   "; ".join(missing[:3]) or "taken by the metal-only change and left out of the tie and output rules")
    report.add("spares.ties", not untied, f"{len(untied)} untied",
               "; ".join(untied[:3]) or "every gate input and flop D on its cluster's tie net")
    report.add("spares.outputs", not loaded, f"{len(loaded)} loaded",
               "; ".join(loaded[:3]) or "gate outputs open, flop outputs only on the chains")

    # Clock of every spare flop
    flops = [(region, name) for (region, _), members in clusters.items()
             for name in members.values() if netlist.is_flop(name)]
    wrong = []
    for region, name in flops:
        clock = table["regions"].get(region, {}).get("clock")
        port, buffers, gates = trace_clock(netlist, netlist.net_of(name, "CLK"))
        if port != clock:
            wrong.append(f"{name} on {port}, not {clock}")
        elif gates:
            wrong.append(f"{name} behind {gates} clock gate")
        elif routed and buffers == 0:
            wrong.append(f"{name} on the {clock} port net, not on the tree")
    report.add("spares.clocks", not wrong and flops, f"{len(flops) - len(wrong)} of {len(flops)}",
               "; ".join(wrong[:3]) or "ungated root clock of the region" + (", through the tree" if routed else ""))

    # Every spare flop on a chain of its own domain
    chain_of = {name: chain for chain in chains for name in chain["flops"]}
    off_chain = []
    for region, name in flops:
        chain = chain_of.get(name)
        clock = table["regions"].get(region, {}).get("clock")
        if chain is None:
            off_chain.append(f"{name} on no chain")
        elif chain.get("clock") != clock:
            off_chain.append(f"{name} on chain {chain['index']} of {chain.get('clock')}")
        elif netlist.source(netlist.net_of(name, "SE"))[:2] != ("port", "scan_en"):
            off_chain.append(f"{name} SE off scan_en")
    report.add("spares.scan", not off_chain and flops, f"{len(flops) - len(off_chain)} of {len(flops)}",
               "; ".join(off_chain[:3]) or "every spare flop on a chain of its clock, SE from scan_en")


def check_layers(report, design, settings):
    faults = []
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if key not in settings:
            faults.append(f"{key} is not set")
    lowest = layer_number(settings.get("MIN_ROUTING_LAYER", "M1"))
    highest = layer_number(settings.get("MAX_ROUTING_LAYER", "M99"))
    if lowest < 1 or highest > TOP_SIGNAL_LAYER:
        faults.append(f"routing M{lowest} to M{highest}")
    for key in ("IO_PLACER_H", "IO_PLACER_V"):
        for layer in settings.get(key, "").split():
            if layer_number(layer) > TOP_SIGNAL_LAYER:
                faults.append(f"{key} uses {layer}")
    wired = sorted({layer for layers in design["net_layers"].values() for layer in layers
                    if layer.startswith("M") and layer_number(layer) > TOP_SIGNAL_LAYER})
    if wired:
        faults.append(f"signal wires on {wired}")
    report.add("layers", not faults, f"M{lowest} to M{highest}",
               "; ".join(faults) or f"signals on M1 to M{TOP_SIGNAL_LAYER}, from the flow settings")


def main():
    parser = argparse.ArgumentParser()
    results = "build/flow/results/asap7/piautos_cce/base"
    parser.add_argument("--def", dest="def_file", type=Path, default=Path(f"{results}/3_place.def"))
    parser.add_argument("--config", type=Path, nargs="+", default=[Path("flow/config.mk")],
                        help="flow settings, later files replacing earlier ones")
    parser.add_argument("--floorplan", type=Path, default=Path("build/flow/floorplan.mk"))
    parser.add_argument("--chains", type=Path,
                        default=Path("build/flow/reports/asap7/piautos_cce/base/scan_chains.txt"))
    parser.add_argument("--spares", type=Path, default=Path("flow/spare_cells.txt"),
                        help="spare cell regions and cluster contents")
    parser.add_argument("--taken", type=Path, help="mapping of a metal-only change: the spares it wired")
    parser.add_argument("--targets", type=Path, help="a level's floorplan settings with its [check] targets")
    options = parser.parse_args()

    def body(report):
        lef = layout_db.read_lef(layout_db.kit_lef_files())
        design = layout_db.read_def(options.def_file)
        settings = {}
        for config in options.config:
            settings.update(layout_db.read_make_settings(config))
        settings.update(layout_db.read_make_settings(options.floorplan))
        try:
            core = tuple(float(value) for value in settings["CORE_AREA"].split())
        except (KeyError, ValueError) as error:
            raise layout_db.ParseError(f"no CORE_AREA in {options.floorplan}") from error
        if len(core) != 4:
            raise layout_db.ParseError(f"CORE_AREA has {len(core)} values")

        check_utilization(report, design, lef, core, read_targets(options.targets))
        macros = find_macros(report, design)
        boxes, faces = check_macros(report, design, lef, core, macros)
        check_keepouts(report, design, lef, core, boxes, faces)
        check_pins(report, design)
        netlist = layout_db.netlist_from_def(design, lef)
        chains = check_scan(report, design, lef, options.chains, netlist)
        taken = []
        if options.taken:
            rows = options.taken.read_text().splitlines()
            if not rows or rows[0].split("\t")[:3] != ["copy_cell", "master", "spare"]:
                raise layout_db.ParseError(f"{options.taken} is not a spare mapping")
            taken = [row.split("\t")[2] for row in rows[1:] if row.strip()]
        check_spares(report, design, lef, netlist, chains, read_spare_table(options.spares), taken)
        check_layers(report, design, settings)

    check_report.run(check_report.Report("floorplan"), body)


if __name__ == "__main__":
    main()
