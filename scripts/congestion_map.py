#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_map.py: global-route usage map and usage by region
# ----------------------------------------------------------------------------

import argparse
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

# ---------------------------------------------------------------- picture
BIG_SCALE   = 3
MARGIN      = 20
GAP         = 16
LABEL_ROW   = 22
LEGEND_ROW  = 44
TEXT_SCALE  = 2
BACKGROUND  = (0, 0, 0)
MACRO_LINE  = (150, 150, 150)
OVERFLOW    = (255, 255, 255)

# Usage colors from 0 to 100%; a gcell over its capacity is drawn white.
COLOR_STOPS = [
    (0.0, (20, 20, 90)),
    (0.4, (30, 120, 220)),
    (0.6, (40, 200, 80)),
    (0.8, (240, 220, 40)),
    (0.9, (250, 140, 20)),
    (1.0, (220, 30, 30)),
]

REGION_COLORS = {
    "CHANNEL": (255, 255, 255),
    "CODER":   (0, 255, 255),
    "PACKER":  (255, 0, 255),
}

# Side of the square windows searched for the most crowded places, in um.
WINDOW_UM      = 10.0
WINDOW_COUNT   = 3

# Central share of a unit's registers along each axis that sets its region,
# so that a few registers near a far port or macro do not stretch it.
REGION_PERCENTILES = (10, 90)

GLYPHS = {
    "0": [" ### ", "#   #", "#  ##", "# # #", "##  #", "#   #", " ### "],
    "1": ["  #  ", " ##  ", "  #  ", "  #  ", "  #  ", "  #  ", " ### "],
    "2": [" ### ", "#   #", "    #", "   # ", "  #  ", " #   ", "#####"],
    "3": ["#####", "   # ", "  #  ", "   # ", "    #", "#   #", " ### "],
    "4": ["   # ", "  ## ", " # # ", "#  # ", "#####", "   # ", "   # "],
    "5": ["#####", "#    ", "#### ", "    #", "    #", "#   #", " ### "],
    "6": ["  ## ", " #   ", "#    ", "#### ", "#   #", "#   #", " ### "],
    "7": ["#####", "    #", "   # ", "  #  ", " #   ", " #   ", " #   "],
    "8": [" ### ", "#   #", "#   #", " ### ", "#   #", "#   #", " ### "],
    "9": [" ### ", "#   #", "#   #", " ####", "    #", "   # ", " ##  "],
    "-": ["     ", "     ", "     ", "#####", "     ", "     ", "     "],
    "%": ["##   ", "##  #", "   # ", "  #  ", " #   ", "#  ##", "   ##"],
    ">": ["#    ", " #   ", "  #  ", "   # ", "  #  ", " #   ", "#    "],
    " ": ["     "] * 7,
    "A": [" ### ", "#   #", "#   #", "#####", "#   #", "#   #", "#   #"],
    "C": [" ### ", "#   #", "#    ", "#    ", "#    ", "#   #", " ### "],
    "D": ["#### ", "#   #", "#   #", "#   #", "#   #", "#   #", "#### "],
    "E": ["#####", "#    ", "#    ", "#### ", "#    ", "#    ", "#####"],
    "H": ["#   #", "#   #", "#   #", "#####", "#   #", "#   #", "#   #"],
    "K": ["#   #", "#  # ", "# #  ", "##   ", "# #  ", "#  # ", "#   #"],
    "L": ["#    ", "#    ", "#    ", "#    ", "#    ", "#    ", "#####"],
    "M": ["#   #", "## ##", "# # #", "# # #", "#   #", "#   #", "#   #"],
    "N": ["#   #", "##  #", "# # #", "#  ##", "#   #", "#   #", "#   #"],
    "O": [" ### ", "#   #", "#   #", "#   #", "#   #", "#   #", " ### "],
    "P": ["#### ", "#   #", "#   #", "#### ", "#    ", "#    ", "#    "],
    "R": ["#### ", "#   #", "#   #", "#### ", "# #  ", "#  # ", "#   #"],
}


def fail(message):
    sys.exit(f"congestion_map: {message}")


# ---------------------------------------------------------------- inputs
def read_gcells(path):
    if not path.is_file():
        fail(f"no gcell file {path}")
    capacity, usage, layers = {}, {}, []
    die = grid_x = grid_y = None
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "die":
            units = float(fields[5])
            die = [float(value) / units for value in fields[1:5]]
        elif fields[0] == "grid_x":
            grid_x = np.array(fields[1:], dtype=float)
        elif fields[0] == "grid_y":
            grid_y = np.array(fields[1:], dtype=float)
        elif fields[0] == "layer":
            layers.append(fields[1])
            capacity[fields[1]] = {}
            usage[fields[1]] = {}
        elif fields[0] in ("capacity", "usage"):
            table = capacity if fields[0] == "capacity" else usage
            table[fields[1]][int(fields[2])] = np.array(fields[3:], dtype=float)
    if die is None or grid_x is None or grid_y is None:
        fail(f"{path} lacks the die or the gcell grid")
    grid_x, grid_y = grid_x / units, grid_y / units
    stacked = {}
    for layer in layers:
        rows = sorted(capacity[layer])
        if len(rows) != len(grid_y):
            fail(f"{path}: layer {layer} has {len(rows)} of {len(grid_y)} gcell rows")
        layer_capacity = np.vstack([capacity[layer][row] for row in rows])
        if layer_capacity.sum() > 0:
            stacked[layer] = (layer_capacity, np.vstack([usage[layer][row] for row in rows]))
    if not stacked:
        fail(f"{path}: no layer has routing capacity")
    return die, units, grid_x, grid_y, stacked


def read_placement(path, units):
    if not path.is_file():
        fail(f"no placement file {path}")
    macros, registers = {}, {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "macro":
            macros[fields[1]] = [float(value) / units for value in fields[2:6]]
        elif fields[0] == "cell":
            unit = fields[1].split(".")[0]
            registers.setdefault(unit, []).append((float(fields[2]) / units, float(fields[3]) / units))
    return macros, registers


# ---------------------------------------------------------------- regions
def unit_region(registers, unit):
    if unit not in registers:
        fail(f"no placed register of {unit}")
    points = np.array(registers[unit])
    low, high = REGION_PERCENTILES
    x0, x1 = np.percentile(points[:, 0], [low, high])
    y0, y1 = np.percentile(points[:, 1], [low, high])
    return [x0, y0, x1, y1], len(points)


def channel_region(macros):
    tables = sorted((box for name, box in macros.items() if name.startswith("u_code_tab")), key=lambda box: box[0])
    if len(tables) != 2:
        fail(f"found {len(tables)} code tables, expected 2")
    west, east = tables
    return [west[2], max(west[1], east[1]), east[0], min(west[3], east[3])]


def inside(region, centers_x, centers_y):
    x0, y0, x1, y1 = region
    columns = (centers_x >= x0) & (centers_x < x1)
    rows = (centers_y >= y0) & (centers_y < y1)
    return np.outer(rows, columns)


def ratios(layers):
    maps = {}
    with np.errstate(divide="ignore", invalid="ignore"):
        for layer, (capacity, usage) in layers.items():
            maps[layer] = np.where(capacity > 0, usage / capacity, np.nan)
        total_capacity = sum(capacity for capacity, _ in layers.values())
        total_usage = sum(usage for _, usage in layers.values())
        maps["all"] = np.where(total_capacity > 0, total_usage / total_capacity, np.nan)
    return maps


def crowded_windows(maps, free, side, count):
    """The most crowded square windows of free gcells (not under a macro),
    by mean usage over all signal layers, none overlapping another."""
    values = np.where(free, np.nan_to_num(maps["all"]), 0.0)
    weights = free.astype(float)

    def window_sums(array):
        padded = np.pad(array.cumsum(0).cumsum(1), ((1, 0), (1, 0)))
        return padded[side:, side:] - padded[:-side, side:] - padded[side:, :-side] + padded[:-side, :-side]

    totals, cells = window_sums(values), window_sums(weights)
    with np.errstate(divide="ignore", invalid="ignore"):
        means = np.where(cells >= side * side / 2, totals / cells, -1.0)
    found = []
    while len(found) < count and means.max() > 0:
        row, column = np.unravel_index(np.argmax(means), means.shape)
        window = (slice(row, row + side), slice(column, column + side))
        layer_means = {layer: float(np.nanmean(np.where(free[window], maps[layer][window], np.nan)))
                       for layer in maps if layer != "all"}
        found.append((row, column, float(means[row, column]), layer_means))
        means[max(0, row - side + 1):row + side, max(0, column - side + 1):column + side] = -1.0
    return found


# ---------------------------------------------------------------- drawing
def color_of(values):
    stops = np.array([stop for stop, _ in COLOR_STOPS])
    table = np.array([rgb for _, rgb in COLOR_STOPS], dtype=float)
    clipped = np.clip(np.nan_to_num(values, nan=0.0), 0.0, 1.0)
    rgb = np.stack([np.interp(clipped, stops, table[:, channel]) for channel in range(3)], axis=-1)
    rgb[np.nan_to_num(values, nan=0.0) > 1.0] = OVERFLOW
    rgb[np.isnan(values)] = BACKGROUND
    return rgb.astype(np.uint8)


def text(image, x, y, string, rgb, scale=TEXT_SCALE):
    image[y - scale:y + 8 * scale, x - scale:x + 6 * scale * len(string) + scale] = BACKGROUND
    for index, character in enumerate(string):
        glyph = GLYPHS[character]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "#":
                    left = x + (index * 6 + column) * scale
                    top = y + row * scale
                    image[top:top + scale, left:left + scale] = rgb


def frame(image, left, top, width, height, rgb, thickness):
    image[top:top + thickness, left:left + width] = rgb
    image[top + height - thickness:top + height, left:left + width] = rgb
    image[top:top + height, left:left + thickness] = rgb
    image[top:top + height, left + width - thickness:left + width] = rgb


def panel(image, left, top, values, scale, die, macros, regions, label):
    rows, columns = values.shape
    tiles = color_of(values)[::-1]
    tiles = np.repeat(np.repeat(tiles, scale, axis=0), scale, axis=1)
    image[top:top + rows * scale, left:left + columns * scale] = tiles

    pitch_x = (die[2] - die[0]) / columns
    pitch_y = (die[3] - die[1]) / rows

    def box(region, rgb, thickness):
        x0 = left + int(round((region[0] - die[0]) / pitch_x * scale))
        x1 = left + int(round((region[2] - die[0]) / pitch_x * scale))
        y0 = top + rows * scale - int(round((region[3] - die[1]) / pitch_y * scale))
        y1 = top + rows * scale - int(round((region[1] - die[1]) / pitch_y * scale))
        frame(image, x0, y0, max(x1 - x0, 2), max(y1 - y0, 2), rgb, thickness)
        return x0, y0, y1

    thickness = 2 if scale > 1 else 1
    for outline in macros.values():
        box(outline, MACRO_LINE, 1)
    for name, region in regions.items():
        x0, y0, y1 = box(region, REGION_COLORS[name], thickness)
        if scale > 1:
            text(image, x0 + 4, y1 + 4, name, REGION_COLORS[name])
    text(image, left, top - LABEL_ROW + 4, label, (230, 230, 230))


def legend(image, left, top, width):
    bar = color_of(np.linspace(0.0, 1.0, width)[np.newaxis, :])
    image[top:top + 12, left:left + width] = np.repeat(bar, 12, axis=0)
    text(image, left, top + 16, "0", (230, 230, 230))
    text(image, left + width // 2 - 12, top + 16, "50", (230, 230, 230))
    text(image, left + width - 48, top + 16, "100%", (230, 230, 230))
    swatch = left + width + 30
    image[top:top + 12, swatch:swatch + 24] = OVERFLOW
    text(image, swatch + 32, top, ">100%", (230, 230, 230))


def write_png(path, image, notes):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    blocks = [chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))]
    for key, value in notes.items():
        blocks.append(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1")))
    blocks.append(chunk(b"IDAT", zlib.compress(raw, 9)))
    blocks.append(chunk(b"IEND", b""))
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + b"".join(blocks))


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gcells", required=True, type=Path)
    parser.add_argument("--placement", required=True, type=Path)
    parser.add_argument("--png", required=True, type=Path)
    parser.add_argument("--source", default="5_1_grt.odb", help="database named in the picture's notes")
    args = parser.parse_args()

    die, units, grid_x, grid_y, layers = read_gcells(args.gcells)
    macros, registers = read_placement(args.placement, units)
    maps = ratios(layers)
    span = f"{list(layers)[0]}-{list(layers)[-1]}"

    coder, coder_count = unit_region(registers, "u_ptr_coder")
    packer, packer_count = unit_region(registers, "u_packer")
    regions = {"CHANNEL": channel_region(macros), "CODER": coder, "PACKER": packer}

    # Usage figures
    edges_x = np.append(grid_x, die[2])
    edges_y = np.append(grid_y, die[3])
    centers_x = (edges_x[:-1] + edges_x[1:]) / 2
    centers_y = (edges_y[:-1] + edges_y[1:]) / 2
    low, high = REGION_PERCENTILES
    chosen = {
        "CHANNEL": "between the facing edges of the two code tables, over their height",
        "CODER": f"{low}th to {high}th percentile of the {coder_count} u_ptr_coder registers in x and y",
        "PACKER": f"{low}th to {high}th percentile of the {packer_count} u_packer registers in x and y",
        "DIE": "the whole die, for comparison",
    }
    regions_all = dict(regions, DIE=list(die))
    masks = {name: inside(region, centers_x, centers_y) for name, region in regions_all.items()}

    print(f"Global-route usage by gcell ({args.source}): used over capacity in tracks, as the router stores them")
    print(f"{len(grid_x)} x {len(grid_y)} gcells of {grid_x[1] - grid_x[0]:.2f} x {grid_y[1] - grid_y[0]:.2f} um")
    print()
    print(f"  {'Region':<8} {'x (um)':>15} {'y (um)':>15} {'Gcells':>7}  Chosen as")
    for name, region in regions_all.items():
        count = int(masks[name].sum())
        if count == 0:
            fail(f"region {name} holds no gcell")
        print(f"  {name:<8} {region[0]:7.2f}-{region[2]:<7.2f} {region[1]:7.2f}-{region[3]:<7.2f} {count:7d}  {chosen[name]}")
    print()
    header = "".join(f" {name:>15}" for name in regions_all)
    print(f"  {'Layer':<6}{header}")
    print(f"  {'':<6}" + "".join(f" {'mean':>7} {'peak':>7}" for _ in regions_all))
    for layer in list(layers) + ["all"]:
        row = ""
        for name in regions_all:
            values = maps[layer][masks[name]]
            values = values[~np.isnan(values)]
            if values.size == 0:
                fail(f"layer {layer} has no capacity in region {name}")
            row += f" {100 * values.mean():6.1f}% {100 * values.max():6.1f}%"
        label = span if layer == "all" else layer
        print(f"  {label:<6}{row}")
    free = ~np.logical_or.reduce([inside(outline, centers_x, centers_y) for outline in macros.values()])
    side = max(1, int(round(WINDOW_UM / (grid_x[1] - grid_x[0]))))
    print()
    print(f"  Most crowded {WINDOW_UM:.0f} um windows outside the macros (center, {span} mean, fullest layer)")
    for row, column, mean, layer_means in crowded_windows(maps, free, side, WINDOW_COUNT):
        fullest = max(layer_means, key=layer_means.get)
        center_x = centers_x[min(column + side // 2, len(centers_x) - 1)]
        center_y = centers_y[min(row + side // 2, len(centers_y) - 1)]
        print(f"    ({center_x:6.1f}, {center_y:6.1f}) um  {100 * mean:5.1f}%  {fullest} {100 * layer_means[fullest]:5.1f}%")
    overflowing = {layer: int(np.nansum(maps[layer] > 1.0)) for layer in layers}
    print()
    print("  Gcells over capacity: " + ", ".join(f"{layer} {count}" for layer, count in overflowing.items()))

    # Picture: all signal layers large, each layer small beneath
    rows, columns = maps["all"].shape
    small_width = columns
    width = max(columns * BIG_SCALE, 3 * small_width + 2 * GAP) + 2 * MARGIN
    small_rows = (len(layers) + 2) // 3
    height = (MARGIN + LABEL_ROW + rows * BIG_SCALE + LEGEND_ROW
              + small_rows * (LABEL_ROW + rows + GAP) + MARGIN)
    image = np.zeros((height, width, 3), dtype=np.uint8)
    top = MARGIN + LABEL_ROW
    panel(image, MARGIN, top, maps["all"], BIG_SCALE, die, macros, regions, span)
    top += rows * BIG_SCALE + 10
    legend(image, MARGIN, top, 600)
    top += LEGEND_ROW
    for index, layer in enumerate(layers):
        left = MARGIN + (index % 3) * (small_width + GAP)
        panel_top = top + LABEL_ROW + (index // 3) * (LABEL_ROW + rows + GAP)
        panel(image, left, panel_top, maps[layer], 1, die, macros, regions, layer)
    write_png(args.png, image, {
        "Software": "scripts/congestion_map.py",
        "Source": args.source,
        "Description": "Global-route used over capacity per gcell, signal layers together and one by one",
    })
    print(f"  Picture: {args.png} ({width} x {height})")


if __name__ == "__main__":
    main()
