# ============================================================================
# layer_rc.tcl: per-layer R and C fitted to extraction of piautos_cce
# ============================================================================
# Written by the RC correlation from 20696 nets of 6_final.def.
# Resistance in kohm and capacitance in fF, per um for layers.

# ---------------------------------------------------------------- routing layers
set_layer_rc -layer M2 -resistance 2.96985e-02 -capacitance 1.42451e-01
set_layer_rc -layer M3 -resistance 3.12735e-02 -capacitance 1.50726e-01
set_layer_rc -layer M4 -resistance 1.80176e-02 -capacitance 1.56271e-01
set_layer_rc -layer M5 -resistance 1.89907e-02 -capacitance 1.40432e-01
set_layer_rc -layer M6 -resistance 1.18739e-02 -capacitance 1.49716e-01
set_layer_rc -layer M7 -resistance 1.25140e-02 -capacitance 2.12743e-01

# ---------------------------------------------------------------- vias
set_layer_rc -via V1   -resistance 9.68545e-04
set_layer_rc -via V2   -resistance 1.06145e-03
set_layer_rc -via V3   -resistance 9.78523e-04
set_layer_rc -via V4   -resistance 9.26212e-04
set_layer_rc -via V5   -resistance 9.19471e-04
set_layer_rc -via V6   -resistance 7.36681e-04

# ---------------------------------------------------------------- estimates
# Signal wires take the mean of M2 to M7 weighted by routed length.
# Clock wires are estimated on M5, where the tree's trunks run.
set_wire_rc -signal -resistance 2.19155e-02 -capacitance 1.54149e-01
set_wire_rc -clock  -layer M5
