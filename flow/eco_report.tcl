# ============================================================================
# eco_report.tcl: slack, slew and load at the ECO's endpoints
# ============================================================================
# For the run record: each endpoint's hold and setup slack at both corners
# in one mode, its worst slew and the capacitance of the net it sits on.

source [file join [file dirname [info script]] eco_load.tcl]

proc endpoint_slack {pin corner delay} {
    set paths [find_timing_paths -corner $corner -path_delay $delay -to $pin -endpoint_path_count 1]
    if {[llength $paths] == 0} { return NaN }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

set in  [open $::env(ECO_PINS)]
set out [open $::env(ECO_REPORT) w]
puts $out "mode\tendpoint\thold_slow\thold_fast\tsetup_slow\tsetup_fast\tslew_max\tnet_capacitance"
while {[gets $in endpoint] >= 0} {
    set pin [get_pins $endpoint]
    if {[llength $pin] != 1} {
        error "eco_report: no pin $endpoint"
    }
    set net [get_nets -of_objects $pin]
    puts $out [join [list $::env(ECO_MODE) $endpoint \
                         [endpoint_slack $pin slow min] [endpoint_slack $pin fast min] \
                         [endpoint_slack $pin slow max] [endpoint_slack $pin fast max] \
                         [format %.3f [get_property $pin slew_max]] \
                         [format %.3f [get_property $net capacitance]]] "\t"]
}
close $in
close $out
