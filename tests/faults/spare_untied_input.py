#!/usr/bin/env python3
# Deliberate bad input for the floorplan check: input B of the first NAND2
# of cluster tile1 is taken off its tie net and left open.
# ----------------------------------------------------------------------------
# spare_untied_input.py: open one spare input in a placed DEF
# ----------------------------------------------------------------------------
# Run: python3 tests/faults/spare_untied_input.py DEF OUT, then
#      scripts/check_floorplan.py --def OUT, which must fail on
#      floorplan.spares.ties.

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
text, count = re.subn(r"\( spare_tile1_nand20 B \) ?", "", text, count=1)
if count != 1:
    sys.exit(f"spare_untied_input: pin B of spare_tile1_nand20 not found in {source}")
target.write_text(text)
print(f"spare_untied_input: spare_tile1_nand20 B left open in {target}")
