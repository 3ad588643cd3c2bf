# ----------------------------------------------------------------------
# image.tcl
# Picture of a placed or routed layout from its DEF
# ----------------------------------------------------------------------

foreach lef $::env(KIT_LEFS) { read_lef $lef }
read_def $::env(FLOW_IN)

# A routed DEF shows its clock and signal wires, a placed one only cells
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}

# Whole die, cells and macros over a faint grid. IMAGE_WIDTH gives the
# small picture of the README.
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1100}]
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list Nets/Signal $routed] \
    -display_option [list Nets/Clock $routed] \
    $::env(FLOW_OUT)
