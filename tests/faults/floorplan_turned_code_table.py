#!/usr/bin/env python3
# Deliberate bad input for the floorplan check: u_code_tab1 is mirrored,
# so its pins face away from the coder channel.
# ----------------------------------------------------------------------------
# floorplan_turned_code_table.py: mirror one code table in a placed DEF
# ----------------------------------------------------------------------------
# Run: python3 tests/faults/floorplan_turned_code_table.py DEF [OUT]
#      (OUT defaults to DEF), then scripts/check_floorplan.py --def OUT,
#      which must fail on floorplan.macro.code_tables.

import re
import sys
from pathlib import Path

source = Path(sys.argv[1])
target = Path(sys.argv[2]) if len(sys.argv) > 2 else source
text = source.read_text()

pattern = re.compile(r"(- u_code_tab1[./]u_macro fakeram7_64x256 .*?\(\s*-?\d+\s+-?\d+\s*\)\s*)(N|FN)(\s*;)")
text, count = pattern.subn(lambda match: match.group(1) + ("FN" if match.group(2) == "N" else "N") + match.group(3),
                           text, count=1)
if count != 1:
    sys.exit(f"floorplan_turned_code_table: u_code_tab1 not found in {source}")
target.write_text(text)
print(f"floorplan_turned_code_table: u_code_tab1 mirrored in {target}")
