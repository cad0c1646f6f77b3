#!/usr/bin/env python3
# Deliberate bad input for the floorplan check: the compact derivative's
# floorplan settings carry the released block's targets (core 241.920 x
# 120.960 um, 2:1, 48 +/- 2%).
# ----------------------------------------------------------------------------
# floorplan_released_targets.py: released check targets in a level's settings
# ----------------------------------------------------------------------------
# Run: python3 tests/faults/floorplan_released_targets.py SETTINGS OUT, then
#      scripts/check_floorplan.py --targets OUT on the derivative's DEF,
#      which must fail on floorplan.utilization and floorplan.outline.

import re
import sys
from pathlib import Path

RELEASED = """[check]
core_um                   = [241.920, 120.960]
aspect                    = 2.0
aspect_tolerance          = 0.02
utilization_pct           = 48.0
utilization_tolerance_pct = 2.0
"""

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
text, count = re.subn(r"^\[check\]\n(?:[^\[\n].*\n|\n)*", RELEASED, text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"floorplan_released_targets: no [check] table in {source}")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
print(f"floorplan_released_targets: released targets in {target}")
