#!/usr/bin/env python3
# Deliberate bad input for the floorplan check: the AO22 of cluster cdc1 is
# renamed to a kind that the table does not know (mux0).
# ----------------------------------------------------------------------------
# spare_unknown_name.py: rename one spare cell in a placed DEF
# ----------------------------------------------------------------------------
# Run: python3 tests/faults/spare_unknown_name.py DEF OUT, then
#      scripts/check_floorplan.py --def OUT, which must fail on
#      floorplan.spares.names and floorplan.spares.count.cdc.

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
text, count = re.subn(r"\bspare_cdc1_ao220\b", "spare_cdc1_mux0", text)
if count < 2:
    sys.exit(f"spare_unknown_name: spare_cdc1_ao220 not found in {source}")
target.write_text(text)
print(f"spare_unknown_name: spare_cdc1_ao220 renamed spare_cdc1_mux0 in {target} ({count} places)")
