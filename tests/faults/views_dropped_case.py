#!/usr/bin/env python3
# Deliberate bad input for the hand-off view check: the shift SDC loses one
# of the pins on which it holds scan_en, so that the registers behind that
# buffer leave scan mode while every clock gate stays free.
# ----------------------------------------------------------------------------
# views_dropped_case.py: hand-off copy whose shift SDC drops one case pin
# ----------------------------------------------------------------------------
# Run: python3 tests/faults/views_dropped_case.py HANDOFF WORK OUT
#      then make handoff-readback HANDOFF_DIR=OUT/handoff HANDOFF_WORK=OUT/work
#      and make check-views HANDOFF_DIR=OUT/handoff HANDOFF_WORK=OUT/work,
#      which must fail on views.sdc.shift.readback (constants read back).

import re
import sys
from pathlib import Path

MODE = "shift"


def link_tree(source, target, skip):
    for path in source.rglob("*"):
        if path.is_file() and path.name not in skip:
            copy = target / path.relative_to(source)
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.unlink(missing_ok=True)
            copy.symlink_to(path.resolve())


handoff, work, out = (Path(argument) for argument in sys.argv[1:4])
standalone = next(handoff.glob(f"sdc/*_{MODE}.sdc"))
text = standalone.read_text()
held = re.search(r"^set_case_analysis 1 \[get_pins \{([^}]*)\}\]\n", text, re.M)
if not held:
    sys.exit(f"views_dropped_case: {standalone} holds no constant on a pin")
text = text[:held.start()] + text[held.end():]

link_tree(handoff, out / "handoff", {standalone.name})
link_tree(work, out / "work", {f"readback_{MODE}.sdc", f"readback_{MODE}.tsv", f"readback_{MODE}.log"})
(out / "handoff" / "sdc").mkdir(parents=True, exist_ok=True)
(out / "handoff" / "sdc" / standalone.name).write_text(text)
print(f"views_dropped_case: {held.group(1)} no longer held in {out / 'handoff' / 'sdc' / standalone.name}; "
      f"read it back before the view check")
