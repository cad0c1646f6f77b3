#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_picture.py: map of the ECO's delay cells on the block
# ----------------------------------------------------------------------------

import sys

sys.dont_write_bytecode = True

import argparse
from pathlib import Path

import numpy as np

import congestion_map
import layout_db

SCALE      = 5                    # pixels per um
CELL_SHADE = (70, 70, 70)
MACRO      = (40, 60, 110)
ECO_CELL   = (255, 60, 40)
MARK       = 3                    # half width of a cell's mark, pixels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF after the ECO")
    parser.add_argument("--png", required=True)
    parser.add_argument("--source", required=True, help="name of the DEF for the PNG's text")
    options = parser.parse_args()

    lef = layout_db.read_lef(layout_db.kit_lef_files())
    design = layout_db.read_def(options.def_path)
    x0, y0, x1, y1 = design["die"]
    width, height = int((x1 - x0) * SCALE) + 1, int((y1 - y0) * SCALE) + 1
    image = np.zeros((height, width, 3), dtype=np.uint8)

    def box(x, y, size):
        left = int((x - x0) * SCALE)
        right = max(left + 1, int((x + size[0] - x0) * SCALE))
        top = height - max(1, int((y + size[1] - y0) * SCALE))
        bottom = height - int((y - y0) * SCALE)
        return slice(max(top, 0), min(bottom, height)), slice(max(left, 0), min(right, width))

    marks = []
    for name, component in design["components"].items():
        cell = lef.get(component["master"])
        if cell is None or cell["size"] is None or component["x"] is None:
            raise SystemExit(f"eco_picture: no size or place for {name}")
        if component["master"].startswith(("FILLER", "DECAP", "TAP")):
            continue
        rows, columns = box(component["x"], component["y"], cell["size"])
        if component["master"].startswith("fakeram"):
            image[rows, columns] = MACRO
        elif name.startswith("eco_hold_"):
            marks.append((component["x"] + cell["size"][0] / 2, component["y"] + cell["size"][1] / 2))
        else:
            image[rows, columns] = CELL_SHADE
    if not marks:
        raise SystemExit(f"eco_picture: no delay cell of the ECO in {options.def_path}")

    for x, y in marks:
        column = int((x - x0) * SCALE)
        row = height - int((y - y0) * SCALE)
        image[max(row - MARK, 0):row + MARK + 1, max(column - MARK, 0):column + MARK + 1] = ECO_CELL

    congestion_map.frame(image, 0, 0, width, height, (200, 200, 200), 1)
    congestion_map.write_png(Path(options.png), image,
                             {"Software": "scripts/eco_picture.py", "Source": options.source})
    print(f"eco_picture: {len(marks)} delay cells drawn on a {width} x {height} picture")


if __name__ == "__main__":
    main()
