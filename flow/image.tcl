# ----------------------------------------------------------------------
# image.tcl
# Picture of a placed layout from its DEF
# ----------------------------------------------------------------------

foreach lef $::env(KIT_LEFS) { read_lef $lef }
read_def $::env(FLOW_IN)

# Whole die, cells and macros over a faint grid
save_image -width 1100 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(FLOW_OUT)
