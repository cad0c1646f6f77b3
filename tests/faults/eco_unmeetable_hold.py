#!/usr/bin/env python3
# Deliberate bad input for the hold ECO's stop rule: a hold requirement of
# 300 ps at one scan input of the 1.0 GHz grade, more than any one delay
# cell of a round gives, so that every round leaves the endpoint under the
# margin.
# ----------------------------------------------------------------------------
# eco_unmeetable_hold.py: add a minimum delay to one pin in constraint files
# ----------------------------------------------------------------------------
# Run in a scratch copy of the project and its routed build:
#      python3 tests/faults/eco_unmeetable_hold.py constraints/func.sdc constraints/shift.sdc
#      then make eco with a round count, which must stop with the endpoint
#      left under the margin after that many rounds and write no ECO'd block.

import sys
from pathlib import Path

PIN = "u_packer.acc[389]$_SDFF_PP0_/SI"
LINE = f"\n# planted: a hold requirement that no round of the ECO can meet\nset_min_delay 300 -to [get_pins {{{PIN}}}]\n"

for name in sys.argv[1:]:
    path = Path(name)
    text = path.read_text()
    if LINE in text:
        sys.exit(f"eco_unmeetable_hold: {path} already holds the planted line")
    path.write_text(text + LINE)
    print(f"eco_unmeetable_hold: {PIN} must be 300 ps late in {path}")
if len(sys.argv) < 2:
    sys.exit("eco_unmeetable_hold: give the constraint files")
