#!/usr/bin/env python3
# Deliberate bad input for the hand-off view check: wb_valid is moved one
# pin pitch along the east edge in the LEF, away from the routed pin.
# ----------------------------------------------------------------------------
# views_moved_pin.py: hand-off copy with one LEF pin moved
# ----------------------------------------------------------------------------
# Run: python3 tests/faults/views_moved_pin.py HANDOFF OUT
#      then make check-views HANDOFF_DIR=OUT, which must fail on views.pins.

import re
import sys
from pathlib import Path

PIN   = "wb_valid"
SHIFT = 1.08          # um along the edge

source, target = Path(sys.argv[1]), Path(sys.argv[2])
for path in source.rglob("*"):
    if path.is_file() and path.suffix != ".lef":
        copy = target / path.relative_to(source)
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.unlink(missing_ok=True)
        copy.symlink_to(path.resolve())

lef = next(source.glob("lef/*.lef"))
text = lef.read_text()
block = re.search(rf"^\s*PIN {re.escape(PIN)}\n.*?^\s*END {re.escape(PIN)}\n", text, re.S | re.M)
if not block:
    sys.exit(f"views_moved_pin: no pin {PIN} in {lef}")


def move(match):
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    return f"RECT  {x0:g} {y0 + SHIFT:g} {x1:g} {y1 + SHIFT:g} ;"


moved = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", move, block.group(0))
(target / "lef").mkdir(parents=True, exist_ok=True)
(target / "lef" / lef.name).write_text(text[:block.start()] + moved + text[block.end():])
print(f"views_moved_pin: {PIN} moved {SHIFT} um in {target / 'lef' / lef.name}")
