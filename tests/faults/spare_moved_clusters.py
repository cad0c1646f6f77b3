#!/usr/bin/env python3
# Deliberate bad input for the floorplan check: the three output queue
# clusters are moved 100 um west, far from u_wb_out.
# ----------------------------------------------------------------------------
# spare_moved_clusters.py: move the wb clusters in a placed DEF
# ----------------------------------------------------------------------------
# Run: python3 tests/faults/spare_moved_clusters.py DEF OUT, then
#      scripts/check_floorplan.py --def OUT, which must fail on
#      floorplan.spares.distance.u_wb_out.

import re
import sys
from pathlib import Path

SHIFT_UM = -100.0

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))


def move(match):
    return f"{match.group(1)}{int(match.group(2)) + int(SHIFT_UM * scale)}{match.group(3)}"


text, count = re.subn(r"(- spare_wb\d+_\w+ \S+ \+ (?:PLACED|FIXED) \( )(-?\d+)( )", move, text)
if count == 0:
    sys.exit(f"spare_moved_clusters: no wb spare cell in {source}")
target.write_text(text)
print(f"spare_moved_clusters: {count} wb spare cells moved {SHIFT_UM:.0f} um in x in {target}")
