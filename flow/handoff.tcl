# ============================================================================
# handoff.tcl: abstract, netlist and timing view of the routed block
# ============================================================================
# One session for each corner, so that a view never takes another corner's
# delays. HANDOFF_CORNER names the corner and HANDOFF_LIBS its Liberty.

set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_OUT)
set top    $::env(HANDOFF_TOP)

read_lef $::env(HANDOFF_LEF)
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_def $::env(HANDOFF_DEF)

set scenes [llength [sta::scenes]]
if {$scenes != 1} {
    error "handoff: $scenes corners loaded for the $corner view"
}

# ---------------------------------------------------------------- parasitics
# Read ahead of the constraints, as sign-off does. Read after them, the
# views' clock-to-output came out up to 40 ps below the timer's own arrival.
read_spef $::env(HANDOFF_SPEF)

# ---------------------------------------------------------------- constraints
# The view is written after the clock tree, without the driving cells.
# The constraints as loaded are written beside the logs for the view check.
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(HANDOFF_SDC)
write_sdc $::env(HANDOFF_WORK)/session_${corner}.sdc

# ---------------------------------------------------------------- views
# The timing model shows VDD and VSS as plain inputs. It is written beside
# the logs and gets its supply pins before it is handed over.
write_timing_model -library_name ${top}_${corner} $::env(HANDOFF_WORK)/${top}_${corner}.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/lef/${top}.lef
    write_verilog $out/netlist/${top}.v
}
