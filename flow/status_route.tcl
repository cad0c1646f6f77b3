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
puts "status_route: [dict size $changed] changed nets"

# ---------------------------------------------------------------- held nets
# Every other signal and clock net becomes special, its wire shapes copied
# one for one into special wires, so that both routers treat it as fixed
# metal. Marking the nets FIXED or dont_touch does not stop the detailed
# router from moving them. Clock nets keep their non-default rule, and the
# record measures the new wires' distance to them.
set held 0
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special_wire [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "status_route: $held nets held with $shapes shapes"

# ---------------------------------------------------------------- route
set bottom $::env(STATUS_ROUTE_BOTTOM)
set top    $::env(STATUS_ROUTE_TOP)
set_routing_layers -signal $bottom-$top
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1

# ---------------------------------------------------------------- result
set report [open $out/route_drc.rpt]
set violations [regexp -all -line {violation type} [read $report]]
close $report
if {$violations} {
    error "status_route: $violations routing violations left, see $out/route_drc.rpt"
}
dict for {name net} $changed {
    if {[$net getWire] eq "NULL"} {
        error "status_route: changed net $name has no wire after routing"
    }
}
puts "status_route: [dict size $changed] changed nets routed on $bottom to $top, no violations"

write_def $out/routed.def
