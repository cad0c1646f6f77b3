#!/usr/bin/env python3
# Deliberate bad input for the floorplan check: the inverter of cluster
# apb0 drives a pin beside the register that it should have left alone.
# ----------------------------------------------------------------------------
# spare_loaded_output.py: give one spare output a load in a placed DEF
# ----------------------------------------------------------------------------
# Run: python3 tests/faults/spare_loaded_output.py DEF OUT, then
#      scripts/check_floorplan.py --def OUT, which must fail on
#      floorplan.spares.outputs.

import re
import sys
from pathlib import Path

LOAD = r"( u_apb_regs.ctrl_enable$_DFFE_PP_ D )"

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
text, count = re.subn(re.escape(LOAD), LOAD + " ( spare_apb0_inv0 Y )", text, count=1)
if count != 1:
    sys.exit(f"spare_loaded_output: no net with {LOAD} in {source}")
target.write_text(text)
print(f"spare_loaded_output: spare_apb0_inv0 Y joined to the net of {LOAD} in {target}")
