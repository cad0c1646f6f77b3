# ============================================================================
# estimate_nets.tcl: global-route estimates of the routed block, probed
# ============================================================================
# The guides of the routed block are estimated with the table in force and
# the kit's via resistance, and then once for each probe: every via at zero,
# each cut layer alone at 1 kohm, and each layer's lone and crowded wire
# capacitance alone. The SPEF files differ only in what the probe changes,
# so the net comparison and the fit read counts and shares from them.

foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db  $::env(NETRC_RESULTS)/5_1_grt.odb
read_sdc $::env(NETRC_RESULTS)/5_1_grt.sdc
source $::env(NETRC_TABLE)
read_guides $::env(NETRC_RESULTS)/route.guide

set out    $::env(NETRC_OUT)
set cuts   {V1 V2 V3 V4 V5 V6}
set layers {M2 M3 M4 M5 M6 M7}

# ---------------------------------------------------------------- table in force
estimate_parasitics -global_routing -spef_file $out/estimate_table.spef

# ---------------------------------------------------------------- kit vias
set kit_cuts 0
set rc_file [open $::env(NETRC_KIT_RC)]
foreach line [split [read $rc_file] "\n"] {
    if {[regexp {set_layer_rc\s+-via\s+(V[1-6])\s+-resistance\s+(\S+)} $line -> cut kohm]} {
        set_layer_rc -via $cut -resistance $kohm
        incr kit_cuts
    }
}
close $rc_file
if {$kit_cuts != [llength $cuts]} { error "estimate_nets: $kit_cuts of [llength $cuts] cut layers in $::env(NETRC_KIT_RC)" }
estimate_parasitics -global_routing -spef_file $out/estimate_kit.spef

# ---------------------------------------------------------------- via probes
foreach case [concat zero $cuts] {
    foreach cut $cuts {
        set_layer_rc -via $cut -resistance [expr {$cut eq $case ? 1.0 : 0.0}]
    }
    estimate_parasitics -global_routing -spef_file $out/estimate_$case.spef
}

# ---------------------------------------------------------------- capacitance probes
# Vias stay at zero. With every factor at zero only the pins' share is left.
foreach cut $cuts {
    set_layer_rc -via $cut -resistance 0.0
}
foreach layer $layers {
    set_estimate_crowding $layer 0 0
}
estimate_parasitics -global_routing -spef_file $out/crowding_none.spef
foreach layer $layers {
    set_estimate_crowding $layer 1 0
    estimate_parasitics -global_routing -spef_file $out/crowding_${layer}_lone.spef
    set_estimate_crowding $layer 0 1
    estimate_parasitics -global_routing -spef_file $out/crowding_${layer}_crowded.spef
    set_estimate_crowding $layer 0 0
}
