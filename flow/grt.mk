# ============================================================================
# grt.mk: global route settings of piautos_cce
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_post.tcl
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 30 -congestion_report_iter_step 5
