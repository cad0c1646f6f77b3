#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py: placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

import sys

sys.dont_write_bytecode = True

import argparse
import re
from pathlib import Path

import check_report
import layout_db

# ---------------------------------------------------------------- targets
UTILIZATION_PCT   = 48.0
# The outline snaps to a 2.16 x 0.432 um grid (about 0.5 point), tap and end
# cells add about 0.3 point, and scan flops are 0.07 um2 larger than plain
# ones, about 1 point at the planned flop count. Beyond 2 points the outline
# no longer follows the netlist and must be derived again.
UTILIZATION_TOL   = 2.0
ASPECT            = 2.0
ASPECT_TOL        = 0.02          # one 2.16 um row step on a 127 um core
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


# ---------------------------------------------------------------- checks
def check_utilization(report, design, lef, core):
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
        # Cells that the placement's repair inserted were not there at the floorplan.
        if component["source"] != "TIMING":
            floorplan_area += area
    utilization = 100 * floorplan_area / core_area
    report.add("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOL, f"{utilization:.1f} %",
               f"target {UTILIZATION_PCT:.0f} +/- {UTILIZATION_TOL:.0f}, cells and macros at the floorplan "
               f"over {core_area:.0f} um2 ({100 * placed_area / core_area:.1f} % after placement)")

    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    report.add("outline", abs(aspect - ASPECT) <= ASPECT_TOL, f"{aspect:.3f}",
               f"core {width:.3f} x {height:.3f} um, target {ASPECT:.1f} +/- {ASPECT_TOL}")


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


def check_scan(report, design, lef, chain_report):
    netlist = layout_db.netlist_from_def(design, lef)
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

        check_utilization(report, design, lef, core)
        macros = find_macros(report, design)
        boxes, faces = check_macros(report, design, lef, core, macros)
        check_keepouts(report, design, lef, core, boxes, faces)
        check_pins(report, design)
        check_scan(report, design, lef, options.chains)
        check_layers(report, design, settings)

    check_report.run(check_report.Report("floorplan"), body)


if __name__ == "__main__":
    main()
