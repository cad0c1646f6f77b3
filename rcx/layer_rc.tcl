# ============================================================================
# layer_rc.tcl: per-layer R and C fitted to extraction of piautos_cce
# ============================================================================
# Written by the RC correlation from 19961 nets of 6_final.def.
# Resistance in kohm and capacitance in fF, per um for layers.

# ---------------------------------------------------------------- routing layers
set_layer_rc -layer M2 -resistance 2.97275e-02 -capacitance 1.42658e-01
set_layer_rc -layer M3 -resistance 3.12862e-02 -capacitance 1.46810e-01
set_layer_rc -layer M4 -resistance 1.80309e-02 -capacitance 1.59570e-01
set_layer_rc -layer M5 -resistance 1.89932e-02 -capacitance 1.51099e-01
set_layer_rc -layer M6 -resistance 1.18776e-02 -capacitance 1.52878e-01
set_layer_rc -layer M7 -resistance 1.25099e-02 -capacitance 2.12193e-01

# ---------------------------------------------------------------- vias
set_layer_rc -via V1   -resistance 1.75785e-02
set_layer_rc -via V2   -resistance 1.77198e-02
set_layer_rc -via V3   -resistance 1.76289e-02
set_layer_rc -via V4   -resistance 1.22749e-02
set_layer_rc -via V5   -resistance 1.22376e-02
set_layer_rc -via V6   -resistance 8.61128e-03

# ---------------------------------------------------------------- estimates
# Signal wires take the mean of M2 to M7 weighted by routed length.
# Clock wires take M5 where an estimate reads set_wire_rc -clock. The
# router prices clock trunks by their routing layers instead.
set_wire_rc -signal -resistance 2.18768e-02 -capacitance 1.56362e-01
set_wire_rc -clock  -layer M5
