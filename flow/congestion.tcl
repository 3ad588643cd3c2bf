# ----------------------------------------------------------------------
# congestion.tcl
# Picture of global-route congestion from a DEF
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

foreach lef $kit(lefs) { read_lef $lef }
read_def $::env(FLOW_IN)

# ================================================================ global route
# The flow's layers and adjustments. The route is only drawn, so it may
# end with overflow.
set_routing_layers -signal $routing(signal_bottom)-$routing(signal_top) \
                   -clock  $routing(clock_bottom)-$routing(clock_top)
foreach {layer adjustment} $routing(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

# ================================================================ picture
# IMAGE_WIDTH gives a smaller picture for the run records
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1100}]
gui::set_heatmap Routing ShowLegend 1
save_image -width $width \
    -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(FLOW_OUT)
