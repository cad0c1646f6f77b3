# ============================================================================
# final_post.tcl: extracted timing by corner after routing
# ============================================================================
# The stock report reads the SPEF once. It is read here for each corner,
# so that hold at the fast corner is timed on its own parasitics.

set flow_dir [file dirname [info script]]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set ::report_stage 6_final
source [file join $flow_dir stage_report.tcl]
set ::endpoint_dir $::env(REPORTS_DIR)
set ::endpoint_set 6_final_endpoints
source [file join $flow_dir endpoint_dump.tcl]
source [file join $flow_dir clock_report.tcl]
