# ============================================================================
# endpoint_dump.tcl: setup arrival and slack of every endpoint by corner
# ============================================================================
# Writes ENDPOINT_DIR/NAME_CORNER.tsv for the RC correlation, where NAME is
# ::endpoint_set.

foreach corner $::env(CORNERS) {
    set file [file join $::endpoint_dir ${::endpoint_set}_$corner.tsv]
    set out [open $file w]
    puts $out "endpoint\tarrival\trequired\tslack"
    foreach path [find_timing_paths -corner $corner -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        puts $out [format "%s\t%.3f\t%.3f\t%.3f" [get_full_name [get_property $path endpoint]] \
            [get_property $path arrival] [get_property $path required] [get_property $path slack]]
    }
    close $out
}
