# ============================================================================
# place_report.tcl: timing and area after detailed placement
# ============================================================================

estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt

report_units                                          > $report
report_design_area                                   >> $report
report_worst_slack -max -digits 1                    >> $report
report_tns -digits 1                                 >> $report
report_worst_slack -min -digits 1                    >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

# A DEF of the placed block serves the early sign-off run.
write_def $::env(RESULTS_DIR)/3_place.def

# Slack at both corners against the placement margin
set ::report_stage 3_place
source [file join [file dirname [info script]] stage_report.tcl]

# Every endpoint's worst setup path at each corner, for the list of paths
# by unit and class (scripts/endpoint_classes.py)
proc clock_name {clock} { if {$clock eq "" || $clock eq "NULL"} { return "-" }; return [get_name $clock] }

foreach corner $::env(CORNERS) {
    set out [open $::env(REPORTS_DIR)/3_place_endpoints_$corner.tsv w]
    puts $out "endpoint\tstartpoint\tstart_clock\tend_clock\tslack"
    foreach path [find_timing_paths -corner $corner -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        puts $out [format "%s\t%s\t%s\t%s\t%.1f" [get_full_name [get_property $path endpoint]] \
            [get_full_name [get_property $path startpoint]] [clock_name [get_property $path startpoint_clock]] \
            [clock_name [get_property $path endpoint_clock]] [get_property $path slack]]
    }
    close $out
}
