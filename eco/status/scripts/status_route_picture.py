#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# status_route_picture.py: map of the metal-only change's routed nets
# ----------------------------------------------------------------------------

import sys

sys.dont_write_bytecode = True

import argparse
from pathlib import Path

import numpy as np

import congestion_map
import def_routing
import layout_db

SCALE      = 5                    # pixels per um
CELL_SHADE = (60, 60, 60)
MACRO      = (40, 60, 110)
NET_FRAME  = (255, 255, 255)
VIA        = (255, 255, 255)
LAYER_RGB  = {"M2": (80, 200, 255), "M3": (80, 230, 80), "M4": (255, 200, 40), "M5": (255, 70, 70)}
OTHER_RGB  = (255, 0, 255)
MARGIN     = 6                    # pixels around a net's frame
LEGEND     = 40                   # pixels below the die


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the change")
    parser.add_argument("--changed", required=True, help="changed nets, one a line")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--source", required=True, help="name of the DEF for the PNG's text")
    options = parser.parse_args()

    lef = layout_db.read_lef(layout_db.kit_lef_files())
    design = layout_db.read_def(options.def_path)
    text = Path(options.def_path).read_text()
    layers, via_layers = def_routing.read_tech(options.tech_lef)
    via_layers.update(def_routing.def_vias(text)[0])
    dbu = def_routing.units(text)
    nets = def_routing.read_nets(text)
    changed = [layout_db.plain_name(line) for line in Path(options.changed).read_text().split()]

    x0, y0, x1, y1 = design["die"]
    width, height = int((x1 - x0) * SCALE) + 1, int((y1 - y0) * SCALE) + 1
    image = np.zeros((height + LEGEND, width, 3), dtype=np.uint8)

    def pixel(x, y):
        return int((x / dbu - x0) * SCALE), height - 1 - int((y / dbu - y0) * SCALE)

    # ------------------------------------------------------------ cells
    for name, component in design["components"].items():
        cell = lef.get(component["master"])
        if cell is None or cell["size"] is None or component["x"] is None:
            raise SystemExit(f"status_route_picture: no size or place for {name}")
        if component["master"].startswith(("FILLER", "DECAP", "TAP")):
            continue
        left = int((component["x"] - x0) * SCALE)
        right = max(left + 1, int((component["x"] + cell["size"][0] - x0) * SCALE))
        top = height - max(1, int((component["y"] + cell["size"][1] - y0) * SCALE))
        bottom = height - int((component["y"] - y0) * SCALE)
        shade = MACRO if component["master"].startswith("fakeram") else CELL_SHADE
        image[max(top, 0):min(bottom, height), max(left, 0):min(right, width)] = shade

    # ------------------------------------------------------------ changed nets
    # Wires are drawn 3 pixels wide in their layer's color, and each net gets
    # a frame, so that nets of a micron or two still show.
    for name in changed:
        if name not in nets:
            raise SystemExit(f"status_route_picture: no net {name} in {options.def_path}")
        elements = def_routing.net_elements(nets[name], layers, via_layers)
        if not elements and len(nets[name].connections) < 2:
            continue
        if not elements:
            raise SystemExit(f"status_route_picture: net {name} has no wiring")
        columns, rows = [], []
        for element in elements:
            if element[0] == "wire":
                (a, b), (c, d) = pixel(*element[5][0]), pixel(*element[6][0])
                rgb = LAYER_RGB.get(element[1], OTHER_RGB)
                image[min(b, d) - 1:max(b, d) + 2, min(a, c) - 1:max(a, c) + 2] = rgb
                columns += [a, c]
                rows += [b, d]
        for element in elements:
            if element[0] == "via":
                a, b = pixel(*element[4])
                image[b:b + 1, a:a + 1] = VIA
        left, right = max(min(columns) - MARGIN, 0), min(max(columns) + MARGIN, width - 1)
        top, bottom = max(min(rows) - MARGIN, 0), min(max(rows) + MARGIN, height - 1)
        congestion_map.frame(image, left, top, right - left + 1, bottom - top + 1, NET_FRAME, 1)

    # ------------------------------------------------------------ legend
    congestion_map.frame(image, 0, 0, width, height, (200, 200, 200), 1)
    column = 10
    for layer, rgb in LAYER_RGB.items():
        image[height + 14:height + 26, column:column + 24] = rgb
        congestion_map.text(image, column + 30, height + 12, layer, (220, 220, 220))
        column += 110
    congestion_map.write_png(Path(options.png), image,
                             {"Software": "scripts/status_route_picture.py", "Source": options.source})
    print(f"status_route_picture: {len(changed)} nets drawn on a {width} x {height + LEGEND} picture")


if __name__ == "__main__":
    main()
