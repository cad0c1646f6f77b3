#!/usr/bin/env python3
# Deliberate bad input for the technology set-up generator: the clock tree
# list names BUFx32f, which the kit does not have.
# ----------------------------------------------------------------------------
# tech_unknown_cell.py: kit settings naming a cell outside the kit
# ----------------------------------------------------------------------------
# Run: python3 tests/faults/tech_unknown_cell.py tech/asap7.toml OUT
#      then tech/make_tech.py --settings OUT, which must stop and name the cell.

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
text, count = re.subn(r'^(clock_tree\s*=\s*\[.*?)"BUFx16f"', r'\1"BUFx32f"', text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"tech_unknown_cell: no BUFx16f in the clock_tree list of {source}")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
print(f"tech_unknown_cell: clock_tree names BUFx32f in {target}")
