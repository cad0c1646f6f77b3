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
# its own routed database, up to this many (Piautos-CCE Implementation
# Flow, sections 10.1 and 10.3). The ECO stops before its first round
# unless this is a whole number of at least 1.
ECO_ROUNDS      = 3

# ---------------------------------------------------------------- timer
# The endpoint lists are timed one corner a session with the extraction
# read ahead of the constraints, so that the port delays count from the
# same reference register as sign-off's: with both corners loaded and the
# extraction read after the constraints, the router's timer read an input's
# hold at FF 0.8 ps above sign-off on the compact derivative (Piautos-CCE
# Implementation Flow, section 14.4). 0 gives the two-corner session of the
# earlier releases.
ECO_ONE_CORNER ?= 1
