# ----------------------------------------------------------------------------
# piautos_cce_1250_status_eco.toml: sign-off of the 1.25 GHz STATUS.OVERFLOW change
# ----------------------------------------------------------------------------

include = ["signoff/piautos_cce_1250.limits.toml", "signoff/piautos_cce_1250.modes.toml",
           "signoff/piautos_cce.common.toml"]
design  = "build/status/design_1250.json"

# ---------------------------------------------------------------- layout
# The metal-only change of the hold ECO'd block, with the synthesized copy
# of the patched sources as its reference netlist.
[files]
synth = "build/grade_1250/status_eco/synth/piautos_cce.v"
def   = "build/grade_1250/status_eco/results/6_final.def"
gds   = "build/grade_1250/status_eco/results/6_final.gds"
