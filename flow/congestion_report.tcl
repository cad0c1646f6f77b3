# ============================================================================
# congestion_report.tcl: gcell usage and unit placement after global route
# ============================================================================

read_db $::env(CONGESTION_ODB)

set block [ord::get_db_block]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "congestion_report: $::env(CONGESTION_ODB) holds no gcell grid"
}

# ---------------------------------------------------------------- gcell usage
# One row of capacities and one of usages per layer and gcell row, in
# tracks as the router stores them. Capacity is the full track count, and
# usage counts blocked tracks and the layer adjustment's reserve as used.
set out [open $::env(CONGESTION_OUT)/gcells.tsv w]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
puts $out [join [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDefUnits]] \t]
puts $out [join [concat grid_x $grid_x] \t]
puts $out [join [concat grid_y $grid_y] \t]

set columns [llength $grid_x]
set rows    [llength $grid_y]
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getRoutingLevel] == 0} continue
    set name [$layer getName]
    puts $out [join [list layer $name [$layer getDirection]] \t]
    for {set row 0} {$row < $rows} {incr row} {
        set capacity {}
        set usage {}
        for {set column 0} {$column < $columns} {incr column} {
            lappend capacity [$grid getCapacity $layer $column $row]
            lappend usage    [$grid getUsage $layer $column $row]
        }
        puts $out [join [concat capacity $name $row $capacity] \t]
        puts $out [join [concat usage $name $row $usage] \t]
    }
}
close $out

# ---------------------------------------------------------------- placement
# Macros by outline, and every instance that kept its unit's name (the
# registers and clock gates) by its center.
set out [open $::env(CONGESTION_OUT)/placement.tsv w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        puts $out [join [list macro $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    } elseif {[string match u_* $name]} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        puts $out [join [list cell $name $x $y] \t]
    }
}
close $out
puts "congestion_report: $rows x $columns gcells written to $::env(CONGESTION_OUT)"
