# ----------------------------------------------------------------------------
# piautos_cce_status_eco.toml: sign-off of the 1.0 GHz STATUS.OVERFLOW change
# ----------------------------------------------------------------------------

include = ["signoff/piautos_cce.limits.toml", "signoff/piautos_cce.modes.toml",
           "signoff/piautos_cce.common.toml", "signoff/piautos_cce.status_faults.toml"]
design  = "build/status/design.json"

# ---------------------------------------------------------------- layout
# The metal-only change on the hold ECO'd block, with the patched copy's
# synthesized netlist as its reference.
[files]
synth = "build/status_eco/synth/piautos_cce.v"
def   = "build/status_eco/results/6_final.def"
gds   = "build/status_eco/results/6_final.gds"

# ---------------------------------------------------------------- frozen
# Spare cells are rewired and nothing else: every cell stays where it is and
# of its size, and the clock trunks (M6, M7) and the grid (M8, M9) keep
# every shape, with the vias from M5 up.
[frozen]
start  = "build/eco/flow/results/asap7/piautos_cce/eco/6_final.def"
keep   = ["ports", "pins", "outline", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "metal-only change on the hold ECO'd block: spare cells rewired on M1 to M5"

# ---------------------------------------------------------------- crossings
# The status word's held overflow bit is a spare flop on clk, read on
# apb_clk once the status request synchronizer has toggled.
[[crossing]]
scheme = "qualified"
from   = ["spare_coder0_ff0"]
reason = "held overflow bit of the status word (the spare flop that the status ECO takes for u_cfg_cdc.hold_overflow), stable from its toggle to the acknowledge; the APB side loads it only after the synchronizer"

# ---------------------------------------------------------------- goals
# Setup at the slow corner within 5 ps of the hold ECO'd block (64.8 ps, run
# spare_freeze), hold at the fast corner at the ECO margin in both modes,
# and no cell added, removed, moved or resized.
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.0598

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.012

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.012

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
