# ----------------------------------------------------------------------
# load.tcl
# Views, databases and reports shared by the stages
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set stage(in)      $::env(FLOW_IN)
set stage(out)     $::env(FLOW_OUT)
set stage(sdc)     $::env(FLOW_SDC)
set stage(reports) $::env(FLOW_REPORTS)
set stage(threads) $::env(FLOW_THREADS)
file mkdir $stage(reports)
set_thread_count $stage(threads)

# Liberty of the slow corner, for timing-driven steps and reports
proc read_slow_views {} {
    foreach lib $::kit(slow_libs) { read_liberty $lib }
}

# Liberty of the slow and the fast corner, for the repairs behind the
# clock tree, which must hold hold at both
proc read_corner_views {} {
    define_corners slow fast
    foreach lib $::kit(slow_libs) { read_liberty -corner slow $lib }
    foreach lib $::kit(fast_libs) { read_liberty -corner fast $lib }
}

# The previous stage's database, with its views and constraints. Stages
# behind the clock tree set ::clock_tree_built first, so that the port
# budgets of the SDC follow the tree and the clocks are propagated.
proc load_stage {{corners slow}} {
    if {$corners eq "slow"} { read_slow_views } else { read_corner_views }
    read_db $::stage(in)
    read_sdc $::stage(sdc)
    source $::kit(rc)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Database for the next stage, and DEF for the open tools and sign-off
proc save_stage {} {
    file mkdir [file dirname $::stage(out)]
    write_db $::stage(out)
    write_def [file rootname $::stage(out)].def
}

# Hold repair with a wider hold uncertainty at the SRAM clock pins, taken
# off again afterwards so that reports use the SDC's own
proc repair_hold {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin is_register_clock]} { lappend pins $pin }
        }
    }
    set_clock_uncertainty -hold $::repair(sram_hold_uncertainty) $pins
    repair_timing -hold -hold_margin $::repair(hold_margin)
    unset_clock_uncertainty -hold $pins
}

# Global route overflow, from the gcell grid that the router fills. Each
# gcell of the signal layers must stay within its capacity, and a route
# that left no grid fails as well. Overflowing gcells go to a report.
proc check_overflow {name} {
    set grid [[ord::get_db_block] getGCellGrid]
    if {$grid eq "NULL"} { error "$name: global route left no gcell grid" }
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set tech [ord::get_db_tech]
    set bottom [[$tech findLayer $::routing(signal_bottom)] getRoutingLevel]
    set top    [[$tech findLayer $::routing(signal_top)] getRoutingLevel]
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]

    set report [open [file join $::stage(reports) overflow_$name.txt] w]
    puts $report [format "%-8s %10s %10s %10s %10s" layer x y capacity usage]
    set capacity 0
    set overflow 0
    set gcells 0
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level < $bottom || $level > $top} continue
        for {set i 0} {$i < [llength $xs]} {incr i} {
            for {set j 0} {$j < [llength $ys]} {incr j} {
                set free [$grid getCapacity $layer $i $j]
                set used [$grid getUsage $layer $i $j]
                set capacity [expr {$capacity + $free}]
                if {$used <= $free} continue
                set overflow [expr {$overflow + $used - $free}]
                incr gcells
                puts $report [format "%-8s %10.1f %10.1f %10.0f %10.0f" [$layer getName] \
                    [expr {[lindex $xs $i] / double($dbu)}] [expr {[lindex $ys $j] / double($dbu)}] $free $used]
            }
        }
    }
    puts $report "overflow: [format %.0f $overflow] tracks on $gcells gcells"
    close $report
    if {$capacity <= 0} { error "$name: the gcell grid holds no routing capacity" }
    if {$overflow > 0} { error "$name: global route overflow of [format %.0f $overflow] tracks on $gcells gcells" }
}

# Report into the stage's folder
proc report_to {name command} {
    set path [file join $::stage(reports) $name]
    uplevel 1 [concat $command [list > $path]]
}
