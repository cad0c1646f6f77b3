#!/usr/bin/env python3
# Deliberate bad input for the hand-off view check: the FF Liberty loses
# the setup arc of frag_valid.
# ----------------------------------------------------------------------------
# views_dropped_arc.py: hand-off copy with one setup arc removed
# ----------------------------------------------------------------------------
# Run: python3 tests/faults/views_dropped_arc.py HANDOFF OUT
#      then make check-views HANDOFF_DIR=OUT, which must fail on views.arcs.FF.

import re
import sys
from pathlib import Path

PIN    = "frag_valid"
CORNER = "FF"

source, target = Path(sys.argv[1]), Path(sys.argv[2])
library = next(source.glob(f"lib/*_{CORNER}.lib"))
for path in source.rglob("*"):
    if path.is_file() and path != library:
        copy = target / path.relative_to(source)
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.unlink(missing_ok=True)
        copy.symlink_to(path.resolve())

text = library.read_text()
pin = re.search(rf'pin\("{re.escape(PIN)}"\)\s*\{{.*?\n    \}}\n', text, re.S)
if not pin:
    sys.exit(f"views_dropped_arc: no pin {PIN} in {library}")
arc = re.compile(r"\n      timing\(\) \{\n(?:(?!\n      \}).)*?timing_type : setup_rising;.*?\n      \}", re.S)
body, count = arc.subn("", pin.group(0), count=1)
if count != 1:
    sys.exit(f"views_dropped_arc: no setup arc on {PIN}")
(target / "lib").mkdir(parents=True, exist_ok=True)
(target / "lib" / library.name).write_text(text[:pin.start()] + body + text[pin.end():])
print(f"views_dropped_arc: setup arc of {PIN} removed in {target / 'lib' / library.name}")
