# ----------------------------------------------------------------------------
# piautos_cce_compact.common.toml: ports, power and crossings of the derivative
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- ports
# Budgets that the specification leaves to the project: the clock and reset
# inputs in functional mode, and every port in shift. The scan chains in
# functional mode follow the grade's period.
[[timing.port]]
name      = "*clk"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "*rst_n"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ---------------------------------------------------------------- macros
# The kit ships no model for fakeram7_64x256, so both come from tb/models.
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after the first placement"

# ---------------------------------------------------------------- power
# The parent grid is taken to join each M9 strap at least every 40 um.
[power]
# ---- feed points: written by flow/power_sources.py
sources.VDD = []
sources.VSS = []
# ---- end of feed points

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "registers are word aligned, and the block gives no access rights, so APB4 byte address bits and PPROT are not decoded"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each synchronized in both clock domains by cce_reset_sync"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_cfg_cdc.cfg_request", "u_cfg_cdc.cfg_acknowledge", "u_cfg_cdc.commit_request_toggle",
            "u_cfg_cdc.commit_acknowledge", "u_cfg_cdc.status_request", "u_cfg_cdc.status_acknowledge"]
gated_by = ["u_cfg_cdc.link_delay"]
reason   = "toggle requests and acknowledges of the configuration, table commit and status handshakes; the core side holds its synchronizers clear until both domains have been out of reset for a few cycles"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.g_data_byte[*].data_byte", "u_apb_regs.table_row"]
reason = "table holding register and row, held stable from the commit request to its acknowledge; the code tables take them only with tab_we, which follows the commit request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.cfg_hold"]
reason = "configuration word held stable from its request toggle to the acknowledge; the core loads it only after the request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.hold_enabled", "u_cfg_cdc.hold_busy", "u_cfg_cdc.hold_drop", "u_cfg_cdc.hold_overflow",
          "u_cfg_cdc.commit_result"]
reason = "status word (overflow bit included) and commit answer held stable from their toggle to the acknowledge; the APB side loads them only after the synchronizer"
