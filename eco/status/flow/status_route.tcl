# ============================================================================
# status_route.tcl: route the changed nets with every other net held
# ============================================================================

set out $::env(STATUS_OUT)

read_lef $::env(STATUS_LEF)
read_def $::env(STATUS_DEF)
set block [ord::get_db_block]

# ---------------------------------------------------------------- changed nets
set changed [dict create]
set list_file [open $::env(STATUS_CHANGED)]
foreach name [split [read $list_file] "\n"] {
    set name [string trim $name]
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {"\\" ""} $name]]
    }
    if {$net eq "NULL"} {
        error "status_route: no net $name in $::env(STATUS_DEF)"
    }
    if {[$net getWire] ne "NULL" || [llength [$net getSWires]]} {
        error "status_route: changed net $name still has wiring"
    }
    if {[$net isSpecial]} {
        error "status_route: changed net $name is a special net"
    }
    dict set changed [$net getName] $net
}
close $list_file
puts "status_route: [dict size $changed] changed nets"

# ---------------------------------------------------------------- held nets
# Every other signal and clock net becomes special, its wire shapes copied
# one for one into special wires, so that both routers treat it as fixed
# metal. Marking the nets FIXED or dont_touch does not stop the detailed
# router from moving them.
#
# The router keeps only the LEF's spacing to special wiring, also for a
# clock net with a non-default rule (24 nm from a clock leaf on M5 where
# the rule asks for 48). Each such net therefore gets a second copy of its
# metal, widened by the rule's spacing less the LEF's, which exists only in
# this session.
set held 0
set shapes 0
set widened 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set rule [$net getNonDefaultRule]
        set metal {}
        set special_wire [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                set x [expr {[$shape xMin] - [$box xMin]}]
                set y [expr {[$shape yMin] - [$box yMin]}]
                odb::dbSBox_create $special_wire $via $x $y NONE
                foreach via_box [$via getBoxes] {
                    set layer [$via_box getTechLayer]
                    if {[$layer getType] eq "ROUTING"} {
                        lappend metal [list $layer [expr {[$via_box xMin] + $x}] [expr {[$via_box yMin] + $y}] \
                                           [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}]]
                    }
                }
            } else {
                odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
                lappend metal [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            incr shapes
        }
        odb::dbWire_destroy $wire

        if {$rule ne "NULL"} {
            foreach item $metal {
                lassign $item layer x_min y_min x_max y_max
                set layer_rule [$rule getLayerRule $layer]
                if {$layer_rule eq "NULL"} continue
                set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
                if {$extra <= 0} continue
                odb::dbSBox_create $special_wire $layer [expr {$x_min - $extra}] [expr {$y_min - $extra}] \
                    [expr {$x_max + $extra}] [expr {$y_max + $extra}] NONE
                incr widened
            }
        }
    }
    $net setSpecial
    incr held
}
puts "status_route: $held nets held with $shapes shapes, $widened shapes widened for their rule's spacing"

# ---------------------------------------------------------------- route
set bottom $::env(STATUS_ROUTE_BOTTOM)
set top    $::env(STATUS_ROUTE_TOP)
set_routing_layers -signal $bottom-$top
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1

# ---------------------------------------------------------------- result
# The router's last check also marks the widened copies against their
# neighbours, all of them held metal. Only a marker that names a changed
# net is one of this route's.
set plain_names [dict create]
foreach name [dict keys $changed] {
    dict set plain_names [string map {"\\" ""} $name] 1
}
set report [open $out/route_drc.rpt]
set markers 0
set own 0
foreach line [split [read $report] "\n"] {
    if {[string match "*violation type*" $line]} {
        incr markers
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source [split [string trim $sources] " "] {
            set source_name [string map {"\\" ""} [string range $source 4 end]]
            if {[string match "net:*" $source] && [dict exists $plain_names $source_name]} {
                incr own
                break
            }
        }
    }
}
close $report
puts "status_route: $markers markers in the router's last check, $own of them on changed nets"
if {$own} {
    error "status_route: $own routing violations on changed nets, see $out/route_drc.rpt"
}
# A net left with one pin (a driver whose loads all moved) needs no wire.
dict for {name net} $changed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        error "status_route: changed net $name has no wire after routing"
    }
}
puts "status_route: [dict size $changed] changed nets routed on $bottom to $top"

write_def $out/routed.def
