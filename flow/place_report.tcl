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
