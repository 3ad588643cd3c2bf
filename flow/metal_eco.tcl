# ----------------------------------------------------------------------
# metal_eco.tcl
# Metal-only change on the spare cells of the routed chip
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1

# ================================================================ modes and corners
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

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $routing(signal_bottom)-$routing(signal_top) \
                   -clock  $routing(clock_bottom)-$routing(clock_top)
foreach {layer adjustment} $routing(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
file delete [file join $stage(reports) congestion.rpt]

# ================================================================ start
# Cells with their places, and the pins of every net, before the change
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    lsort $pins
}
set nets [dict create]
foreach net [$block getNets] {
    dict set nets [$net getName] [net_pins $net]
}

# ================================================================ helpers for the change
# A cell of the released netlist, checked against the cell it must be
proc cell {name {master ""}} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "metal ECO: no cell $name in the start database" }
    if {$master ne "" && [[$inst getMaster] getName] ne $master} {
        error "metal ECO: $name is a [[$inst getMaster] getName], not a $master"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "metal ECO: [$inst getName]/$pin is not connected" }
    $iterm getNet
}

proc center {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Spare groups by name, with their cells and tie nets
set spare_groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_(.+)_\d+$} [$inst getName] -> group kind]} continue
    dict lappend spare_groups $group $inst
}
set used {}

# The free spare of one kind in the group nearest to a point
proc group_distance {group point} {
    lassign [center [dict get $::spare_groups $group]] x y
    lassign $point px py
    expr {abs($x - $px) + abs($y - $py)}
}
proc groups_by_distance {point} {
    set ranked {}
    foreach group [dict keys $::spare_groups] { lappend ranked [list $group [group_distance $group $point]] }
    lmap entry [lsort -real -index 1 $ranked] { lindex $entry 0 }
}
proc free_spare {group master {taken {}}} {
    foreach inst [dict get $::spare_groups $group] {
        if {[[$inst getMaster] getName] eq $master && $inst ni $::used && $inst ni $taken} { return $inst }
    }
    return ""
}
proc tie_net {group master} {
    foreach inst [dict get $::spare_groups $group] {
        if {[[$inst getMaster] getName] ne $master} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            [$iterm getNet] setDoNotTouch 0
            return [$iterm getNet]
        }
    }
    error "metal ECO: $group has no $master"
}
proc group_of {inst} {
    regexp {^(spare_\d+_\d+)_} [$inst getName] -> group
    return $group
}

# A spare taken into use loses its dont-touch, as do its tie nets
proc take {inst} {
    lappend ::used $inst
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { $net setDoNotTouch 0 }
    }
    return $inst
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal ECO: [$inst getName] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "metal ECO: net $name exists already" }
    $net setSigType SIGNAL
    return $net
}

# A flop's D pin moved onto a new net, whose old net is returned
proc cut_d {inst name} {
    set old [pin_net $inst D]
    connect $inst D [new_net $name]
    return $old
}

# ================================================================ the change
global_route -start_incremental

source $::env(ECO_CHANGE)

# ================================================================ frozen cells
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} { error "metal ECO: cell $name was added" }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict get $cells $name] ne $now} { error "metal ECO: cell $name was resized or moved" }
}
if {[llength [$block getInsts]] != [dict size $cells]} { error "metal ECO: cells were removed" }

# ================================================================ routing
# Nets whose pins changed lose their wires and are routed again
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $nets $name] && [dict get $nets $name] eq [net_pins $net]} continue
    lappend touched $net
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "metal ECO: [llength $used] spare cells used, [llength $touched] nets routed again"
set report [open [file join $stage(reports) touched_nets.txt] w]
puts $report [join [lsort [lmap net $touched { $net getName }]] \n]
close $report

global_route -end_incremental -congestion_report_file [file join $stage(reports) congestion.rpt]
check_overflow metal_eco

detailed_route \
    -output_drc           [file join $stage(reports) drc.rpt] \
    -bottom_routing_layer $routing(signal_bottom) \
    -top_routing_layer    $routing(signal_top) \
    -droute_end_iter      $route(end_iteration) \
    -verbose 1
report_to antenna.txt {check_antennas}

# ================================================================ save
save_stage
set physical [list $floorplan(bondpad) $floorplan(corner) {*}$floorplan(io_fillers) {*}$finish(fillers)]
write_verilog -remove_cells $physical [file rootname $stage(out)].v

# Used spares with the net on each signal pin, for the project's checks
set list [open $::env(ECO_SPARES_USED) w]
puts $list "# spare cells used by the metal ECO: instance pin net"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $used] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "metal ECO: used spare [$inst getName]/[[$iterm getMTerm] getName] is open" }
        puts $list [format "%-28s %-6s %s" [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    }
}
close $list

# ================================================================ extraction and timing
set spef [file join $stage(reports) metal_eco.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(rcx)
write_spef $spef
read_spef $spef

set report [open [file join $stage(reports) scenes.txt] w]
puts $report [format "%-12s %10s %10s %10s" scene setup tns hold]
foreach scene $scenes {
    puts $report [format "%-12s %10.3f %10.3f %10.3f" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
close $report
report_to limits.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Paths through the new logic
foreach inst $used {
    foreach output [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        report_to path_[$inst getName].txt [list report_checks -through $output -scenes func_slow -format full_clock_expanded -digits 3]
    }
}

foreach scene $scenes {
    if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} {
        error "metal ECO: $scene misses timing, see scenes.txt"
    }
}
