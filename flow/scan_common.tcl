# ============================================================================
# scan_common.tcl: clock domain tracing for scan insertion
# ============================================================================

namespace eval scan {
    variable core_chains 15
    variable core_clock  clk
    variable apb_clock   apb_clk
}

# The clock port behind a net, through buffers, inverters and clock gates.
proc scan::clock_root {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        foreach input {CLK A} {
            set term [$inst findITerm $input]
            if {$term ne "NULL" && [$term getNet] ne "NULL"} {
                return [scan::clock_root [$term getNet]]
            }
        }
    }
    return ""
}

# The flop behind a data pin, through buffers and inverters, or NULL.
proc scan::source_flop {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return NULL }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"} { return $inst }
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return [scan::source_flop [$inst findITerm A]]
        }
    }
    return NULL
}

proc scan::port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: port $name is missing" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}
