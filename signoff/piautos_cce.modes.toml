# ----------------------------------------------------------------------------
# piautos_cce.modes.toml: modes and scan budgets of the 1.0 GHz grade
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- scan ports
# The scan chains carry no functional data, so in functional mode each gets
# half its clock's period: 0.5 ns on clk (1000 ps period) and 2.5 ns on apb_clk.
[[timing.port]]
name      = "scan_in[15]"
modes     = ["func"]
input_ns  = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out[15]"
modes     = ["func"]
output_ns = [0.0, 2.5]
load_ff   = 4.0

[[timing.port]]
name      = "scan_en"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0
