# ============================================================================
# status_netlist.tcl: netlist and database of the metal-only change
# ============================================================================

read_lef $::env(STATUS_LEF)
read_def $::env(STATUS_DEF)

# ---------------------------------------------------------------- database
# The extraction's timing session reads the block as a database.
write_db $::env(STATUS_DB)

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
