# ============================================================================
# grt_post.tcl: stage report and endpoint estimates after global route
# ============================================================================

set flow_dir [file dirname [info script]]
estimate_parasitics -global_routing

set ::report_stage 5_1_grt
source [file join $flow_dir stage_report.tcl]

set ::endpoint_dir $::env(REPORTS_DIR)
set ::endpoint_set 5_1_grt_endpoints
source [file join $flow_dir endpoint_dump.tcl]
