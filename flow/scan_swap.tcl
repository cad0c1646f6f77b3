# ============================================================================
# scan_swap.tcl: replace plain flops by scan flops after the floorplan
# ============================================================================
# The reset synchronizer stages are asynchronous DFFASRHQN flops, which have
# no scan twin, so they stay as they are.

source [file join [file dirname [info script]] scan_common.tcl]

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [scan::port_net $block scan_en]
set swapped 0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} { error "scan_swap: no SDFHx${drive} in $flavour" }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}

set remaining [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFFH}]]
puts "scan_swap: $swapped flops swapped, $remaining plain flops left"
if {$swapped == 0} { error "scan_swap: no flop was swapped" }
