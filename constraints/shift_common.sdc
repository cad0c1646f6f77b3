# ============================================================================
# shift_common.sdc: scan shift mode of piautos_cce at either grade
# ============================================================================
# Times in ps, capacitance in fF. The grade's file sets core_period first,
# which bounds the clock crossings in both modes.

# ---------------------------------------------------------------- clocks
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- mode
# Every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- functional ports
# The tester drives and samples every port at half the shift period.
set core_edge [at_mean_arrival clk]
set apb_edge  [at_mean_arrival apb_clk]
set core_in   [get_ports {frag_valid frag_data[*] frag_addr[*] frag_last wb_ready}]
set core_out  [get_ports {frag_ready wb_valid wb_data[*] wb_addr[*] wb_size[*]}]
set apb_in    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_out   [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  {*}$core_edge -max 5000 $core_in
set_input_delay  {*}$core_edge -min 0    $core_in
set_output_delay {*}$core_edge -max 5000 $core_out
set_output_delay {*}$core_edge -min 0    $core_out
set_input_delay  {*}$apb_edge  -max 5000 $apb_in
set_input_delay  {*}$apb_edge  -min 0    $apb_in
set_output_delay {*}$apb_edge  -max 5000 $apb_out
set_output_delay {*}$apb_edge  -min 0    $apb_out

# ---------------------------------------------------------------- scan ports
set scan_core_share 5000
set scan_apb_share  5000
source constraints/scan_ports.sdc
