#!/usr/bin/env python3
# Deliberate bad input for the floorplan check: a spare flop of cluster
# tile0 is clocked from a clk clock gate of tile control instead of the
# root clock.
# ----------------------------------------------------------------------------
# spare_gated_clock.py: move one spare clock pin behind a clock gate
# ----------------------------------------------------------------------------
# Run: python3 tests/faults/spare_gated_clock.py DEF OUT, then
#      scripts/check_floorplan.py --def OUT, which must fail on
#      floorplan.spares.clocks.

import re
import sys
from pathlib import Path

PIN = "( spare_tile0_ff0 CLK )"

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
gate = re.search(r"^\s*- (u_tile_ctrl\S+) ICGx\d+_ASAP7_75t_\w+ ", text, re.M)
if gate is None:
    sys.exit(f"spare_gated_clock: no clock gate of u_tile_ctrl in {source}")
text, removed = re.subn(re.escape(PIN) + " ?", "", text, count=1)
gated = f"( {gate.group(1)} GCLK )"
text, added = re.subn(re.escape(gated), gated + " " + PIN, text, count=1)
if removed != 1 or added != 1:
    sys.exit(f"spare_gated_clock: {PIN} or {gated} not found in {source}")
target.write_text(text)
print(f"spare_gated_clock: spare_tile0_ff0 clocked by {gate.group(1)} in {target}")
