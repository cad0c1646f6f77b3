# ============================================================================
# compact.mk: layout settings of the compact derivative
# ============================================================================
# The released settings, with the derivative's own files and the values
# that its denser core needs after them. The floorplan comes from
# flow/floorplan_compact.toml.

include $(PROJECT_DIR)/flow/config.mk

# ---------------------------------------------------------------- own files
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/rcx/layer_rc_compact.tcl
export CCE_SPARE_TABLE       = $(PROJECT_DIR)/flow/spare_cells_compact.txt

# ---------------------------------------------------------------- placement
# Cells and macros fill 65% of the core at sizing, so the placer's target
# density must stand above the released 0.60.
export PLACE_DENSITY         = 0.74

# ---------------------------------------------------------------- repair margins
# Derived again from the derivative's own runs (Piautos-CCE Implementation
# Flow, section 14.3). They come out at the released values.
export SETUP_SLACK_MARGIN    = 30
export HOLD_SLACK_MARGIN     = 12
