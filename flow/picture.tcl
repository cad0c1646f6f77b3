# ============================================================================
# picture.tcl: layout pictures of the routed block
# ============================================================================

read_lef $::env(PICTURE_LEF)
read_def $::env(PICTURE_DEF)

# The M8 and M9 straps cover the block, so supply nets are left out.
set options {
    -display_option {Nets/Power false}
    -display_option {Nets/Ground false}
    -display_option {Misc/Instances/Names false}
}

# ---------------------------------------------------------------- README picture
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_OUT)/layout.png

# ---------------------------------------------------------------- large picture
set large $::env(PICTURE_OUT)/layout_large.png
save_image -width $::env(PICTURE_WIDTH) {*}$options $large

# save_image draws no labels in batch, so the generator and commit go into
# PNG text chunks, right after the header chunk (33 bytes in).
set notes [list Software flow/picture.tcl Source "[file tail $::env(PICTURE_DEF)] of commit $::env(PICTURE_COMMIT)"]
set chunks ""
foreach {key value} $notes {
    set text $key\0$value
    append chunks [binary format I [string length $text]]tEXt$text[binary format I [zlib crc32 tEXt$text]]
}
set file [open $large rb]
set image [read $file]
close $file
set file [open $large wb]
puts -nonewline $file [string range $image 0 32]$chunks[string range $image 33 end]
close $file
