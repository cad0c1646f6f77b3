# ============================================================================
# synth.tcl: gatesyn synthesis of piautos_cce
# ============================================================================
# Run as: gatesyn tools/synth.tcl, with the SYNTH_* variables of tools.mk.

set out_dir $::env(SYNTH_OUT_DIR)
set top     $::env(SYNTH_TOP)
set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------- libraries
# The first library sets the units (ps, fF), so the fakeram views come last.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef $::env(SYNTH_LEF)
set_tie_cells -high $::env(SYNTH_TIE_HIGH) -low $::env(SYNTH_TIE_LOW)

# ---------------------------------------------------------------- design rules
# Registers keep their names and polarity, so that sign-off's RTL checks and
# the equivalence checker pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------- units
# The size report keeps every module, so its cells can be counted by unit.
# Logic is then not shared across unit borders.
if {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT) eq "1"} {
    set_keep_hierarchy -all
}

# ---------------------------------------------------------------- design
read_rtl -top $top -parameter RESIDUAL_LANES=$::env(SYNTH_RESIDUAL_LANES) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ---------------------------------------------------------------- synthesis
synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# ---------------------------------------------------------------- results
write_netlist $out_dir/$top.v
report_cell_usage -flat > $out_dir/$top.cells.rpt
report_design_area > $out_dir/$top.area.rpt
report_results > $out_dir/$top.results.rpt
report_checks -path_count 20 > $out_dir/$top.timing.rpt
