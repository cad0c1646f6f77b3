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

# ECO_PASS: both (the session holds both corners), hold (the fast corner
# alone: the list, its setup column left for the next pass) or setup (the
# slow corner alone: the setup column of the list written by the hold pass)
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : "both"}]
if {$pass ni {both hold setup}} {
    error "eco_endpoints: ECO_PASS is both, hold or setup, not $pass"
}

proc setup_slack {endpoint} {
    set setup_paths [find_timing_paths -corner slow -path_delay max -to $endpoint -endpoint_path_count 1]
    if {[llength $setup_paths] == 0} {
        return 1e9
    }
    return [get_property [lindex $setup_paths 0] slack]
}

# The endpoints under the margin at the fast corner, with their setup slack
# at the slow corner where the session holds it
proc list_endpoints {mode margin pass} {
    set out [open $::env(ECO_ENDPOINTS) w]
    puts $out "mode\tendpoint\thold_fast\tsetup_slow\tstartpoint"

    set count 0
    foreach path [find_timing_paths -corner fast -path_delay min -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set endpoint [get_property $path endpoint]
        set hold     [get_property $path slack]
        set start    [get_full_name [get_property $path startpoint]]
        if {$pass eq "both"} {
            set setup [format %.3f [setup_slack $endpoint]]
        } else {
            set setup pending
        }
        puts $out [format "%s\t%s\t%.3f\t%s\t%s" $mode [get_full_name $endpoint] $hold $setup $start]
        incr count
    }
    close $out
    puts "eco_endpoints: $mode, $count endpoints under $margin ps hold at the fast corner"
}

if {$pass eq "setup"} {
    set in [open $::env(ECO_ENDPOINTS)]
    set header [gets $in]
    set rows {}
    while {[gets $in line] >= 0} {
        lassign [split $line "\t"] row_mode endpoint hold setup start
        if {$setup ne "pending"} {
            error "eco_endpoints: $endpoint already has a setup slack in $::env(ECO_ENDPOINTS)"
        }
        set pins [get_pins $endpoint]
        if {[llength $pins] != 1} {
            error "eco_endpoints: $endpoint is not one pin"
        }
        lappend rows [format "%s\t%s\t%.3f\t%.3f\t%s" $row_mode $endpoint $hold [setup_slack $pins] $start]
    }
    close $in
    set out [open $::env(ECO_ENDPOINTS) w]
    puts $out $header
    foreach row $rows {
        puts $out $row
    }
    close $out
    puts "eco_endpoints: $mode, setup at the slow corner added to [llength $rows] endpoints"
} else {
    list_endpoints $mode $margin $pass
}
