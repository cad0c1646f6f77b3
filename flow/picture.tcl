# ============================================================================
# picture.tcl: layout and congestion pictures of the routed block
# ============================================================================

read_lef $::env(PICTURE_LEF)
read_def $::env(PICTURE_DEF)

# ---------------------------------------------------------------- layout
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V8" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_OUT)/layout.png

# ---------------------------------------------------------------- placement
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_OUT)/placement.png
