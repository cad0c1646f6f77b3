#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_picture.py: map of the spare cell clusters on the block
# ----------------------------------------------------------------------------

import sys

sys.dont_write_bytecode = True

import argparse
import re
from pathlib import Path

import numpy as np

import check_floorplan
import congestion_map
import layout_db

SCALE       = 5                   # pixels per um
MARGIN      = 16                  # pixels around the die
CAPTION_ROW = 26                  # pixels per line of text below the die
BACKGROUND  = (0, 0, 0)
CELL_SHADE  = (55, 55, 55)
MACRO       = (40, 60, 110)
OUTLINE     = (200, 200, 200)
CLUSTER     = (255, 255, 255)
TEXT        = (230, 230, 230)

# Register colors by region, the cluster marks keeping the same color
REGION_COLORS = {
    "frag":  (230, 160, 40),
    "scan":  (60, 200, 90),
    "tile":  (240, 230, 60),
    "coder": (40, 200, 230),
    "pack":  (200, 80, 220),
    "wb":    (240, 70, 60),
    "cdc":   (150, 150, 255),
    "apb":   (255, 150, 180),
}

# Glyphs for the caption, beside the digits and capitals of the congestion map
GLYPHS = dict(congestion_map.GLYPHS)
GLYPHS.update({
    "B": ["#### ", "#   #", "#   #", "#### ", "#   #", "#   #", "#### "],
    "F": ["#####", "#    ", "#    ", "#### ", "#    ", "#    ", "#    "],
    "G": [" ### ", "#   #", "#    ", "# ###", "#   #", "#   #", " ####"],
    "I": [" ### ", "  #  ", "  #  ", "  #  ", "  #  ", "  #  ", " ### "],
    "J": ["  ###", "   # ", "   # ", "   # ", "   # ", "#  # ", " ##  "],
    "Q": [" ### ", "#   #", "#   #", "#   #", "# # #", "#  # ", " ## #"],
    "S": [" ####", "#    ", "#    ", " ### ", "    #", "    #", "#### "],
    "T": ["#####", "  #  ", "  #  ", "  #  ", "  #  ", "  #  ", "  #  "],
    "U": ["#   #", "#   #", "#   #", "#   #", "#   #", "#   #", " ### "],
    "V": ["#   #", "#   #", "#   #", "#   #", "#   #", " # # ", "  #  "],
    "W": ["#   #", "#   #", "#   #", "# # #", "# # #", "# # #", " # # "],
    "X": ["#   #", "#   #", " # # ", "  #  ", " # # ", "#   #", "#   #"],
    "Y": ["#   #", "#   #", " # # ", "  #  ", "  #  ", "  #  ", "  #  "],
    "Z": ["#####", "    #", "   # ", "  #  ", " #   ", "#    ", "#####"],
    ".": ["     ", "     ", "     ", "     ", "     ", " ##  ", " ##  "],
    "/": ["    #", "    #", "   # ", "  #  ", " #   ", "#    ", "#    "],
    "_": ["     ", "     ", "     ", "     ", "     ", "     ", "#####"],
    ":": ["     ", " ##  ", " ##  ", "     ", " ##  ", " ##  ", "     "],
    ",": ["     ", "     ", "     ", "     ", " ##  ", "  #  ", " #   "],
    "(": ["   # ", "  #  ", " #   ", " #   ", " #   ", "  #  ", "   # "],
    ")": [" #   ", "  #  ", "   # ", "   # ", "   # ", "  #  ", " #   "],
})


def text(image, x, y, string, rgb, scale=2):
    for index, character in enumerate(string.upper()):
        glyph = GLYPHS.get(character)
        if glyph is None:
            raise SystemExit(f"spare_picture: no glyph for '{character}'")
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "#":
                    left = x + (index * 6 + column) * scale
                    top = y + row * scale
                    image[top:top + scale, left:left + scale] = rgb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF with the spare cells")
    parser.add_argument("--spares", required=True, help="spare cell regions and cluster contents")
    parser.add_argument("--png", required=True)
    parser.add_argument("--source", required=True, help="name of the DEF for the caption and the PNG's text")
    options = parser.parse_args()

    lef = layout_db.read_lef(layout_db.kit_lef_files())
    design = layout_db.read_def(options.def_path)
    table = check_floorplan.read_spare_table(options.spares)
    clusters, strays = check_floorplan.spare_clusters(design, table)
    if not clusters or strays:
        raise SystemExit(f"spare_picture: {len(clusters)} clusters, {len(strays)} unreadable spare names")

    x0, y0, x1, y1 = design["die"]
    die_width, die_height = int((x1 - x0) * SCALE) + 1, int((y1 - y0) * SCALE) + 1
    legend_rows = 4
    # A narrow die widens the picture to its longest caption line (12 pixels a character).
    width = max(die_width, 12 * len(options.source)) + 2 * MARGIN
    height = die_height + 2 * MARGIN + legend_rows * CAPTION_ROW
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND

    def pixel(x, y):
        return MARGIN + int((x - x0) * SCALE), MARGIN + die_height - int((y - y0) * SCALE)

    def fill(x, y, size, rgb):
        left, bottom = pixel(x, y)
        right, top = pixel(x + size[0], y + size[1])
        image[max(top, 0):max(bottom, top + 1), max(left, 0):max(right, left + 1)] = rgb

    # Cells, macros and unit registers
    unit_region = {unit: region for region, entry in table["regions"].items() for unit in entry["units"]}
    unit_pattern = re.compile(r"^(u_[a-z_0-9]+)[./]")
    registers = []
    for name, component in design["components"].items():
        cell = lef.get(component["master"])
        if cell is None or cell["size"] is None or component["x"] is None:
            raise SystemExit(f"spare_picture: no size or place for {name}")
        master = component["master"]
        if master.startswith(("FILLER", "DECAP", "TAP")) or name.startswith("spare_"):
            continue
        if master.startswith("fakeram"):
            fill(component["x"], component["y"], cell["size"], MACRO)
            continue
        fill(component["x"], component["y"], cell["size"], CELL_SHADE)
        match = unit_pattern.match(name)
        if match and match.group(1) in unit_region and "CLK" in cell["pins"]:
            registers.append((component["x"], component["y"], cell["size"], unit_region[match.group(1)]))
    for x, y, size, region in registers:
        fill(x, y, size, tuple(channel // 2 + 40 for channel in REGION_COLORS[region]))
    congestion_map.frame(image, MARGIN, MARGIN, die_width, die_height, OUTLINE, 1)

    # Clusters: a square over the cells, the name beside it. A region with a
    # mix of its own gets a square of area in proportion to its cells.
    common_cells = sum(number for _, number in table["cells"].values()) + 1
    marks, centres_px = [], []
    for (region, cluster), members in sorted(clusters.items()):
        points = [check_floorplan.cell_centre(design, lef, name) for name in members.values()]
        centre_x = sum(x for x, _ in points) / len(points)
        centre_y = sum(y for _, y in points) / len(points)
        column, row = pixel(centre_x, centre_y)
        cells = sum(number for _, number in check_floorplan.region_cells(table, region).values()) + 1
        half = int(1.6 * (cells / common_cells) ** 0.5 * SCALE)
        image[row - half:row + half, column - half:column + half] = REGION_COLORS[region]
        congestion_map.frame(image, column - half - 2, row - half - 2, 2 * half + 4, 2 * half + 4, CLUSTER, 2)

        marks.append((column - half - 2, row - half - 2, column + half + 2, row + half + 2))
        centres_px.append((region, cluster, column, row, half))

    # Each name takes the first side of its mark (right, left, above, below)
    # where it covers no other name or mark.
    taken = list(marks)
    for region, cluster, column, row, half in centres_px:
        label = f"{region}{cluster}"
        label_width, label_height = 12 * len(label), 14
        sides = [(column + half + 6, row - 7), (column - half - 6 - label_width, row - 7),
                 (column - label_width // 2, row - half - 6 - label_height),
                 (column - label_width // 2, row + half + 6)]
        for left, top in sides + sides[:1]:
            box = (left, top, left + label_width, top + label_height)
            if all(box[2] <= other[0] or box[0] >= other[2] or box[3] <= other[1] or box[1] >= other[3]
                   for other in taken):
                break
        left = min(max(left, 2), width - label_width - 2)
        taken.append((left, top, left + label_width, top + label_height))
        text(image, left, top, label, CLUSTER)

    # Legend and source
    top = MARGIN + die_height + 8
    left = MARGIN
    for region, rgb in REGION_COLORS.items():
        image[top:top + 14, left:left + 14] = rgb
        text(image, left + 20, top, region, TEXT)
        left += 20 + 12 * len(region) + 24
    count = sum(len(members) for members in clusters.values())
    mixes = "".join(f", {region} clusters of {sum(number for _, number in mix.values()) + 1}"
                    for region, mix in sorted(table["mixes"].items()))
    text(image, MARGIN, top + CAPTION_ROW, f"{len(clusters)} clusters, {count} spare cells{mixes}", TEXT)
    text(image, MARGIN, top + 2 * CAPTION_ROW, "drawn by scripts/spare_picture.py from", TEXT)
    text(image, MARGIN, top + 3 * CAPTION_ROW, options.source, TEXT)

    congestion_map.write_png(Path(options.png), image,
                             {"Software": "scripts/spare_picture.py", "Source": options.source})
    print(f"spare_picture: {len(clusters)} clusters drawn on a {width} x {height} picture")


if __name__ == "__main__":
    main()
