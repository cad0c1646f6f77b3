# ============================================================================
# common.sdc: drivers, loads, derates and crossings of both modes
# ============================================================================
# Times in ps, capacitance in fF. Sourced by func.sdc and shift.sdc after
# their clocks and case analysis.

# ---------------------------------------------------------------- environment
# A block timing view for the parent is written without the driving cell,
# because the parent times its own driver into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram views are typical only, so their arcs and checks carry 10%.
# Both setup and hold times grow, since a smaller hold time would help.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram7_*]

# ---------------------------------------------------------------- clock crossings
# clk and apb_clk are asynchronous. Every crossing is a toggle request
# through a two-flop synchronizer with its data held stable, so its delay is
# bounded to one core period and its hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# ---------------------------------------------------------------- reset inputs
# rst_n and apb_rst_n are asynchronous. They clear the reset synchronizers
# and gate the port handshakes, so they are bounded like a crossing and have
# no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]
