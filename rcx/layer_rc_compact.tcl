# ============================================================================
# layer_rc.tcl: per-layer R and C fitted to extraction of piautos_cce
# ============================================================================
# Written by the RC correlation from 21717 nets of 6_final.def.
# Resistance in kohm and capacitance in fF, per um for layers.

# ---------------------------------------------------------------- routing layers
set_layer_rc -layer M2 -resistance 2.97264e-02 -capacitance 1.42763e-01
set_layer_rc -layer M3 -resistance 3.12832e-02 -capacitance 1.47849e-01
set_layer_rc -layer M4 -resistance 1.80296e-02 -capacitance 1.57854e-01
set_layer_rc -layer M5 -resistance 1.89931e-02 -capacitance 1.51375e-01
set_layer_rc -layer M6 -resistance 1.18766e-02 -capacitance 1.53636e-01
set_layer_rc -layer M7 -resistance 1.25118e-02 -capacitance 1.98515e-01

# ---------------------------------------------------------------- vias
# Fitted resistance of one via, scaled by the routed over the estimated
# count of the layer's vias, since the estimate builds its own.
set_layer_rc -via V1   -resistance 1.85148e-02
set_layer_rc -via V2   -resistance 1.80953e-02
set_layer_rc -via V3   -resistance 1.75891e-02
set_layer_rc -via V4   -resistance 1.12623e-02
set_layer_rc -via V5   -resistance 1.07773e-02
set_layer_rc -via V6   -resistance 9.37197e-03

# ---------------------------------------------------------------- estimates
# Signal wires take the mean of M2 to M7 weighted by routed length, and
# clock wires the fit over the clock nets' routed length.
set_wire_rc -signal -resistance 2.19951e-02 -capacitance 1.55028e-01
set_wire_rc -clock  -resistance 2.08439e-02 -capacitance 1.34149e-01

# ---------------------------------------------------------------- crowding
# Factors on each layer's capacitance for a lone and a crowded wire in
# the router's global-route estimate, fitted to extraction. The router's
# hook in ESTIMATE_HOOK applies them.
array set ::estimate_crowding {
    M2 {0.3829 2.2545}
    M3 {0.5730 1.8209}
    M4 {0.6539 1.3400}
    M5 {0.6947 1.5800}
    M6 {0.6559 1.4861}
    M7 {0.5449 1.2757}
}
if {![info exists ::env(ESTIMATE_HOOK)]} {
    error "layer_rc: ESTIMATE_HOOK names no hook, so the crowding factors would be lost"
}
source $::env(ESTIMATE_HOOK)
