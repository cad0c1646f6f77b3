# ============================================================================
# extract.tcl: extraction of the routed block with the kit's rules
# ============================================================================

read_lef $::env(RCX_LEF)
read_def $::env(RCX_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RCX_OUT)/$::env(RCX_TOP).spef
