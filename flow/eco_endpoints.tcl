# ============================================================================
# eco_endpoints.tcl: fast-corner hold endpoints under the ECO margin
# ============================================================================
# One mode a session, since each mode has its own constraints. Writes the
# endpoint, its hold slack at the fast corner and its setup slack at the
# slow corner, in ps. Sign-off's timer reads hold up to 0.05 ps below this
# one on the same layout, so endpoints within the timer gap of the margin
# are listed too.

source [file join [file dirname [info script]] eco_load.tcl]

set margin [expr {double($::env(ECO_HOLD_MARGIN)) + double($::env(ECO_TIMER_GAP))}]
set mode   $::env(ECO_MODE)
set out    [open $::env(ECO_ENDPOINTS) w]
puts $out "mode\tendpoint\thold_fast\tsetup_slow\tstartpoint"

set count 0
foreach path [find_timing_paths -corner fast -path_delay min -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set hold     [get_property $path slack]
    set start    [get_full_name [get_property $path startpoint]]
    set setup_paths [find_timing_paths -corner slow -path_delay max -to $endpoint -endpoint_path_count 1]
    if {[llength $setup_paths] == 0} {
        set setup 1e9
    } else {
        set setup [get_property [lindex $setup_paths 0] slack]
    }
    puts $out [format "%s\t%s\t%.3f\t%.3f\t%s" $mode [get_full_name $endpoint] $hold $setup $start]
    incr count
}
close $out
puts "eco_endpoints: $mode, $count endpoints under $margin ps hold at the fast corner"
