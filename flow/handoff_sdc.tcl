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

# ---------------------------------------------------------------- clock gates held by case analysis
# OpenSTA passes no rising edge through a clock gate whose enable or test
# enable a case analysis holds at 1, so the registers behind it would be left
# without a clock. Where a port's constant reaches a clock gate's input, the
# stand-alone file holds the constant on the leaf pins that the port drives
# through its buffers and inverters instead, every clock gate input left out.
# Every other pin keeps its constant, which the figures below show.

# Input pins of clock gates that a case analysis holds at 1, which stops
# the rising edge; a test enable held at 0 leaves the gate to its enable
proc held_gate_inputs {} {
    set held {}
    foreach gate [get_cells -hierarchical -filter "is_clock_gate==1"] {
        foreach pin [get_pins -of_objects $gate -filter "direction==input"] {
            if {[sta::pin_sim_logic_value $pin] eq "1"} {
                lappend held $pin
            }
        }
    }
    return $held
}

# Where to hold a net's constant so that no clock gate input is held: the
# net's driver where nothing below it through buffers and inverters is a
# clock gate, else each load on its own, the clock gates' left out. Returns
# {pin value} pairs and whether a clock gate was met.
proc case_points {driver net value} {
    set points {}
    set gated 0
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_clock_gate]} {
            set gated 1
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set next [expr {[get_property $cell is_inverter] ? 1 - $value : $value}]
            set out [get_pins -of_objects $cell -filter "direction==output"]
            lassign [case_points $out [get_nets -of_objects $out] $next] below below_gated
            lappend points {*}$below
            set gated [expr {$gated || $below_gated}]
        } else {
            lappend points [list $pin $value]
        }
    }
    if {!$gated && $driver ne ""} {
        set points [list [list $driver $value]]
    }
    return [list $points $gated]
}

# Ports held by case analysis
proc case_ports {} {
    set held {}
    foreach port [all_inputs] {
        set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
        if {$value in {0 1}} {
            lappend held [list $port $value]
        }
    }
    return $held
}

# CRC of every constant on the pins of cells other than buffers, inverters
# and clock gates, so that a session can tell whether a file keeps them
proc constants_digest {} {
    set found {}
    foreach cell [get_cells -hierarchical -filter "is_clock_gate==0 && is_buffer==0 && is_inverter==0"] {
        foreach pin [get_pins -of_objects $cell] {
            set value [sta::pin_sim_logic_value $pin]
            if {$value in {0 1}} {
                lappend found "[get_full_name $pin]=$value"
            }
        }
    }
    return [list [llength $found] [zlib crc32 [join [lsort $found] \n]]]
}

# Registers whose clock pin no clock edge reaches
proc unclocked_registers {} {
    set pins [all_registers -clock_pins]
    set unclocked 0
    foreach pin $pins {
        if {[get_property $pin arrival_max_rise] eq "-INF" || [get_property $pin arrival_max_fall] eq "-INF"} {
            incr unclocked
        }
    }
    return [list [llength $pins] $unclocked]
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
set constants [constants_digest]

# ---------------------------------------------------------------- clock gates held open
# The session that writes the stand-alone file moves each port's constant
# off the clock gates; a session that reads a file back moves nothing.
if {[info exists ::env(HANDOFF_STANDALONE)] && [llength [held_gate_inputs]]} {
    foreach item [case_ports] {
        lassign $item port value
        set net [[[sta::get_port_pin $port] term] net]
        lassign [case_points "" $net $value] points gated
        if {!$gated} {
            continue
        }
        unset_case_analysis $port
        foreach held {0 1} {
            set pins {}
            foreach point $points {
                lassign $point pin point_value
                if {$point_value == $held} {
                    lappend pins $pin
                }
            }
            if {[llength $pins]} {
                set_case_analysis $held $pins
            }
        }
        puts "handoff_sdc: [get_full_name $port] held at $value on [llength $points] pins, clock gates left free"
    }
    if {[llength [held_gate_inputs]]} {
        error "handoff_sdc: [llength [held_gate_inputs]] clock gate inputs still held after the move"
    }
}

# ---------------------------------------------------------------- stand-alone file
# write_sdc gives no units, and a reader whose own units differ would take
# the numbers in those, so the units are declared after current_design.
if {[info exists ::env(HANDOFF_STANDALONE)]} {
    write_sdc -no_timestamp $::env(HANDOFF_STANDALONE)
    set record [open $::env(HANDOFF_STANDALONE)]
    set text [read $record]
    close $record
    set units "set_units -time ps -capacitance fF"
    if {![regsub -line {^current_design \S+$} $text "&\n$units" text]} {
        error "handoff_sdc: no current_design in $::env(HANDOFF_STANDALONE)"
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
# The constants on the pins of every cell other than buffers, inverters and
# clock gates, as the constraints that the session read hold them, and the
# registers that no clock edge reaches, as the file written holds them
lassign $constants count digest
puts $figures "all\tcase\tconstants\t$count"
puts $figures "all\tcase\tdigest\t$digest"
puts $figures "all\tclock\tgate_inputs_held\t[llength [held_gate_inputs]]"
lassign [unclocked_registers] registers unclocked
puts $figures "all\tclock\tregisters\t$registers"
puts $figures "all\tclock\tunclocked\t$unclocked"
close $figures
