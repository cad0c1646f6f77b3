# ============================================================================
# cts_pre.tcl: scan enable tree and macro clock pins before the tree
# ============================================================================

source [file join [file dirname [info script]] scan_enable_tree.tcl]

# ---------------------------------------------------------------- clock layers
# The same layers as at global route, so that the tree and its repair price
# the trunks on the layers that they will be routed on.
set_routing_layers -signal M2-M7 -clock M6-M7

# ---------------------------------------------------------------- macro clocks
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers that feed them and costs hold buffers. Their clock
# pins are taken off here and joined to the register tree after it is built.
set ::macro_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} { error "cts_pre: [$inst getName] has no clock" }
    dict set ::macro_clock_nets [$inst getName] [$net getName]
    $pin disconnect
}
puts "cts_pre: [dict size $::macro_clock_nets] macro clock pins held off the tree"
