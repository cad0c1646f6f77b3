# ----------------------------------------------------------------------------
# piautos_cce_status_eco.toml: sign-off of the 1.0 GHz STATUS.OVERFLOW change
# ----------------------------------------------------------------------------

include = ["signoff/piautos_cce.limits.toml", "signoff/piautos_cce.modes.toml",
           "signoff/piautos_cce.common.toml"]
design  = "build/status/design.json"

# ---------------------------------------------------------------- layout
# The metal-only change of the hold ECO'd block, with the synthesized copy
# of the patched sources as its reference netlist.
[files]
synth = "build/status_eco/synth/piautos_cce.v"
def   = "build/status_eco/results/6_final.def"
gds   = "build/status_eco/results/6_final.gds"
