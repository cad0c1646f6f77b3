#!/usr/bin/env python3
# Deliberate bad input for the equivalence check: frag_ready and wb_valid
# trade sources in a copy of the placed netlist.
# ----------------------------------------------------------------------------
# equiv_swapped_handshake.py: swap the drivers of two output ports
# ----------------------------------------------------------------------------
# Run: python3 tests/faults/equiv_swapped_handshake.py NETLIST [OUT]
#      (OUT defaults to NETLIST), then make equiv, which must fail.

import re
import sys
from pathlib import Path

PORTS = ("frag_ready", "wb_valid")

source = Path(sys.argv[1])
target = Path(sys.argv[2]) if len(sys.argv) > 2 else source
text = source.read_text()

# Each port is driven by a one-input cell (an output buffer) whose A pin is swapped.
drivers = []
for port in PORTS:
    match = re.search(r"\.A\(([^)]+)\),\s*\.Y\(" + port + r"\)\);", text)
    if not match:
        sys.exit(f"equiv_swapped_handshake: no buffer drives {port} in {source}")
    drivers.append(match)
first, second = sorted(drivers, key=lambda match: match.start(1))
text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] +
        first.group(1) + text[second.end(1):])
target.write_text(text)
print(f"equiv_swapped_handshake: {PORTS[0]} and {PORTS[1]} swapped in {target}")
