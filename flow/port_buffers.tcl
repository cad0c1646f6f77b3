# ============================================================================
# port_buffers.tcl: an input buffer at every switching input port
# ============================================================================
# Port buffering after global placement left frag_valid driving a gate
# directly in one run, which sign-off's port buffer rule fails. After the
# placement repair, every input port that still drives anything but one
# buffer gets a buffer of its own. Clock inputs are the tree's, and scan_en
# gets its buffer tree at the clock tree stage.

set skip_ports {clk apb_clk scan_en}
set buffer_cell BUFx2_ASAP7_75t_L
set repaired 0

foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [lsearch -exact $skip_ports [$bterm getName]] >= 0} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
        continue
    }
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [$master getName]]} {
        continue
    }
    insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
        -buffer_name port_input_buffer -net_name port_input_net
    incr repaired
}

puts "port_buffers: $repaired input ports buffered after placement repair"
