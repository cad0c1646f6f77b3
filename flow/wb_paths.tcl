# ============================================================================
# wb_paths.tcl: writeback ready and output paths by select copy
# ============================================================================
# Each select copy of u_wb_out ends the path from wb_ready and starts the
# paths to the writeback outputs, so its clock only moves slack from one to
# the other. The time used by a path is the cycle left to the block (the
# period less the 65% port budget and the setup uncertainty) less its slack,
# and the two must sum to less than twice that.

set period     [get_property [get_clocks clk] period]
set wb_budget  [expr {$period * 65 / 100}]
set uncertain  30.0
set available  [expr {$period - $wb_budget - $uncertain}]
set wb_outputs [get_ports {wb_valid wb_data[*] wb_addr[*] wb_size[*]}]

set copies {}
foreach cell [get_cells u_wb_out.read_select*] {
    if {![regexp {read_select\[(\d+)\]} [get_full_name $cell] -> copy]} {
        error "wb_paths: [get_full_name $cell] names no select copy"
    }
    dict lappend copies $copy $cell
}
foreach cell [get_cells u_wb_out.select_valid*] {
    if {![regexp {select_valid\[(\d+)\]} [get_full_name $cell] -> copy]} {
        error "wb_paths: [get_full_name $cell] names no select copy"
    }
    dict lappend copies $copy $cell
}
if {[dict size $copies] == 0} { error "wb_paths: no select copy found" }

set out [open $::wb_paths_out w]
puts $out "corner\tcopy\tready_slack\tdata_slack\tready_used\tdata_used\tsum_used\tavailable"
foreach corner $::env(CORNERS) {
    foreach copy [lsort -integer [dict keys $copies]] {
        set cells [dict get $copies $copy]
        set ready [find_timing_paths -corner $corner -path_delay max -from [get_ports wb_ready] -to $cells]
        set data  [find_timing_paths -corner $corner -path_delay max -from $cells -to $wb_outputs]
        if {[llength $ready] == 0 || [llength $data] == 0} {
            error "wb_paths: copy $copy lacks a ready or an output path at $corner"
        }
        set ready_slack [get_property [lindex $ready 0] slack]
        set data_slack  [get_property [lindex $data 0] slack]
        set ready_used  [expr {$available - $ready_slack}]
        set data_used   [expr {$available - $data_slack}]
        puts $out [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $corner $copy $ready_slack $data_slack \
            $ready_used $data_used [expr {$ready_used + $data_used}] [expr {2 * $available}]]
    }
}
close $out
