#!/usr/bin/env python3
# Deliberate bad input for the scan shift simulation: it cuts chain 3.
# ----------------------------------------------------------------------------
# scan_cut_chain.py: tie one scan input of a placed netlist low
# ----------------------------------------------------------------------------
# Run: python3 tests/faults/scan_cut_chain.py NETLIST CHAIN_REPORT OUT
#      then scripts/scan_shift_sim.py --netlist OUT; chain 3 must fail.

import re
import sys
from pathlib import Path

CHAIN = 3

netlist, chain_report, output = (Path(argument) for argument in sys.argv[1:4])
rows = [line.split() for line in chain_report.read_text().splitlines()[1:] if line.strip()]
last = next(row[5] for row in rows if row[0] == str(CHAIN))
name = re.sub(r"\\(.)", r"\1", last)

# The last flop's SI is tied low, which cuts the chain between its last two stages.
text = netlist.read_text()
instance = re.compile(r"(\\" + re.escape(name) + r"\s*\((?:[^;])*?\.SI\()([^)]*)(\))", re.S)
text, count = instance.subn(r"\g<1>1'b0\g<3>", text, count=1)
if count != 1:
    sys.exit(f"scan_cut_chain: no SI of {name} in {netlist}")
output.write_text(text)
print(f"scan_cut_chain: SI of {name} (chain {CHAIN}) tied low in {output}")
