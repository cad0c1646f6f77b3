# ============================================================================
# time_extracted.tcl: endpoint timing of the routed block on extraction
# ============================================================================
# The routed database is timed with the SPEF of the kit's rules, read for
# each corner, in the same timer that made the global-route estimates.

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db  $::env(RCX_RESULTS)/6_final.odb
read_sdc $::env(RCX_RESULTS)/6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RCX_OUT)/$::env(RCX_TOP).spef
}

set ::endpoint_dir $::env(RCX_OUT)
set ::endpoint_set extracted_endpoints
source [file join $::env(RCX_FLOW_DIR) endpoint_dump.tcl]

set ::wb_paths_out $::env(RCX_OUT)/wb_paths.tsv
source [file join $::env(RCX_FLOW_DIR) wb_paths.tcl]

set ::path_count 200
source [file join [file dirname [info script]] path_nets.tcl]
