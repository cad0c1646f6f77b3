# ============================================================================
# status_netlist.tcl: netlist of the metal-only change's final DEF
# ============================================================================

read_lef $::env(STATUS_LEF)
read_def $::env(STATUS_DEF)

# ---------------------------------------------------------------- physical cells
# Fill, decap and tap cells have no function and stay out of the netlist,
# as in the flow's final netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal 0
        foreach terminal [$master getMTerms] {
            if {[$terminal getSigType] ni {POWER GROUND}} { set signal 1 }
        }
        if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || !$signal} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(STATUS_NETLIST)
