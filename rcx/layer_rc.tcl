# ============================================================================
# layer_rc.tcl: per-layer R and C fitted to extraction of piautos_cce
# ============================================================================
# Written by the RC correlation from 20193 nets of 6_final.def.
# Resistance in kohm and capacitance in fF, per um for layers.

# ---------------------------------------------------------------- routing layers
set_layer_rc -layer M2 -resistance 2.97275e-02 -capacitance 1.43878e-01
set_layer_rc -layer M3 -resistance 3.12806e-02 -capacitance 1.49245e-01
set_layer_rc -layer M4 -resistance 1.80314e-02 -capacitance 1.59788e-01
set_layer_rc -layer M5 -resistance 1.89914e-02 -capacitance 1.51522e-01
set_layer_rc -layer M6 -resistance 1.18728e-02 -capacitance 1.53870e-01
set_layer_rc -layer M7 -resistance 1.25143e-02 -capacitance 2.01029e-01

# ---------------------------------------------------------------- vias
# Fitted resistance of one via, scaled by the routed over the estimated
# count of the layer's vias, since the estimate builds its own.
set_layer_rc -via V1   -resistance 1.83955e-02
set_layer_rc -via V2   -resistance 1.85242e-02
set_layer_rc -via V3   -resistance 1.83626e-02
set_layer_rc -via V4   -resistance 1.13748e-02
set_layer_rc -via V5   -resistance 1.17063e-02
set_layer_rc -via V6   -resistance 1.01448e-02

# ---------------------------------------------------------------- estimates
# Signal wires take the mean of M2 to M7 weighted by routed length, and
# clock wires the fit over the clock nets' routed length.
set_wire_rc -signal -resistance 2.18896e-02 -capacitance 1.56376e-01
set_wire_rc -clock  -resistance 1.96570e-02 -capacitance 1.35102e-01

# ---------------------------------------------------------------- crowding
# Factors on each layer's capacitance for a lone and a crowded wire in
# the router's global-route estimate, fitted to extraction. The router's
# hook in ESTIMATE_HOOK applies them.
array set ::estimate_crowding {
    M2 {0.3819 2.3009}
    M3 {0.5554 1.7504}
    M4 {0.6498 1.3318}
    M5 {0.6649 1.6370}
    M6 {0.6703 1.4384}
    M7 {0.5408 1.2629}
}
if {![info exists ::env(ESTIMATE_HOOK)]} {
    error "layer_rc: ESTIMATE_HOOK names no hook, so the crowding factors would be lost"
}
source $::env(ESTIMATE_HOOK)
