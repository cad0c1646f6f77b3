#!/usr/bin/env python3
# Deliberate bad input for the hand-off view check: the shift SDC as
# release 2.1 wrote it, the session's constraints with their units and
# scan_en held at 1 on its port, so that every clock gate's test enable is
# held and OpenSTA clocks no register behind a clock gate.
# ----------------------------------------------------------------------------
# views_held_clock_gates.py: hand-off copy with the release 2.1 shift SDC
# ----------------------------------------------------------------------------
# Run: python3 tests/faults/views_held_clock_gates.py HANDOFF WORK OUT
#      then make handoff-readback HANDOFF_DIR=OUT/handoff HANDOFF_WORK=OUT/work
#      and make check-views HANDOFF_DIR=OUT/handoff HANDOFF_WORK=OUT/work,
#      which must fail on views.sdc.shift.clocked.

import re
import sys
from pathlib import Path

MODE = "shift"
UNITS = "set_units -time ps -capacitance fF"


def link_tree(source, target, skip):
    for path in source.rglob("*"):
        if path.is_file() and path.name not in skip:
            copy = target / path.relative_to(source)
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.unlink(missing_ok=True)
            copy.symlink_to(path.resolve())


handoff, work, out = (Path(argument) for argument in sys.argv[1:4])
standalone = next(handoff.glob(f"sdc/*_{MODE}.sdc"))
session = work / f"session_{MODE}.sdc"
text = session.read_text()
if not re.search(r"^set_case_analysis 1 \[get_ports \{?scan_en\}?\]$", text, re.M):
    sys.exit(f"views_held_clock_gates: {session} does not hold scan_en on its port")
text, found = re.subn(r"^current_design \S+$", lambda match: f"{match.group(0)}\n{UNITS}", text, count=1, flags=re.M)
if not found:
    sys.exit(f"views_held_clock_gates: no current_design in {session}")

link_tree(handoff, out / "handoff", {standalone.name})
link_tree(work, out / "work", {f"readback_{MODE}.sdc", f"readback_{MODE}.tsv", f"readback_{MODE}.log"})
(out / "handoff" / "sdc").mkdir(parents=True, exist_ok=True)
(out / "handoff" / "sdc" / standalone.name).write_text(text)
print(f"views_held_clock_gates: {out / 'handoff' / 'sdc' / standalone.name} holds scan_en on its port, "
      f"as release 2.1 wrote it; read it back before the view check")
