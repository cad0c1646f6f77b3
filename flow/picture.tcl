# ============================================================================
# picture.tcl: layout picture of the routed block
# ============================================================================

read_lef $::env(PICTURE_LEF)
read_def $::env(PICTURE_DEF)

# The M8 and M9 straps cover the block, so supply nets are left out.
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE_OUT)/layout.png
