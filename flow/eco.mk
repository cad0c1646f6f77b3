# ============================================================================
# eco.mk: hold ECO settings of piautos_cce
# ============================================================================
# Times in ps, as derived in the Piautos-CCE Implementation Flow, section 10.

# ---------------------------------------------------------------- endpoints
# An endpoint is listed when its hold slack at FF is under the margin plus
# the timer gap, the most by which sign-off's timer was seen to read below
# the router's on the same layout (0.044 ps, run eco_hold), rounded up.
ECO_HOLD_MARGIN = 12
ECO_TIMER_GAP   = 0.1
ECO_HOLD_GUARD  = 3
ECO_SETUP_FLOOR = 100

# ---------------------------------------------------------------- rounds
# A round that leaves endpoints under the margin is followed by another on
# its own routed database, up to this many.
ECO_ROUNDS      = 3
