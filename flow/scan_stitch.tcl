# ============================================================================
# scan_stitch.tcl: stitch scan chains by location after global placement
# ============================================================================
# Chains 0 to 14 cover the clk flops in vertical strips of equal count, and
# chain 15 covers the apb_clk flops. Each chain runs down the west half of
# its strip and back up the east half, so both ends lie near the north pins.
# SDFH has only QN, so every stage inverts.

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [scan::clock_root [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend flops $root [list $inst $x $y]
}
foreach root [dict keys $flops] {
    if {$root ni [list $scan::core_clock $scan::apb_clock]} {
        error "scan_stitch: [llength [dict get $flops $root]] scan flops on unknown clock '$root'"
    }
}

# ---------------------------------------------------------------- chain order
proc scan::snake {members} {
    set members [lsort -integer -index 1 $members]
    set half [expr {[llength $members] / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 2 [lrange $members $half end]]
    return [lmap member [concat $west $east] { lindex $member 0 }]
}

set chains {}
set core_flops [lsort -integer -index 1 [dict get $flops $scan::core_clock]]
set count [llength $core_flops]
for {set chain 0} {$chain < $scan::core_chains} {incr chain} {
    set first [expr {$chain * $count / $scan::core_chains}]
    set last  [expr {($chain + 1) * $count / $scan::core_chains - 1}]
    lappend chains [scan::snake [lrange $core_flops $first $last]]
}
lappend chains [scan::snake [dict get $flops $scan::apb_clock]]

# A chain never ends on a synchronizer's first stage, whose data comes from
# the other clock domain: such a flop trades places with its predecessor.
# The synchronizers whose clear is gated reach their first stage through
# logic, so the register name of the synchronizer cell counts as well.
proc scan::first_stage {inst} {
    if {[regexp {(^|[./])first_stage} [$inst getName]]} { return 1 }
    set source [scan::source_flop [$inst findITerm D]]
    if {$source eq "NULL"} { return 0 }
    set own   [scan::clock_root [[$inst findITerm CLK] getNet]]
    set other [scan::clock_root [[$source findITerm CLK] getNet]]
    return [expr {$own ne $other}]
}

set ordered {}
foreach members $chains {
    set end [expr {[llength $members] - 1}]
    if {[scan::first_stage [lindex $members $end]]} {
        for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
            if {![scan::first_stage [lindex $members $index]]} break
        }
        if {$index < 0} { error "scan_stitch: every flop of a chain is a synchronizer's first stage" }
        set last [lindex $members $end]
        lset members $end [lindex $members $index]
        lset members $index $last
    }
    lappend ordered $members
}

# ---------------------------------------------------------------- connections
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-8s %8s  %s" chain clock length "first ... last"]
set chain 0
foreach members $ordered {
    set previous [scan::port_net $block "scan_in\[$chain\]"]
    foreach inst $members {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
            $qn connect $net
        }
        set previous [$qn getNet]
    }

    # The RTL ties each scan output low. Its tie cell goes with the old net.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads == 0} {
            foreach iterm [$old getITerms] {
                set driver [$iterm getInst]
                if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
            }
            odb::dbNet_destroy $old
        }
    }

    set clock [expr {$chain < $scan::core_chains ? $scan::core_clock : $scan::apb_clock}]
    puts $report [format "%-6d %-8s %8d  %s ... %s" $chain $clock [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr chain
}
close $report
puts "scan_stitch: [llength $ordered] chains, [expr {[llength [join $ordered]]}] flops"
