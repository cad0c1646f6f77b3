# ============================================================================
# path_nets.tcl: nets on the paths of the worst setup endpoints
# ============================================================================
# Writes ENDPOINT_DIR/worst_paths_CORNER.tsv, one line per endpoint and net,
# for the nets of the launch clock and data of the ::path_count endpoints
# with least setup slack at each corner.

foreach corner $::env(CORNERS) {
    set out [open [file join $::endpoint_dir worst_paths_$corner.tsv] w]
    puts $out "endpoint\tnet\tkind"
    set paths [find_timing_paths -corner $corner -path_delay max -sort_by_slack \
                   -group_path_count $::path_count -endpoint_path_count 1]
    set paths [lrange [lsort -real -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0 [expr {$::path_count - 1}]]
    foreach path $paths {
        set endpoint [get_full_name [get_property $path endpoint]]
        set seen {}

        # Launch clock, from the register's clock pin back to the port
        set pin [get_property $path startpoint]
        while {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} { break }
            set name [get_full_name $net]
            if {[lsearch -exact $seen $name] < 0} {
                lappend seen $name
                puts $out "$endpoint\t$name\tclock"
            }
            set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
            if {[llength $driver] != 1} { break }
            set instance [get_full_name [get_cells -of_objects $driver]]
            set pin ""
            foreach input {CLK clk A} {
                if {$pin eq ""} { set pin [get_pins -quiet $instance/$input] }
            }
            if {$pin eq ""} { error "path_nets: no clock input on $instance" }
        }

        # Data
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} { continue }
            set name [get_full_name $net]
            if {[lsearch -exact $seen $name] < 0} {
                lappend seen $name
                puts $out "$endpoint\t$name\tdata"
            }
        }
    }
    close $out
}
