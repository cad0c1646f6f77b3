# ============================================================================
# grt_pre.tcl: routing layers and capacity before global route
# ============================================================================
# Set here and not at the floorplan, because the placer reads the same
# adjustments and would spread cells for them.

# Clock trunks are planned on M6 and M7, where detailed routing lays them
# anyway. Planned on M4 and M5, they were estimated with the resistance of
# those layers, about 50% above that of the wire they end up as.
set_routing_layers -signal M2-M7 -clock M6-M7

# ---------------------------------------------------------------- capacity
# M2 and M3 lose most to cell pins and the rails' vias, and the macro
# buses cross the macros on M5 to M7.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.20
set_global_routing_layer_adjustment M7 0.20
