# ============================================================================
# shift.sdc: scan shift mode of the 1.0 GHz grade
# ============================================================================
# Times in ps, capacitance in fF.

set core_period 1000
source constraints/shift_common.sdc
