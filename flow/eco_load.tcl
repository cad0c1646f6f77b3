# ============================================================================
# eco_load.tcl: routed block with extracted parasitics by corner
# ============================================================================

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(ECO_ODB)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}
