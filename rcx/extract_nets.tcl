# ============================================================================
# extract_nets.tcl: extraction of the routed block with one via layer probed
# ============================================================================
# As extract.tcl, but every cut layer has zero resistance except the one
# named by RCX_PROBE, which has 1 kohm. With RCX_PROBE=zero no via has any.

read_lef $::env(RCX_LEF)
read_def $::env(RCX_DEF)

set probe_found [expr {$::env(RCX_PROBE) eq "zero"}]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} { continue }
    if {[$layer getName] eq $::env(RCX_PROBE)} {
        $layer setResistance 1000.0
        set probe_found 1
    } else {
        $layer setResistance 0.0
    }
}
if {!$probe_found} { error "extract_nets: no cut layer $::env(RCX_PROBE) in the LEF" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RCX_OUT)/extract_$::env(RCX_PROBE).spef
