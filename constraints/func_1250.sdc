# ============================================================================
# func_1250.sdc: functional mode of the 1.25 GHz grade
# ============================================================================
# Times in ps, capacitance in fF.

set core_period 800
source constraints/func_common.sdc
