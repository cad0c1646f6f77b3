# ============================================================================
# scan_ports.sdc: scan chain port budgets of both modes
# ============================================================================
# Chains 0 to 14 run on clk and chain 15 on apb_clk, so no chain crosses
# domains. The mode file sets core_edge, apb_edge and each clock's budget.

set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_in  [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]

set_input_delay  {*}$core_edge -max $scan_core_share $core_scan_in
set_input_delay  {*}$core_edge -min 0                $core_scan_in
set_output_delay {*}$core_edge -max $scan_core_share $core_scan_out
set_output_delay {*}$core_edge -min 0                $core_scan_out

set_input_delay  {*}$apb_edge  -max $scan_apb_share  [get_ports {scan_in[15]}]
set_input_delay  {*}$apb_edge  -min 0                [get_ports {scan_in[15]}]
set_output_delay {*}$apb_edge  -max $scan_apb_share  [get_ports {scan_out[15]}]
set_output_delay {*}$apb_edge  -min 0                [get_ports {scan_out[15]}]
