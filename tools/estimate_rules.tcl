# ============================================================================
# estimate_rules.tcl: global-route estimates from the kit's extraction rules
# ============================================================================
# The router's forecast model takes the rules read after the layer table,
# so its estimates see spacing and the clock's non-default rules as the
# extraction does. The fitted table stays in force for placement and CTS.

set_extraction_rules_file $::env(RCX_RULES)
