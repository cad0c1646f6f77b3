# ============================================================================
# finish.mk: final report and stream-out settings of piautos_cce
# ============================================================================

export PRE_FINAL_REPORT_TCL  = $(PROJECT_DIR)/flow/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_post.tcl
