#!/usr/bin/env python3
# Deliberate bad input for the floorplan check of a metal-only change: the
# change's mapping names a cell that is no spare (the first register of
# tile control) in place of the first spare it took.
# ----------------------------------------------------------------------------
# spare_taken_stranger.py: mapping of the change with a stranger
# ----------------------------------------------------------------------------
# Run: python3 tests/faults/spare_taken_stranger.py MAPPING OUT, then
#      scripts/check_floorplan.py --def FINAL_DEF --taken OUT, which must fail
#      on floorplan.spares.taken.

import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
rows = source.read_text().splitlines(keepends=True)
if len(rows) < 2 or rows[0].split("\t")[:3] != ["copy_cell", "master", "spare"]:
    sys.exit(f"spare_taken_stranger: {source} is not a spare mapping")
fields = rows[1].split("\t")
print(f"spare_taken_stranger: {fields[2]} replaced by u_tile_ctrl.check_valid$_SDFF_PP0_")
fields[2] = "u_tile_ctrl.check_valid$_SDFF_PP0_"
rows[1] = "\t".join(fields)
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text("".join(rows))
