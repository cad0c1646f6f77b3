#!/usr/bin/env python3
# Deliberate bad input for the hand-off view check: the writeback ports'
# share of the period is widened from 65% to 75% in a copy of the 1.25 GHz
# grade's configuration, which the routed block cannot meet.
# ----------------------------------------------------------------------------
# views_wide_share.py: grade configuration with a wider writeback share
# ----------------------------------------------------------------------------
# Run: python3 tests/faults/views_wide_share.py OUT_DIR
#      then make check-views GRADE=1250 VIEWS_CONFIG=OUT_DIR/wide_share.toml,
#      which must fail on views.budget.wb_out and views.budget.wb_in.

import re
import sys
from pathlib import Path

SHARE = 75

target = Path(sys.argv[1])
target.mkdir(parents=True, exist_ok=True)
limits = Path("signoff/piautos_cce_1250.limits.toml").read_text()
block = re.search(r'name\s*=\s*"wb_\*".*?(?=\n\[\[|\Z)', limits, re.S)
if not block:
    sys.exit("views_wide_share: no wb_* entry in the grade's limits")
wide = re.sub(r"(input_pct|output_pct)(\s*=\s*)\[0, 65\]", rf"\1\2[0, {SHARE}]", block.group(0))
if wide == block.group(0):
    sys.exit("views_wide_share: the wb_* shares are not 65%")
(target / "wide_limits.toml").write_text(limits.replace(block.group(0), wide))
(target / "wide_share.toml").write_text(
    f'include = ["{target / "wide_limits.toml"}", "signoff/piautos_cce_1250.modes.toml",\n'
    '           "signoff/piautos_cce.common.toml"]\n')
