# ============================================================================
# route.mk: detailed route and fill settings of piautos_cce
# ============================================================================

# ---------------------------------------------------------------- detailed route
export DETAILED_ROUTE_END_ITERATION = 64

# ---------------------------------------------------------------- fill
# Filler and decap cells come from the generated fill list (FILL_CELLS).
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
