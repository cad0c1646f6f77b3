# ============================================================================
# place_skip_io_post.tcl: spare cells and scan chains after first placement
# ============================================================================
# The spares come first, so that the stitch takes their flops into the
# chains as it takes every other scan flop.

source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
