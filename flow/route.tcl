# ----------------------------------------------------------------------
# route.tcl
# Global route, repair, antennas and detailed route
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_stage {slow fast}

set_routing_layers -signal $routing(signal_bottom)-$routing(signal_top) \
                   -clock  $routing(clock_bottom)-$routing(clock_top)
foreach {layer adjustment} $routing(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# A clean route writes no congestion report, so old ones go first
file delete [file join $stage(reports) congestion.rpt] [file join $stage(reports) congestion_repaired.rpt]

# ================================================================ global route
global_route -congestion_report_file [file join $stage(reports) congestion.rpt] -verbose
check_overflow global

estimate_parasitics -global_routing
report_to global_slack.txt {report_worst_slack -max -digits 3}
report_to global_hold.txt  {report_worst_slack -min -digits 3}
report_to global_tns.txt   {report_tns -digits 3}

# ================================================================ repair on global routes
# Only the nets of changed cells are routed again.
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_hold

detailed_placement
global_route -end_incremental -congestion_report_file [file join $stage(reports) congestion_repaired.rpt]
check_placement

estimate_parasitics -global_routing
report_to repaired_slack.txt {report_worst_slack -max -digits 3}
report_to repaired_hold.txt  {report_worst_slack -min -digits 3}

# ================================================================ antennas
repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
check_placement
report_to antenna_global.txt {check_antennas}

# ================================================================ detailed route
check_overflow repaired

detailed_route \
    -output_drc           [file join $stage(reports) drc.rpt] \
    -bottom_routing_layer $routing(signal_bottom) \
    -top_routing_layer    $routing(signal_top) \
    -droute_end_iter      $route(end_iteration) \
    -verbose 1

report_to antenna.txt {check_antennas}

# Saved before extraction, which drops the router's patches
save_stage

# ================================================================ reports
# The extraction reaches the timer through a SPEF file
set spef [file join $stage(reports) route.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(rcx)
write_spef $spef
read_spef $spef
report_to timing.txt     {report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3}
report_to hold.txt       {report_checks -path_delay min -corner slow -group_path_count 10 -format full_clock_expanded -digits 3}
report_to hold_fast.txt  {report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 3}
report_to slack.txt      {report_worst_slack -max -digits 3}
report_to hold_slack.txt {report_worst_slack -min -digits 3}
report_to tns.txt        {report_tns -digits 3}
report_to skew.txt       {report_clock_skew -digits 3}
report_to area.txt       {report_design_area}
report_to cells.txt      {report_cell_usage -verbose}
report_to limits.txt     {report_check_types -max_slew -max_capacitance -max_fanout -violators}
