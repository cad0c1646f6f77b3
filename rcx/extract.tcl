# ============================================================================
# extract.tcl: extraction of the routed block with the kit's rules
# ============================================================================

read_lef $::env(RCX_LEF)
read_def $::env(RCX_DEF)

# ---------------------------------------------------------------- via resistance
# The technology LEF gives the cut layers no resistance, so the extraction
# would count every via at about 1 ohm. The kit's own RC file gives them
# 6 to 17 ohm, as sign-off's extraction does.
set cut_count 0
set rc_file [open $::env(RCX_KIT_RC)]
foreach line [split [read $rc_file] "\n"] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
        set layer [[ord::get_db_tech] findLayer $cut]
        if {$layer eq "NULL"} { error "extract: no cut layer $cut in the LEF" }
        $layer setResistance [expr {$kohm * 1000.0}]
        incr cut_count
    }
}
close $rc_file
if {$cut_count == 0} { error "extract: no via resistance in $::env(RCX_KIT_RC)" }
puts "extract: resistance set on $cut_count cut layers"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RCX_OUT)/$::env(RCX_TOP).spef
