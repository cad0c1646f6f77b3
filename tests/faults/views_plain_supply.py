#!/usr/bin/env python3
# Deliberate bad input for the hand-off view check: the TT Liberty shows
# VDD as a plain input pin again, as the timing model writer leaves it.
# ----------------------------------------------------------------------------
# views_plain_supply.py: hand-off copy with VDD as a plain pin
# ----------------------------------------------------------------------------
# Run: python3 tests/faults/views_plain_supply.py HANDOFF OUT
#      then make check-views HANDOFF_DIR=OUT, which must fail on
#      views.supplies.TT.

import re
import sys
from pathlib import Path

SUPPLY = "VDD"
CORNER = "TT"

source, target = Path(sys.argv[1]), Path(sys.argv[2])
library = next(source.glob(f"lib/*_{CORNER}.lib"))
for path in source.rglob("*"):
    if path.is_file() and path != library:
        copy = target / path.relative_to(source)
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.unlink(missing_ok=True)
        copy.symlink_to(path.resolve())

text = library.read_text()
group = re.search(rf'^(\s*)pg_pin\s*\("{SUPPLY}"\)\s*\{{\n.*?^\1\}}\n', text, re.S | re.M)
if not group:
    sys.exit(f"views_plain_supply: no pg_pin {SUPPLY} in {library}")
indent = group.group(1)
plain = (f'{indent}pin("{SUPPLY}") {{\n{indent}  direction : input;\n'
         f'{indent}  capacitance : 0.0000;\n{indent}}}\n')
(target / "lib").mkdir(parents=True, exist_ok=True)
(target / "lib" / library.name).write_text(text[:group.start()] + plain + text[group.end():])
print(f"views_plain_supply: {SUPPLY} is a plain pin in {target / 'lib' / library.name}")
