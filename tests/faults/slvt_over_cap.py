#!/usr/bin/env python3
# Deliberate bad input for the cell count of the block handed over: a repair
# that swapped a third of the final netlist's standard cells to SLVT.
# ----------------------------------------------------------------------------
# slvt_over_cap.py: swap LVT and RVT cells of a netlist to their SLVT twins
# ----------------------------------------------------------------------------
# Run: python3 tests/faults/slvt_over_cap.py NETLIST LEF OUT, then
#      make cell-count-final CELL_COUNT_NETLIST=OUT, which must fail with
#      the SLVT share over the 32% cap.

import re
import sys
from pathlib import Path

SHARE = 0.34

source, lef, target = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
masters = set(re.findall(r"^MACRO (\S+)", lef.read_text(), flags=re.M))
instance = re.compile(r"^(\s*)(\S+_ASAP7_75t_)(L|R|SL)(\s+\S+\s*\()")

lines = source.read_text().splitlines(keepends=True)
cells = [index for index, line in enumerate(lines) if instance.match(line)]
slvt = sum(1 for index in cells if instance.match(lines[index]).group(3) == "SL")
wanted = int(SHARE * len(cells)) + 1 - slvt
swapped = 0
for index in cells:
    if swapped >= wanted:
        break
    match = instance.match(lines[index])
    twin = match.group(2) + "SL"
    if match.group(3) != "SL" and twin in masters:
        lines[index] = match.group(1) + twin + match.group(4) + lines[index][match.end():]
        swapped += 1
if swapped < wanted:
    sys.exit(f"slvt_over_cap: only {swapped} of {wanted} cells have an SLVT twin in {lef}")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text("".join(lines))
print(f"slvt_over_cap: {swapped} cells swapped to SLVT, {slvt + swapped} of {len(cells)} standard cells "
      f"({100.0 * (slvt + swapped) / len(cells):.1f}%) in {target}")
