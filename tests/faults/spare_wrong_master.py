#!/usr/bin/env python3
# Deliberate bad input for the floorplan check: one spare gate of cluster
# apb2 is an XNOR2 where the table asks for an XOR2.
# ----------------------------------------------------------------------------
# spare_wrong_master.py: change one spare cell's master in a placed DEF
# ----------------------------------------------------------------------------
# Run: python3 tests/faults/spare_wrong_master.py DEF OUT, then
#      scripts/check_floorplan.py --def OUT, which must fail on
#      floorplan.spares.count.apb.

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
text, count = re.subn(r"(- spare_apb2_xor20 )XOR2x1_ASAP7_75t_R", r"\1XNOR2x1_ASAP7_75t_R", text, count=1)
if count != 1:
    sys.exit(f"spare_wrong_master: spare_apb2_xor20 not found in {source}")
target.write_text(text)
print(f"spare_wrong_master: spare_apb2_xor20 is an XNOR2x1 in {target}")
