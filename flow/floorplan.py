#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan.py: outline, macro and pin placement from the data flow
# ----------------------------------------------------------------------------

import argparse
import json
import math
import tomllib
from pathlib import Path

# ---------------------------------------------------------------- targets
UTILIZATION   = 0.48          # cells plus macros over the core
ASPECT        = 2.0           # width over height
CORE_MARGIN   = 2.16          # die edge to core, room for pin access (um)
ROW_HEIGHT    = 0.27
X_GRID        = 0.432         # common multiple of the site (0.054) and M5 pitch (0.048)
Y_GRID        = 2.16          # common multiple of the row (0.27) and M4 pitch (0.048)

# ---------------------------------------------------------------- macros
# Pin edges are the kit's west edge in R0 and the east edge in MY. Halos are
# placement keep-outs in um (west, south, east, north), zero on core edges.
# The pin side gets room for hold buffers on every macro input. The code
# tables face each other across the coder channel with 3 um each, so the
# coder keeps the channel.
CODER_CHANNEL = 30.0          # code table to code table (um)
MAP_OFFSET    = 25.0          # color buffer east edge to map buffers (um)
MAP_GAP       = 6.0           # map buffer 0 east edge to map buffer 1 (um)

MACROS = [
    # wrapper         macro              corner         orient  halo W  S    E    N
    ("u_color_buf0",  "fakeram7_64x256", "south-west",  "MY",  (0.0, 0.0, 6.0, 2.0)),
    ("u_color_buf1",  "fakeram7_64x256", "north-west",  "MY",  (0.0, 2.0, 6.0, 0.0)),
    ("u_stage_buf0",  "fakeram7_64x256", "south-east",  "R0",  (6.0, 0.0, 0.0, 2.0)),
    ("u_stage_buf1",  "fakeram7_64x256", "north-east",  "R0",  (6.0, 2.0, 0.0, 0.0)),
    ("u_code_tab0",   "fakeram7_64x256", "north-left",  "MY",  (2.0, 2.0, 3.0, 0.0)),
    ("u_code_tab1",   "fakeram7_64x256", "north-right", "R0",  (3.0, 2.0, 2.0, 0.0)),
    ("u_map_buf0",    "fakeram7_64x21",  "map-west",    "R0",  (4.0, 2.0, 2.0, 2.0)),
    ("u_map_buf1",    "fakeram7_64x21",  "map-east",    "R0",  (4.0, 2.0, 2.0, 2.0)),
]

# ---------------------------------------------------------------- pins
# Fragment input on the west edge between the color buffers, writeback on
# the east edge between the staging buffers, the rest on the north edge.
PINS = [
    # edge     span              ports
    ("left",   "between-west",   ["frag_*"]),
    ("right",  "between-east",   ["wb_*"]),
    ("top",    "all",            ["apb_*", "scan_*", "clk", "rst_n"]),
]


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def write_if_changed(path, text):
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def lef_sizes(path, names):
    sizes, name = {}, None
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1] if words[1] in names else None
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def snap_near(value, grid):
    return round(value / grid) * grid


def outline(cell_area, macro_area, settings):
    utilization = settings.get("utilization", UTILIZATION)
    core_area = (cell_area + macro_area) / utilization
    if "core_height_um" in settings:
        height = settings["core_height_um"]
        width = snap_up(core_area / height, X_GRID)
        return width, height
    height = snap_near(math.sqrt(core_area / ASPECT), Y_GRID)
    width = snap_near(height * ASPECT, X_GRID)
    return width, height


def check_overlaps(places, core):
    x0, y0, x1, y1 = core
    boxes = {}
    for wrapper, place in places.items():
        west, south, east, north = place["halo"]
        box = (place["x"] - west, place["y"] - south,
               place["x"] + place["width"] + east, place["y"] + place["height"] + north)
        if place["x"] < x0 - 1e-6 or place["y"] < y0 - 1e-6 or \
           place["x"] + place["width"] > x1 + 1e-6 or place["y"] + place["height"] > y1 + 1e-6:
            raise SystemExit(f"floorplan: {wrapper} lies outside the core")
        for other, other_box in boxes.items():
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                raise SystemExit(f"floorplan: {wrapper} and {other} overlap with their halos")
        boxes[wrapper] = box


def place_macros(sizes, core, settings):
    x0, y0, x1, y1 = core
    coder_channel = settings.get("coder_channel_um", CODER_CHANNEL)
    center_x = (x0 + x1) / 2
    color_w, color_h = sizes["fakeram7_64x256"]
    channel_y = (y0 + color_h + snap_down(y1 - color_h, Y_GRID)) / 2
    places = {}
    for wrapper, macro, corner, orient, halo in MACROS:
        width, height = sizes[macro]
        if corner == "south-west":
            x, y = x0, y0
        elif corner == "north-west":
            x, y = x0, snap_down(y1 - height, Y_GRID)
        elif corner == "south-east":
            x, y = snap_down(x1 - width, X_GRID), y0
        elif corner == "north-east":
            x, y = snap_down(x1 - width, X_GRID), snap_down(y1 - height, Y_GRID)
        elif corner == "north-left":
            x, y = snap_down(center_x - coder_channel / 2 - width, X_GRID), snap_down(y1 - height, Y_GRID)
        elif corner == "north-right":
            x, y = snap_up(center_x + coder_channel / 2, X_GRID), snap_down(y1 - height, Y_GRID)
        elif corner == "map-west":
            x, y = snap_up(x0 + color_w + MAP_OFFSET, X_GRID), snap_down(channel_y - height / 2, Y_GRID)
        elif corner == "map-east":
            # The two map buffers sit side by side at the height of the input
            # channel, because stacked they are taller than the channel.
            west = snap_up(x0 + color_w + MAP_OFFSET, X_GRID)
            x, y = snap_up(west + width + MAP_GAP, X_GRID), snap_down(channel_y - height / 2, Y_GRID)
        places[wrapper] = {"macro": macro, "x": round(x, 3), "y": round(y, 3), "orient": orient,
                           "width": width, "height": height, "halo": halo}
    return places


def pin_regions(places, core, die):
    x0, y0, x1, y1 = core
    regions = []
    for edge, span, ports in PINS:
        if span == "between-west":
            low = places["u_color_buf0"]["y"] + places["u_color_buf0"]["height"]
            high = places["u_color_buf1"]["y"]
            region = f"{edge}:{low:.3f}-{high:.3f}"
        elif span == "between-east":
            low = places["u_stage_buf0"]["y"] + places["u_stage_buf0"]["height"]
            high = places["u_stage_buf1"]["y"]
            region = f"{edge}:{low:.3f}-{high:.3f}"
        else:
            region = f"{edge}:*"
        regions.append((region, ports))
    return regions


def macro_tcl(places):
    lines = [
        "# generated by flow/floorplan.py",
        "",
        "# Rows are cut around a box, so that the keep-out holds for every",
        "# later step and the end caps land outside it.",
        "proc cut_rows_around {x1 y1 x2 y2} {",
        "    set block [ord::get_db_block]",
        "    foreach row [$block getRows] {",
        "        set box [$row getBBox]",
        "        if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue",
        "        set site   [$row getSite]",
        "        set step   [$site getWidth]",
        "        set name   [$row getName]",
        "        set orient [$row getOrient]",
        "        set left   [$box xMin]",
        "        set right  [$box xMax]",
        "        set y      [$box yMin]",
        "        odb::dbRow_destroy $row",
        "        set west_sites [expr {($x1 - $left) / $step}]",
        "        if {$west_sites > 0} {",
        "            odb::dbRow_create $block ${name}_w $site $left $y $orient HORIZONTAL $west_sites $step",
        "        }",
        "        set start [expr {$left + (($x2 - $left + $step - 1) / $step) * $step}]",
        "        set east_sites [expr {($right - $start) / $step}]",
        "        if {$east_sites > 0} {",
        "            odb::dbRow_create $block ${name}_e $site $start $y $orient HORIZONTAL $east_sites $step",
        "        }",
        "    }",
        "}",
        "",
        "# Each macro is found by its wrapper's instance name, with either",
        "# hierarchy separator, and placed with its own keep-out.",
        "proc place_wrapped_macro {wrapper x y orient halo} {",
        "    set block [ord::get_db_block]",
        "    set dbu   [$block getDbUnitsPerMicron]",
        "    set found {}",
        "    foreach inst [$block getInsts] {",
        "        if {![[$inst getMaster] isBlock]} continue",
        "        if {[regexp \"^${wrapper}\\[./\\]u_macro\\$\" [$inst getName]]} { lappend found $inst }",
        "    }",
        "    if {[llength $found] != 1} {",
        "        error \"floorplan: [llength $found] macros match $wrapper\"",
        "    }",
        "    set inst [lindex $found 0]",
        "    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient",
        "    $inst setPlacementStatus FIRM",
        "    lassign [lmap side $halo { expr {round($side * $dbu)} }] west south east north",
        "    set box [$inst getBBox]",
        "    cut_rows_around [expr {[$box xMin] - $west}] [expr {[$box yMin] - $south}] \\",
        "        [expr {[$box xMax] + $east}] [expr {[$box yMax] + $north}]",
        "}",
        "",
        "# wrapper         x          y          orient  halo (W S E N)",
    ]
    for wrapper, place in places.items():
        halo = " ".join(f"{side:.1f}" for side in place["halo"])
        lines.append(f"place_wrapped_macro {wrapper:<14} {place['x']:>9.3f} {place['y']:>9.3f}  "
                     f"{place['orient']:<3} {{{halo}}}")
    return "\n".join(lines) + "\n"


def pin_tcl(regions):
    lines = ["# generated by flow/floorplan.py", ""]
    for region, ports in regions:
        query = " ".join(ports)
        lines.append(f"set_io_pin_constraint -region {region} -pin_names [get_ports {{{query}}}]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--counts", required=True, type=Path, help="JSON of count_cells.py")
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--cell-area", type=float, help="frozen cell area (um2) in place of the netlist's")
    parser.add_argument("--settings", type=Path, help="a level's outline and macro settings (TOML)")
    options = parser.parse_args()

    settings = {}
    if options.settings:
        settings = tomllib.loads(options.settings.read_text())["floorplan"]

    counts = json.loads(options.counts.read_text())
    sizes = lef_sizes(options.lef, {macro for _, macro, *_ in MACROS})
    macro_area = sum(sizes[macro][0] * sizes[macro][1] for _, macro, *_ in MACROS)
    cell_area = options.cell_area or counts["cell_area_um2"]

    width, height = outline(cell_area, macro_area, settings)
    core = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + width, CORE_MARGIN + height)
    die = (0.0, 0.0, width + 2 * CORE_MARGIN, height + 2 * CORE_MARGIN)
    places = place_macros(sizes, core, settings)
    check_overlaps(places, core)
    regions = pin_regions(places, core, die)

    options.out.mkdir(parents=True, exist_ok=True)
    write_if_changed(options.out / "floorplan.mk",
        "# generated by flow/floorplan.py\n"
        f"export DIE_AREA  = {' '.join(f'{value:.3f}' for value in die)}\n"
        f"export CORE_AREA = {' '.join(f'{value:.3f}' for value in core)}\n")
    write_if_changed(options.out / "macro_place.tcl", macro_tcl(places))
    write_if_changed(options.out / "pin_place.tcl", pin_tcl(regions))
    summary = {
        "cell_area_um2": cell_area,
        "macro_area_um2": round(macro_area, 3),
        "core_um": [round(width, 3), round(height, 3)],
        "die_um": [round(die[2], 3), round(die[3], 3)],
        "utilization_pct": round(100 * (cell_area + macro_area) / (width * height), 2),
        "macros": places,
        "pins": regions,
    }
    write_if_changed(options.out / "floorplan.json", json.dumps(summary, indent=2) + "\n")
    print(f"floorplan: core {width:.3f} x {height:.3f} um, die {die[2]:.3f} x {die[3]:.3f} um, "
          f"utilization {summary['utilization_pct']:.1f} %")


if __name__ == "__main__":
    main()
