# ============================================================================
# grade_1250.mk: flow settings of the 1.25 GHz grade
# ============================================================================
# Included last by config.mk with GRADE = 1250, so each line here replaces
# the 1.0 GHz grade's setting of the same stage.

# ---------------------------------------------------------------- global route
# At 0.800 ns the repair at global route resizes most cells for slack and
# area, hold cells included, and then mends hold on its live routes, which
# read the hold cells' nets to the fakeram data inputs short. The guides
# then read 2.3 ps at FF and the routed block -0.02 ps at u_map_buf0
# wd_in[17], so hold is repaired once more on the guides' estimate.
export CCE_HOLD_ON_GUIDES  = 1
