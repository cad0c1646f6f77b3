# ============================================================================
# estimate.tcl: wire crowding factors of the router's estimates
# ============================================================================
# The router's global-route estimate scales a layer's capacitance by one
# factor for a lone wire and another for a crowded one, 0.68 and 1.64 unless
# set_layer_rc -crowding gives them. The layer table holds this block's mean
# capacitance of each layer, so it also carries fitted factors in
# ::estimate_crowding, and this hook hands them to the router.

proc set_estimate_crowding {layer lone crowded} {
    set_layer_rc -layer $layer -crowding [list $lone $crowded]
}

if {![array exists ::estimate_crowding]} {
    error "estimate: the layer table sets no estimate_crowding"
}
foreach {layer factors} [array get ::estimate_crowding] {
    set_estimate_crowding $layer {*}$factors
}
