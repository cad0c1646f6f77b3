# ============================================================================
# eco_hold.tcl: delay cells at hold endpoints of the routed block
# ============================================================================

source [file join [file dirname [info script]] eco_load.tcl]

set out         $::env(ECO_OUT)
set round       $::env(ECO_ROUND)
set margin      [expr {double($::env(ECO_HOLD_MARGIN))}]
set guard       [expr {double($::env(ECO_HOLD_GUARD))}]
set setup_floor [expr {double($::env(ECO_SETUP_FLOOR))}]
set delay_cells $::env(ECO_CELLS)
set fill_cells  $::env(ECO_FILL)
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- endpoints
# Each endpoint keeps its worst hold and setup slack over the modes.
array set hold_of  {}
array set setup_of {}
foreach list_file $::env(ECO_ENDPOINT_LISTS) {
    set in [open $list_file]
    gets $in
    while {[gets $in line] >= 0} {
        lassign [split $line "\t"] mode endpoint hold setup
        if {![info exists hold_of($endpoint)] || $hold < $hold_of($endpoint)} {
            set hold_of($endpoint) $hold
        }
        if {![info exists setup_of($endpoint)] || $setup < $setup_of($endpoint)} {
            set setup_of($endpoint) $setup
        }
    }
    close $in
}
set endpoints [lsort [array names hold_of]]
puts "eco_hold: round $round, [llength $endpoints] endpoints listed"

proc endpoint_slack {pin corner delay} {
    set paths [find_timing_paths -corner $corner -path_delay $delay -to $pin -endpoint_path_count 1]
    if {[llength $paths] == 0} { return 1e9 }
    return [get_property [lindex $paths 0] slack]
}

# ---------------------------------------------------------------- routing session
source [file join [file dirname [info script]] grt_pre.tcl]
global_route -start_incremental

# ---------------------------------------------------------------- delay cells
# The new nets have no parasitics yet, so the change in slack seen here is
# taken as the cell's share and added to each mode's listed slack. A cell
# is kept when that reaches the margin and the guard, and the endpoint keeps
# the setup floor at the slow corner.
set record [open $out/eco_cells.tsv w]
puts $record "instance\tcell\tendpoint\thold_before\thold_estimate\tsetup_before\tsetup_estimate"
set touched_nets {}
set new_instances {}
set left {}
foreach endpoint $endpoints {
    set pin [get_pins $endpoint]
    if {[llength $pin] != 1} {
        lappend left "$endpoint (not a cell pin)"
        continue
    }
    set hold_session  [endpoint_slack $pin fast min]
    set setup_session [endpoint_slack $pin slow max]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend touched_nets [$iterm getNet]

    set name eco_hold_${round}_
    set instance [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin \
                      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                      -buffer_name $name -net_name ${name}_net]
    set db_instance [$block findInst [get_full_name $instance]]
    lappend new_instances $db_instance
    lappend touched_nets [[$db_instance findITerm Y] getNet]

    set chosen ""
    foreach cell $delay_cells {
        replace_cell [get_full_name $instance] $cell
        set hold_change  [expr {[endpoint_slack $pin fast min] - $hold_session}]
        set setup_change [expr {[endpoint_slack $pin slow max] - $setup_session}]
        set hold_estimate  [expr {$hold_of($endpoint) + $hold_change}]
        set setup_estimate [expr {$setup_of($endpoint) + $setup_change}]
        if {$setup_estimate < $setup_floor} {
            break
        }
        set chosen $cell
        if {$hold_estimate >= $margin + $guard} {
            break
        }
    }
    if {$chosen eq ""} {
        error "eco_hold: no delay cell at $endpoint keeps $setup_floor ps of setup"
    }
    replace_cell [get_full_name $instance] $chosen
    set hold_estimate  [expr {$hold_of($endpoint) + [endpoint_slack $pin fast min] - $hold_session}]
    set setup_estimate [expr {$setup_of($endpoint) + [endpoint_slack $pin slow max] - $setup_session}]
    if {$hold_estimate < $margin + $guard} {
        lappend left "$endpoint ([format %.1f $hold_estimate] ps with $chosen)"
    }
    puts $record [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [get_full_name $instance] $chosen $endpoint \
                      $hold_of($endpoint) $hold_estimate $setup_of($endpoint) $setup_estimate]
}
close $record
puts "eco_hold: [llength $new_instances] delay cells inserted"
foreach item $left {
    puts "eco_hold: short of the margin and guard: $item"
}

# ---------------------------------------------------------------- placement
# Each new cell takes the nearest stretch of fill and decap cells wide
# enough for it, in its load's row or the rows beside it, and only the
# fill under it is removed. Every other cell is locked while the placer
# checks the result, and the gaps are filled again after routing.
set fill_masters $fill_cells
set stretches [dict create]
foreach row [$block getRows] {
    dict set stretches [lindex [$row getOrigin] 1] {}
}
set fill_by_row [dict create]
foreach other [$block getInsts] {
    if {[[$other getMaster] getName] ni $fill_masters} continue
    set box [$other getBBox]
    dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $other]
}
dict for {row_y fills} $fill_by_row {
    set merged {}
    foreach fill [lsort -integer -index 0 $fills] {
        lassign $fill low high
        if {[llength $merged] && [lindex $merged end 1] == $low} {
            lset merged end 1 $high
        } else {
            lappend merged [list $low $high]
        }
    }
    dict set stretches $row_y $merged
}

set rows_by_y [dict create]
foreach row [$block getRows] {
    dict set rows_by_y [lindex [$row getOrigin] 1] $row
}
set removed [open $out/removed_fill.txt w]
set removed_count 0
set moved [open $out/eco_places.tsv w]
puts $moved "instance	x	y	distance"
foreach db_instance $new_instances {
    set width [[$db_instance getMaster] getWidth]
    set pin_iterm [lindex [$db_instance getITerms] 0]
    foreach iterm [[[$db_instance findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] ne $db_instance} { set pin_iterm $iterm }
    }
    lassign [$pin_iterm getAvgXY] found pin_x pin_y
    if {!$found} {
        lassign [$db_instance getLocation] pin_x pin_y
    }

    set best {}
    dict for {row_y intervals} $stretches {
        set row [dict get $rows_by_y $row_y]
        set site_width [[$row getSite] getWidth]
        set row_x [lindex [$row getOrigin] 0]
        set distance_y [expr {abs($row_y + [[$row getSite] getHeight] / 2 - $pin_y)}]
        if {[llength $best] && $distance_y >= [lindex $best 0]} continue
        foreach interval $intervals {
            lassign $interval low high
            if {$high - $low < $width} continue
            set x [expr {$pin_x - $width / 2}]
            set x [expr {max($low, min($x, $high - $width))}]
            set x [expr {$row_x + (($x - $row_x + $site_width - 1) / $site_width) * $site_width}]
            if {$x + $width > $high} continue
            set distance [expr {abs($x + $width / 2 - $pin_x) + $distance_y}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $row_y $x]
            }
        }
    }
    if {![llength $best]} {
        error "eco_hold: no room for [$db_instance getName]"
    }
    lassign $best distance row_y x
    set row [dict get $rows_by_y $row_y]
    $db_instance setOrient [$row getOrient]
    $db_instance setLocation $x $row_y
    $db_instance setPlacementStatus PLACED
    puts $moved [format "%s\t%.3f\t%.3f\t%.3f" [$db_instance getName] [expr {double($x) / $dbu}] \
                     [expr {double($row_y) / $dbu}] [expr {double($distance) / $dbu}]]

    set kept {}
    foreach interval [dict get $stretches $row_y] {
        lassign $interval low high
        if {$high <= $x || $low >= $x + $width} {
            lappend kept $interval
            continue
        }
        if {$low < $x} { lappend kept [list $low $x] }
        if {$high > $x + $width} { lappend kept [list [expr {$x + $width}] $high] }
    }
    dict set stretches $row_y $kept

    set fills {}
    foreach fill [dict get $fill_by_row $row_y] {
        lassign $fill low high other
        if {$high <= $x || $low >= $x + $width} {
            lappend fills $fill
            continue
        }
        puts $removed [$other getName]
        odb::dbInst_destroy $other
        incr removed_count
    }
    dict set fill_by_row $row_y $fills
}
close $removed
close $moved
puts "eco_hold: $removed_count fill cells removed"

set locked {}
foreach db_instance [$block getInsts] {
    if {[$db_instance getPlacementStatus] eq "PLACED" && $db_instance ni $new_instances} {
        $db_instance setPlacementStatus LOCKED
        lappend locked $db_instance
    }
}
detailed_placement
foreach db_instance $locked {
    $db_instance setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------- routing
# Only the nets whose pins changed lose their wires and are routed again.
# The router may still move a few neighbouring wires to make way, and
# dont_touch on the other nets does not stop it.
foreach net [lsort -unique $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

detailed_route -output_drc $out/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# ---------------------------------------------------------------- fill and supplies
filler_placement -prefix ECO_FILL_${round}_ $fill_masters
global_connect
check_placement -verbose

write_db  $out/eco.odb
write_def $out/eco.def
