#!/usr/bin/env python3
# Deliberate bad input for the net comparison: a probe SPEF with one net
# taken out, or with one resistor line cut short.
# ----------------------------------------------------------------------------
# nets_damaged_spef.py: probe SPEF with a lost net or a broken line
# ----------------------------------------------------------------------------
# Run: python3 tests/faults/nets_damaged_spef.py drop|cut SPEF OUT
#      then rcx/net_compare.py with OUT in place of SPEF, which must stop
#      and name the net or the line.

import sys
from pathlib import Path

mode, source, target = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
if mode not in ("drop", "cut"):
    sys.exit("nets_damaged_spef: mode is drop or cut")

lines = source.read_text().splitlines(keepends=True)
names = {}
output, done, skipping = [], False, False
for line in lines:
    words = line.split()
    if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
        names[words[0]] = words[1]
    if not done and words[:1] == ["*D_NET"] and mode == "drop" and names.get(words[1], "").startswith("_"):
        print(f"nets_damaged_spef: net {names[words[1]]} dropped")
        skipping = True
    if skipping:
        if words[:1] == ["*END"]:
            skipping, done = False, True
        continue
    if not done and mode == "cut" and len(words) == 4 and words[0].isdigit() and output \
            and any(previous.strip() == "*RES" for previous in output[-3:]):
        print(f"nets_damaged_spef: resistor line '{line.strip()}' cut to three words")
        line = " ".join(words[:3]) + "\n"
        done = True
    output.append(line)

if not done:
    sys.exit(f"nets_damaged_spef: nothing to damage in {source}")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text("".join(output))
