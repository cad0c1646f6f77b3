# ============================================================================
# layer_rc.tcl: per-layer R and C fitted to extraction of piautos_cce
# ============================================================================
# Written by the RC correlation from 20252 nets of 6_final.def.
# Resistance in kohm and capacitance in fF, per um for layers.

# ---------------------------------------------------------------- routing layers
set_layer_rc -layer M2 -resistance 2.97040e-02 -capacitance 1.43908e-01
set_layer_rc -layer M3 -resistance 3.12811e-02 -capacitance 1.51081e-01
set_layer_rc -layer M4 -resistance 1.80193e-02 -capacitance 1.57587e-01
set_layer_rc -layer M5 -resistance 1.89875e-02 -capacitance 1.49074e-01
set_layer_rc -layer M6 -resistance 1.18719e-02 -capacitance 1.50316e-01
set_layer_rc -layer M7 -resistance 1.25133e-02 -capacitance 2.06605e-01

# ---------------------------------------------------------------- vias
set_layer_rc -via V1   -resistance 9.64808e-04
set_layer_rc -via V2   -resistance 1.05959e-03
set_layer_rc -via V3   -resistance 9.83605e-04
set_layer_rc -via V4   -resistance 9.32817e-04
set_layer_rc -via V5   -resistance 9.06220e-04
set_layer_rc -via V6   -resistance 7.61269e-04

# ---------------------------------------------------------------- estimates
# Signal wires take the mean of M2 to M7 weighted by routed length.
# Clock wires are estimated on M5, where the tree's trunks run.
set_wire_rc -signal -resistance 2.20478e-02 -capacitance 1.55613e-01
set_wire_rc -clock  -layer M5
