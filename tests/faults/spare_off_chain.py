#!/usr/bin/env python3
# Deliberate bad input for the floorplan check: the chain passes by the
# first spare flop of cluster pack4, whose scan input is left open.
# ----------------------------------------------------------------------------
# spare_off_chain.py: take one spare flop off its scan chain in a placed DEF
# ----------------------------------------------------------------------------
# Run: python3 tests/faults/spare_off_chain.py DEF OUT, then
#      scripts/check_floorplan.py --def OUT, which must fail on
#      floorplan.spares.scan (and on the chain coverage and report).

import re
import sys
from pathlib import Path

FLOP = "spare_pack4_ff0"

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
statements = re.split(r"(?<=;)\n", nets.group(1))


def holding(pin):
    found = [index for index, statement in enumerate(statements) if pin in statement]
    if len(found) != 1:
        sys.exit(f"spare_off_chain: {pin} is on {len(found)} nets in {source}")
    return found[0]


# The net into SI loses the flop, and the loads of its QN move onto that net.
into, out = holding(f"( {FLOP} SI )"), holding(f"( {FLOP} QN )")
loads = [pin for pin in re.findall(r"\( \S+ \S+ \)", statements[out].split(" + ")[0]) if FLOP not in pin]
statements[into] = statements[into].replace(f"( {FLOP} SI ) ", "").replace(f"( {FLOP} SI )", "")
statements[into] = re.sub(r"( \+ USE| ;)", " " + " ".join(loads) + r"\1", statements[into], count=1)
for pin in loads:
    statements[out] = statements[out].replace(pin + " ", "").replace(pin, "")
text = text[:nets.start(1)] + "\n".join(statements) + text[nets.end(1):]
target.write_text(text)
print(f"spare_off_chain: {FLOP} passed by, {len(loads)} loads moved to the net into its SI, in {target}")
