#!/usr/bin/env python3
# Deliberate bad input for the hand-off view check: the functional SDC
# sources the sign-off procedures (sdc.tcl) by their path on this machine.
# ----------------------------------------------------------------------------
# views_sourced_sdc.py: hand-off copy whose SDC sources a file
# ----------------------------------------------------------------------------
# Run: python3 tests/faults/views_sourced_sdc.py HANDOFF OUT
#      then make check-views HANDOFF_DIR=OUT, which must fail on
#      views.sdc.func.standalone.

import re
import sys
from pathlib import Path

MODE = "func"
LINE = "source /opt/signoff/sdc.tcl"

source, target = Path(sys.argv[1]), Path(sys.argv[2])
constraints = next(source.glob(f"sdc/*_{MODE}.sdc"))
for path in source.rglob("*"):
    if path.is_file() and path != constraints:
        copy = target / path.relative_to(source)
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.unlink(missing_ok=True)
        copy.symlink_to(path.resolve())

text = constraints.read_text()
units = re.search(r"^set_units .*\n", text, re.M)
if not units:
    sys.exit(f"views_sourced_sdc: no set_units in {constraints}")
(target / "sdc").mkdir(parents=True, exist_ok=True)
(target / "sdc" / constraints.name).write_text(text[:units.end()] + LINE + "\n" + text[units.end():])
print(f"views_sourced_sdc: '{LINE}' added to {target / 'sdc' / constraints.name}")
