# ============================================================================
# func_common.sdc: functional mode of piautos_cce at either grade
# ============================================================================
# Times in ps, capacitance in fF. The grade's file sets core_period first.

# ---------------------------------------------------------------- clocks
create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- mode
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- fragment input (clk)
# The parent gives each side of a port the same share of the core period at
# every grade: 45% to the blend unit and 65% to the writeback crossbar.
set core_edge [at_mean_arrival clk]
set frag_budget [expr {$core_period * 45 / 100}]
set frag_in   [get_ports {frag_valid frag_data[*] frag_addr[*] frag_last}]
set_input_delay  {*}$core_edge -max $frag_budget $frag_in
set_input_delay  {*}$core_edge -min 0   $frag_in
set_output_delay {*}$core_edge -max $frag_budget [get_ports frag_ready]
set_output_delay {*}$core_edge -min 0   [get_ports frag_ready]

# ---------------------------------------------------------------- writeback (clk)
set wb_budget [expr {$core_period * 65 / 100}]
set wb_out [get_ports {wb_valid wb_data[*] wb_addr[*] wb_size[*]}]
set_input_delay  {*}$core_edge -max $wb_budget [get_ports wb_ready]
set_input_delay  {*}$core_edge -min 0   [get_ports wb_ready]
set_output_delay {*}$core_edge -max $wb_budget $wb_out
set_output_delay {*}$core_edge -min 0   $wb_out

# ---------------------------------------------------------------- APB (apb_clk)
set apb_edge [at_mean_arrival apb_clk]
set apb_in   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_out  [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_edge -max 2500 $apb_in
set_input_delay  {*}$apb_edge -min 0    $apb_in
set_output_delay {*}$apb_edge -max 2500 $apb_out
set_output_delay {*}$apb_edge -min 0    $apb_out

# ---------------------------------------------------------------- scan ports
# The scan ports carry no functional data, so each gets half its clock's period.
set scan_core_share [expr {$core_period / 2}]
set scan_apb_share  2500
source constraints/scan_ports.sdc
