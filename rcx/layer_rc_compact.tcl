# ============================================================================
# layer_rc_compact.tcl: per-layer R and C fitted to extraction of piautos_cce_compact
# ============================================================================
# Written by the RC correlation from 20481 nets of 6_final.def.
# Resistance in kohm and capacitance in fF, per um for layers.

# ---------------------------------------------------------------- routing layers
set_layer_rc -layer M2 -resistance 2.97308e-02 -capacitance 1.45932e-01
set_layer_rc -layer M3 -resistance 3.12849e-02 -capacitance 1.52883e-01
set_layer_rc -layer M4 -resistance 1.80307e-02 -capacitance 1.60731e-01
set_layer_rc -layer M5 -resistance 1.89916e-02 -capacitance 1.50328e-01
set_layer_rc -layer M6 -resistance 1.18812e-02 -capacitance 1.55036e-01
set_layer_rc -layer M7 -resistance 1.25112e-02 -capacitance 1.88553e-01

# ---------------------------------------------------------------- vias
# Fitted resistance of one via, scaled by the routed over the estimated
# count of the layer's vias, since the estimate builds its own.
set_layer_rc -via V1   -resistance 1.85523e-02
set_layer_rc -via V2   -resistance 1.81578e-02
set_layer_rc -via V3   -resistance 1.74535e-02
set_layer_rc -via V4   -resistance 1.13291e-02
set_layer_rc -via V5   -resistance 1.17907e-02
set_layer_rc -via V6   -resistance 9.37506e-03

# ---------------------------------------------------------------- estimates
# Signal wires take the mean of M2 to M7 weighted by routed length, and
# clock wires the fit over the clock nets' routed length.
set_wire_rc -signal -resistance 2.16648e-02 -capacitance 1.57010e-01
set_wire_rc -clock  -resistance 2.07240e-02 -capacitance 1.37458e-01

# ---------------------------------------------------------------- crowding
# Factors on each layer's capacitance for a lone and a crowded wire in
# the router's global-route estimate, fitted to extraction. The router's
# hook in ESTIMATE_HOOK applies them.
array set ::estimate_crowding {
    M2 {0.4038 2.2433}
    M3 {0.5797 1.8466}
    M4 {0.6668 1.3806}
    M5 {0.6790 1.5571}
    M6 {0.6941 1.4310}
    M7 {0.5127 1.2346}
}
if {![info exists ::env(ESTIMATE_HOOK)]} {
    error "layer_rc: ESTIMATE_HOOK names no hook, so the crowding factors would be lost"
}
source $::env(ESTIMATE_HOOK)
