# ----------------------------------------------------------------------
# cts.tcl
# Clock trees, timing repair and legal placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage {slow fast}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $routing(signal_bottom)-$routing(signal_top) \
                   -clock  $routing(clock_bottom)-$routing(clock_top)
foreach {layer adjustment} $routing(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ================================================================ root clock gates
# The root gates of core_clk go to the rows nearest the pad that drives
# it, each with its enable flop beside it. They then take the clock near
# the root of the tree, well ahead of the leaves.
set pad ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} { set pad [$iterm getInst] }
}
if {$pad eq ""} { error "port core_clk reaches no pad" }
set root_net [[$pad findITerm p2c] getNet]
set entry [[$pad findITerm p2c] getBBox]
set entry_x [expr {([$entry xMin] + [$entry xMax]) / 2}]
set entry_y [expr {([$entry yMin] + [$entry yMax]) / 2}]

set pairs {}
set widest 0
foreach iterm [$root_net getITerms] {
    set gate [$iterm getInst]
    if {![string match $cts(root_gates) [[$gate getMaster] getName]]} continue
    set flop ""
    foreach enable [[[$gate findITerm GATE] getNet] getITerms] {
        if {[$enable isOutputSignal] && [[[$enable getInst] getMaster] isSequential]} { set flop [$enable getInst] }
    }
    if {$flop eq ""} { error "root gate [$gate getName] has no enable flop on its GATE pin" }
    lappend pairs [list $gate $flop]
    set widest [expr {max($widest, [[$gate getMaster] getWidth] + [[$flop getMaster] getWidth])}]
}
if {![llength $pairs]} { error "no root clock gate on [$root_net getName]" }

# Rows wide enough for a pair, by rectilinear distance from the pad pin
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < $widest} continue
    set x [expr {min(max($entry_x, [$box xMin]), [$box xMax])}]
    set distance [expr {abs($x - $entry_x) + abs([$box yMin] - $entry_y)}]
    lappend rows [list $distance $row]
}
set rows [lsort -integer -index 0 $rows]

set site_width [[[lindex $rows 0 1] getSite] getWidth]
set report [open [file join $stage(reports) root_gates.txt] w]
puts $report [format "%-64s %-28s %10s %10s" gate "enable flop" x y]
foreach pair $pairs row [lrange $rows 0 [llength $pairs]-1] {
    lassign $pair gate flop
    set row  [lindex $row 1]
    set box  [$row getBBox]
    set need [expr {[[$gate getMaster] getWidth] + [[$flop getMaster] getWidth]}]
    set x [expr {min(max($entry_x, [$box xMin]), [$box xMax] - $need)}]
    set x [expr {[$box xMin] + ($x - [$box xMin]) / $site_width * $site_width}]
    set y [$box yMin]

    # Gates are kept in place from here on, flops stay free to legalize
    $gate setOrient [$row getOrient]
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    $flop setOrient [$row getOrient]
    $flop setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
    $flop setPlacementStatus PLACED
    puts $report [format "%-64s %-28s %10.2f %10.2f" [$gate getName] [[$flop getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report

detailed_placement

# ================================================================ clock trees
# One tree for each functional clock. Options that only the router's own
# tree builder takes, such as its bound on skew, come from the make include.
set tree_options [expr {[info exists ::env(FLOW_TREE_OPTIONS)] ? $::env(FLOW_TREE_OPTIONS) : ""}]

estimate_parasitics -placement
clock_tree_synthesis \
    -sink_clustering_size         $cts(cluster_size) \
    -sink_clustering_max_diameter $cts(cluster_diameter) \
    {*}$tree_options

detailed_placement

# Port budgets follow the tree from here on
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $stage(sdc)
set_propagated_clock [all_clocks]

report_to tree_slack.txt {report_worst_slack -max -digits 3}

# ================================================================ timing repair
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
repair_hold

detailed_placement
check_placement

# ================================================================ reports
estimate_parasitics -placement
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

save_stage
