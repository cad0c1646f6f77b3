# ============================================================================
# layer_rc.tcl: per-layer R and C fitted to extraction of piautos_cce
# ============================================================================
# Written by the RC correlation from 20244 nets of 6_final.def.
# Resistance in kohm and capacitance in fF, per um for layers.

# ---------------------------------------------------------------- routing layers
set_layer_rc -layer M2 -resistance 2.97287e-02 -capacitance 1.43529e-01
set_layer_rc -layer M3 -resistance 3.12854e-02 -capacitance 1.51500e-01
set_layer_rc -layer M4 -resistance 1.80323e-02 -capacitance 1.60423e-01
set_layer_rc -layer M5 -resistance 1.89939e-02 -capacitance 1.51876e-01
set_layer_rc -layer M6 -resistance 1.18765e-02 -capacitance 1.55526e-01
set_layer_rc -layer M7 -resistance 1.25123e-02 -capacitance 2.00836e-01

# ---------------------------------------------------------------- vias
# Calibrated on endpoint arrival at global route, not fitted: the
# router's estimate with the fitted values read late.
set_layer_rc -via V1   -resistance 1.00000e-03
set_layer_rc -via V2   -resistance 1.00000e-03
set_layer_rc -via V3   -resistance 1.00000e-03
set_layer_rc -via V4   -resistance 1.00000e-03
set_layer_rc -via V5   -resistance 1.00000e-03
set_layer_rc -via V6   -resistance 1.00000e-03

# ---------------------------------------------------------------- estimates
# Signal wires take the mean of M2 to M7 weighted by routed length.
# Clock wires take M5 where an estimate reads set_wire_rc -clock. The
# router prices clock trunks by their routing layers instead.
set_wire_rc -signal -resistance 2.19835e-02 -capacitance 1.57144e-01
set_wire_rc -clock  -layer M5
