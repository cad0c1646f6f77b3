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

# The port delays count from the register nearest the mean clock arrival
# when the constraints are read, over the corners loaded. Sign-off times one
# corner at a time with the extraction read first. Where ECO_ONE_CORNER is 1
# the extraction is read first here too, and the endpoint lists are timed
# one corner a session (eco_endpoints.tcl), so that they count from
# sign-off's reference register. The released blocks keep the order that
# built their frozen layouts.
proc eco_read_spef {} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
}
set one_corner [expr {[info exists ::env(ECO_ONE_CORNER)] && $::env(ECO_ONE_CORNER)}]
if {$one_corner} {
    eco_read_spef
}

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# The reduced net models taken while the constraints asked for arrivals do
# not follow the loads set later, so the extraction is read (again) after
# them.
eco_read_spef
