# ============================================================================
# scan_enable_tree.tcl: buffer tree for scan_en by location
# ============================================================================
# scan_en is held at 0 by case analysis in the functional SDC, so the
# repairs never buffer it. The tree is built here from the placed sinks.

namespace eval scan_tree {
    variable levels {
        {BUFx4_ASAP7_75t_R  24}
        {BUFx8_ASAP7_75t_R  12}
        {BUFx12_ASAP7_75t_R 12}
    }
}

# Sinks behind the port, each with the parity of the inverters on its way.
# Buffers and inverters of an older tree are collected for removal.
proc scan_tree::sinks {net parity old_cells} {
    upvar $old_cells cells
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            lappend cells $inst
            set next [expr {[string match INV* $master] ? 1 - $parity : $parity}]
            set found [concat $found [scan_tree::sinks [[$inst findITerm Y] getNet] $next cells]]
        } else {
            lappend found [list $iterm $parity]
        }
    }
    return $found
}

proc scan_tree::location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One level: the pins are cut into vertical strips, each strip into runs of
# at most fanout pins by height, and each run gets a buffer at its centre.
proc scan_tree::level {block pins master_name fanout level} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "scan_enable_tree: no cell $master_name" }
    set count [llength $pins]
    set groups [expr {($count + $fanout - 1) / $fanout}]
    set strips [expr {max(1, int(ceil(sqrt($groups))))}]
    set per_strip [expr {($count + $strips - 1) / $strips}]

    set located [lsort -integer -index 1 [lmap pin $pins { concat [list $pin] [scan_tree::location $pin] }]]
    set inputs {}
    set index 0
    for {set first 0} {$first < $count} {incr first $per_strip} {
        set strip [lsort -integer -index 2 [lrange $located $first [expr {$first + $per_strip - 1}]]]
        for {set start 0} {$start < [llength $strip]} {incr start $fanout} {
            set run [lrange $strip $start [expr {$start + $fanout - 1}]]
            set name "scan_en_tree_${level}_$index"
            set net  [odb::dbNet_create $block "${name}_net"]
            set inst [odb::dbInst_create $block $master $name]
            [$inst findITerm Y] connect $net
            set sum_x 0
            set sum_y 0
            foreach member $run {
                lassign $member pin x y
                $pin disconnect
                $pin connect $net
                incr sum_x $x
                incr sum_y $y
            }
            $inst setLocation [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]
            $inst setPlacementStatus PLACED
            lappend inputs [$inst findITerm A]
            incr index
        }
    }
    return $inputs
}

# One tree from a driving net to its pins. Levels are added, the last
# setting repeated, until one buffer is left.
proc scan_tree::build {block pins net prefix} {
    set level 0
    while {$level == 0 || [llength $pins] > 1} {
        set setting [lindex $scan_tree::levels [expr {min($level, [llength $scan_tree::levels] - 1)}]]
        lassign $setting master_name fanout
        set pins [scan_tree::level $block $pins $master_name $fanout ${prefix}_$level]
        incr level
    }
    [lindex $pins 0] connect $net
    return $level
}

# ---------------------------------------------------------------- old tree
set block [ord::get_db_block]
set root  [[$block findBTerm scan_en] getNet]
set cells {}
set found [scan_tree::sinks $root 0 cells]
foreach inst $cells {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && $output ne $root} { odb::dbNet_destroy $output }
}
set true_pins     [lmap sink $found { lassign $sink pin parity; if {$parity} continue; set pin }]
set inverted_pins [lmap sink $found { lassign $sink pin parity; if {!$parity} continue; set pin }]

# ---------------------------------------------------------------- new tree
set levels [scan_tree::build $block $true_pins $root scan_en_tree]
puts "scan_enable_tree: [llength $true_pins] sinks, $levels levels"

# Loads of the inverted enable, if logic takes one, keep a single inverter.
if {[llength $inverted_pins]} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx4_ASAP7_75t_R] scan_en_inverter]
    set inverted [odb::dbNet_create $block scan_en_inverted]
    [$inverter findITerm A] connect $root
    [$inverter findITerm Y] connect $inverted
    set first [lindex $inverted_pins 0]
    $inverter setLocation {*}[scan_tree::location $first]
    $inverter setPlacementStatus PLACED
    scan_tree::build $block $inverted_pins $inverted scan_en_inverted_tree
    puts "scan_enable_tree: [llength $inverted_pins] sinks of the inverted enable"
}
