# ============================================================================
# stage_report.tcl: setup and hold by corner against the stage margin
# ============================================================================
# The setup margins are those of the Piautos-CCE Implementation Flow,
# section 4, in ps. Placement may miss by 5% of the core period. Hold must
# not be negative at any stage after the tree.

set place_target  [expr {round(-0.05 * [get_property [get_clocks clk] period])}]
set setup_targets [list 3_place $place_target 4_cts 30 5_1_grt 30 6_final 0]
set setup_target  [dict get $setup_targets $::report_stage]

# Worst slack, total negative slack and failing endpoints of one side.
proc slack_figures {corner delay} {
    set failing [find_timing_paths -corner $corner -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing { set total [expr {$total + [get_property $path slack]}] }
    set worst inf
    foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return [list $worst $total [llength $failing]]
}

set report_file $::env(REPORTS_DIR)/${::report_stage}_stage.rpt
set report [open $report_file w]
puts $report "Timing after $::report_stage (ps), setup margin $setup_target"
puts $report ""
puts $report [format "%-8s %10s %12s %8s %10s %12s %8s" corner setup_wns setup_tns failing hold_wns hold_tns failing]
set verdict MET
foreach corner $::env(CORNERS) {
    lassign [slack_figures $corner max] setup_wns setup_tns setup_count
    lassign [slack_figures $corner min] hold_wns hold_tns hold_count
    puts $report [format "%-8s %10.1f %12.1f %8d %10.1f %12.1f %8d" $corner \
        $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count]
    if {$setup_wns < $setup_target || ($::report_stage ne "3_place" && $hold_wns < 0)} { set verdict MISSED }
}
puts $report ""
puts $report "instances [llength [[ord::get_db_block] getInsts]]"
puts $report "margin $verdict"
close $report
puts "stage_report: $::report_stage margin $verdict, $report_file"
