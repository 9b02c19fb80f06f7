source [file join [file dirname [info script]] .. flow chiloe_fmx setup.tcl]

read_lefs
read_def $::env(LAYOUT_DEF)

# supply wiring hides the cells beneath it
save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} \
    $::env(LAYOUT_PICTURE)
