# ----------------------------------------------------------------------
# eco.tcl
# Timing repair of the routed chip on its extracted wires
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1

# ================================================================ modes and corners
# Every mode of sign-off at both corners, a scene for each pair. The
# flow's other stages time the functional mode alone, so scan shift paths
# are first repaired here.
set modes $::env(FLOW_MODES)
foreach lib [concat $kit(slow_libs) $kit(fast_libs)] { read_liberty $lib }
read_db $stage(in)
dict for {mode sdc} $modes {
    read_sdc -mode $mode $sdc
}
set scenes {}
dict for {mode sdc} $modes {
    define_scene ${mode}_slow -mode $mode -liberty $kit(slow_libs)
    define_scene ${mode}_fast -mode $mode -liberty $kit(fast_libs)
    lappend scenes ${mode}_slow ${mode}_fast
    set_mode $mode
    set_propagated_clock [all_clocks]
}
source $kit(rc)

# Extracted wires of the route stage
read_spef $::env(FLOW_SPEF)

set block [ord::get_db_block]

set_routing_layers -signal $routing(signal_bottom)-$routing(signal_top) \
                   -clock  $routing(clock_bottom)-$routing(clock_top)
foreach {layer adjustment} $routing(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Reports of a repair before, which a run without one would leave
foreach name {congestion.rpt overflow_eco.txt drc.rpt antenna.txt} {
    file delete [file join $stage(reports) $name]
}

# ================================================================ misses
# Slacks and worst hold ends by scene
proc report_scenes {name} {
    set report [open [file join $::stage(reports) scenes_$name.txt] w]
    puts $report [format "%-12s %10s %10s %10s" scene setup tns hold]
    foreach scene $::scenes {
        puts $report [format "%-12s %10.3f %10.3f %10.3f" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    close $report
    foreach scene $::scenes {
        if {[string match *_fast $scene]} {
            report_to hold_${name}_$scene.txt \
                [list report_checks -path_delay min -scenes $scene -group_path_count 20 -format end -digits 3]
        }
    }
}

# Pins over a slew, load or fan-out limit on nets that repair may change.
# The nets of the ports carry the board's load and stay as they are.
proc limit_misses {} {
    set path [file join $::stage(reports) limits_check.txt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $path
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set misses {}
    foreach line $lines {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
        set object [get_ports -quiet $name]
        if {[llength $object] == 0} { set object [get_pins -quiet $name] }
        if {[llength $object] == 0} { error "limit report names $name, which is neither port nor pin" }
        set net [get_nets -quiet -of_objects $object]
        if {[llength $net] && [[sta::sta_to_db_net $net] isDoNotTouch]} continue
        lappend misses $name
    }
    lsort -unique $misses
}

# Ends that miss hold
proc hold_misses {} {
    set path [file join $::stage(reports) hold_check.txt]
    report_checks -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end > $path
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set misses {}
    foreach line $lines {
        if {[regexp {^(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} { lappend misses $name }
    }
    lsort -unique $misses
}

report_scenes before

set setup_miss [expr {[worst_slack -max] < 0}]
set hold_miss  [expr {[worst_slack -min] < $repair(hold_margin)}]
set limits     [limit_misses]
puts [format "ECO: setup %.3f ns, hold %.3f ns, %d limit misses" [worst_slack -max] [worst_slack -min] [llength $limits]]

# ================================================================ repair
# Only what misses is repaired, so a chip that meets every target passes
# through unchanged but for its fill cells.
if {$setup_miss || $hold_miss || [llength $limits]} {
    remove_fillers

    # Cells and nets before repair
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        dict set nets [$net getName] [lsort $pins]
    }

    global_route -start_incremental
    if {[llength $limits]} { repair_design }
    if {$setup_miss} { repair_timing -setup -skip_pin_swap }
    if {$hold_miss} { repair_timing -hold -hold_margin $repair(hold_margin) }

    # Delay cells before the ends that hold repair left, one a round at
    # each, where setup has room for it
    set added 0
    for {set round 0} {$round < $eco(delay_rounds)} {incr round} {
        set pins {}
        foreach name [hold_misses] {
            set pin [get_pins -quiet $name]
            if {[llength $pin] && [get_property $pin slack_max] >= $eco(delay_room)} { lappend pins $pin }
        }
        if {![llength $pins]} break
        foreach pin $pins {
            insert_buffer -buffer_cell $eco(delay_cell) -load_pins $pin -buffer_name eco_hold -net_name eco_hold
            incr added
        }
    }
    puts "ECO: $added delay cells before ends that hold repair left"

    # Cells that the repair left alone are locked while the new and resized
    # ones are legalized
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement

    # Nets to route again
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { lappend touched [$iterm getNet] }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        set name [$net getName]
        if {![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} { lappend touched $net }
    }
    set touched [lsort -unique $touched]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "ECO: [llength $touched] nets routed again"

    # ============================================================ routing
    global_route -end_incremental -congestion_report_file [file join $stage(reports) congestion.rpt]
    check_overflow eco

    repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
    check_placement

    detailed_route \
        -output_drc           [file join $stage(reports) drc.rpt] \
        -bottom_routing_layer $routing(signal_bottom) \
        -top_routing_layer    $routing(signal_top) \
        -droute_end_iter      $route(end_iteration) \
        -verbose 1
    report_to antenna.txt {check_antennas}
}

# ================================================================ fill and save
filler_placement $finish(fillers)
global_connect
check_placement

# Saved before extraction, which drops the router's patches
save_stage

# ================================================================ reports
set spef [file join $stage(reports) eco.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(rcx)
write_spef $spef
read_spef $spef

report_scenes after
report_to limits.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_to cells.txt  {report_cell_usage -verbose}

# Timing on the new wires
foreach scene $scenes {
    if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} {
        error "ECO: $scene misses timing after repair, see scenes_after.txt"
    }
}
if {[llength [limit_misses]]} { error "ECO: limit misses remain, see limits_check.txt" }
