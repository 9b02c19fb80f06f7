source [file join [file dirname [info script]] .. flow chiloe_fmx setup.tcl]

read_lefs
read_def $::env(LAYOUT_DEF)

# supply wiring hides the cells beneath it
set width 800
if {[info exists ::env(LAYOUT_PICTURE_WIDTH)]} {
    set width $::env(LAYOUT_PICTURE_WIDTH)
}
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} \
    $::env(LAYOUT_PICTURE)
