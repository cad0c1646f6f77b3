# ============================================================================
# handoff_sdc.tcl: constraints of one mode as the timer holds them
# ============================================================================
# The committed mode files source others by relative path, so a session on
# them runs from the project root.

set corners $::env(HANDOFF_CORNERS)

# ---------------------------------------------------------------- block
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_lef $::env(HANDOFF_LEF)
read_def $::env(HANDOFF_DEF)

# ---------------------------------------------------------------- parasitics
# One extraction serves every corner, as for sign-off. It is read ahead of
# the constraints, so that the port delays count from the registers' real
# clock arrival.
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# ---------------------------------------------------------------- constraints
# The kit's Liberty is in ps and fF, and so are the constraints and the
# file written back. With every corner loaded, at_mean_arrival takes the
# register nearest the mean clock arrival at all of them, so one file
# serves the three corners.
set_cmd_units -time ps -capacitance fF
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_RECORD)

# ---------------------------------------------------------------- stand-alone file
# write_sdc gives no units, and a reader whose own units differ would take
# the numbers in those, so the units are declared after current_design.
if {[info exists ::env(HANDOFF_STANDALONE)]} {
    set record [open $::env(HANDOFF_RECORD)]
    set text [read $record]
    close $record
    set units "set_units -time ps -capacitance fF"
    if {![regsub -line {^current_design \S+$} $text "&\n$units" text]} {
        error "handoff_sdc: no current_design in $::env(HANDOFF_RECORD)"
    }
    set standalone [open $::env(HANDOFF_STANDALONE) w]
    puts -nonewline $standalone $text
    close $standalone
}

# ---------------------------------------------------------------- figures
# The reduced net models taken while the constraints asked for arrivals do
# not follow the loads set later, so the extraction is read once more, as
# sign-off does.
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF)
}

proc worst_slack {corner side args} {
    set paths [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} {
        return none
    }
    format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]
}

set figures [open $::env(HANDOFF_FIGURES) w]
foreach corner $corners {
    foreach side {max min} {
        puts $figures "$corner\t$side\tall\t[worst_slack $corner $side]"
        puts $figures "$corner\t$side\tinputs\t[worst_slack $corner $side -from [all_inputs -no_clocks]]"
        puts $figures "$corner\t$side\toutputs\t[worst_slack $corner $side -to [all_outputs]]"
    }
}
close $figures
