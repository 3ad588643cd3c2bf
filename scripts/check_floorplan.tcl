# ----------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan targets of the placed chip
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set target(utilization) 0.52
set target(tolerance)   0.03
set target(top_layer)   Metal5
set target(orients)     {R0 MX MY R180}
set target(chains)      8
set target(spread)      1

# Pin edges of the pad ring, by port or bus name
set target(edge,west)  {smp_clk smp_frame smp_data}
set target(edge,east)  {host_clk host_rx_data host_rx_valid host_rx_ready host_tx_data host_tx_valid host_tx_ready}
set target(edge,south) {core_clk rst_n test_mode scan_en bist_done bist_fail bist_bank}
set target(edge,north) {}
set target(supplies)   {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}

set results {}
set failed 0
proc result {ok item text} {
    lappend ::results [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
    if {!$ok} { incr ::failed }
}

read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} { expr {$value / double($::dbu)} }

# ================================================================ used spares
# A metal-only change names the spare cells it connects, one line per
# signal pin: instance, pin and the net it must be on. Every other spare
# cell keeps the spare rules.
set used {}
set used_faults {}
set used_given [expr {[info exists ::env(FLOW_SPARES_USED)] && $::env(FLOW_SPARES_USED) ne ""}]
if {$used_given} {
    set used_list $::env(FLOW_SPARES_USED)
    if {[catch {open $used_list} channel]} {
        lappend used_faults "cannot read the list $used_list"
    } else {
        set number 0
        foreach line [split [read $channel] \n] {
            incr number
            set fields [regexp -all -inline {\S+} $line]
            if {![llength $fields] || [string index [lindex $fields 0] 0] eq "#"} continue
            if {[llength $fields] != 3} {
                lappend used_faults "line $number of [file tail $used_list] is not 'instance pin net': [string trim $line]"
                continue
            }
            lassign $fields name pin net
            if {[dict exists $used $name $pin]} {
                lappend used_faults "line $number of [file tail $used_list] lists $name/$pin again"
                continue
            }
            dict set used $name $pin $net
        }
        close $channel
    }
}

# ================================================================ utilization
set macro_area 0.0
set cell_area  0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set property [odb::dbDoubleProperty_find $block floorplan_cell_area]
if {$property eq "NULL"} {
    result 0 utilization "the database holds no cell area of the floorplan"
} else {
    set start [expr {([$property getValue] + $macro_area) / $core_area}]
    set least [expr {abs([um [$core dx]] - $floorplan(core_least)) < 1.0}]
    set near  [expr {abs($start - $target(utilization)) <= $target(tolerance)}]
    result [expr {$floorplan(utilization) == $target(utilization) && ($near || ($least && $start < $target(utilization)))}] \
        utilization [format "%.3f at the floorplan (setting %.2f, core %.0f um%s), %.3f placed" \
            $start $floorplan(utilization) [um [$core dx]] [expr {$least ? " held by the macros" : ""}] \
            [expr {($cell_area + $macro_area) / $core_area}]]
}

# ================================================================ macros
# Upright or mirrored only, with the pins toward the logic they serve:
# sample banks toward the channel of their pair, tap banks toward the
# middle of the core or, in the middle band, toward their lane, the LLR
# bank down.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $macros {
    set name   [$inst getName]
    set orient [$inst getOrient]
    set box    [$inst getBBox]
    set pins_down [expr {$orient in {R0 MY}}]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    switch [[$inst getMaster] getName] \
        $design(sample_macro) {
            set partner ""
            foreach other $macros {
                if {$other eq $inst || [[$other getMaster] getName] ne $design(sample_macro)} continue
                set gap [expr {abs(([[$other getBBox] yMin] + [[$other getBBox] yMax]) / 2 - $centre)}]
                if {$partner eq "" || $gap < $partner_gap} { set partner $other; set partner_gap $gap }
            }
            set partner_centre [expr {([[$partner getBBox] yMin] + [[$partner getBBox] yMax]) / 2}]
            set want_down [expr {$partner_centre < $centre}]
        } \
        $design(tap_macro) {
            if {[$box yMin] < $middle && [$box yMax] > $middle} {
                # A tap bank across the middle of the core faces its lane,
                # which the settings name
                set want_down [expr {[info exists floorplan(middle_tap_pins)] && $floorplan(middle_tap_pins) eq "down"}]
            } else {
                set want_down [expr {$centre > $middle}]
            }
        } \
        default {
            set want_down 1
        }
    set facing [expr {$pins_down == $want_down}]
    result [expr {$orient in $target(orients) && $facing}] macro \
        "$name $orient, pins [expr {$pins_down ? "down" : "up"}]"
}

# ================================================================ keep-outs
# No standard cell within the halo of a macro, and soft blockages over the
# channel mouths
set halo [expr {round($floorplan(halo) * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
            if {$intruders == 1} { set first "[$inst getName] at [$macro getName]" }
        }
    }
}
result [expr {$intruders == 0}] halo [expr {$intruders ? "$intruders cells inside a $floorplan(halo) um halo, such as $first" : "no cell inside the $floorplan(halo) um halos"}]

set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
result [expr {$soft >= 2}] blockages "$soft soft blockages over the channel mouths"

# ================================================================ pins
# Each signal pad stands on the edge of the plan's pin table, and each edge
# has one of each supply pad.
proc edge_of {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        west  [expr {$x - [$::die xMin]}] \
        east  [expr {[$::die xMax] - $x}] \
        south [expr {$y - [$::die yMin]}] \
        north [expr {[$::die yMax] - $y}]]
    set best ""
    foreach {edge distance} $distances {
        if {$best eq "" || $distance < $nearest} { set best $edge; set nearest $distance }
    }
    return $best
}

set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    set pad ""
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} { set pad [$iterm getInst] }
    }
    regsub {\[[0-9]+\]$} $name {} bus
    set planned ""
    foreach edge {west east south north} {
        if {$bus in $target(edge,$edge)} { set planned $edge }
    }
    incr pins
    if {$pad eq "" || $planned eq "" || [edge_of $pad] ne $planned} {
        lappend misplaced "$name ([expr {$pad eq "" ? "no pad" : [edge_of $pad]}], plan [expr {$planned eq "" ? "none" : $planned}])"
    }
}
result [expr {[llength $misplaced] == 0}] pins \
    [expr {[llength $misplaced] ? "off their edge: [join $misplaced {, }]" : "$pins signal pins on their planned edges"}]

set supply_faults {}
foreach master $target(supplies) {
    set edges {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend edges [edge_of $inst] }
    }
    if {[lsort $edges] ne {east north south west}} { lappend supply_faults "$master on [lsort $edges]" }
}
result [expr {[llength $supply_faults] == 0}] supplies \
    [expr {[llength $supply_faults] ? [join $supply_faults {, }] : "one core and one I/O supply pair on each edge"}]

# ================================================================ layers
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $target(top_layer)] getRoutingLevel]
set setting_level [[$tech findLayer $routing(signal_top)] getRoutingLevel]
set stored_level [$block getMaxRoutingLayer]
result [expr {$setting_level <= $top_level && $stored_level > 0 && $stored_level <= $top_level && [$block getMinRoutingLayer] >= 1}] layers \
    "signals on $routing(signal_bottom) to $routing(signal_top), database up to level $stored_level, plan Metal1 to $target(top_layer)"

# ================================================================ scan chains
# Each chain is traced back from its scan output to host_rx_data[i],
# through its flops and lockup latches.
proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc tree_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} { return [$net getName] }
        set cell [[[$driver getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_inv_* $cell]} { return [$net getName] }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc pad_iterm {block port pin} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} { return [[$iterm getInst] findITerm $pin] }
    }
    return ""
}

proc trace_chain {block index} {
    set input [[pad_iterm $block host_rx_data\[$index\] p2c] getNet]
    set output [pad_iterm $block host_tx_data\[$index\] c2p]
    # The scan output mux, behind buffers and inverter pairs if any. Timing
    # repair after the clock tree puts inverter pairs on the output paths.
    set mux [[driver_of [$output getNet]] getInst]
    set inverted 0
    while {[regexp {^sg13g2_(buf|inv)_} [[$mux getMaster] getName] -> kind]} {
        if {$kind eq "inv"} { set inverted [expr {!$inverted}] }
        set mux [[driver_of [[$mux findITerm A] getNet]] getInst]
    }
    if {$inverted} { return [list 0 [list "the output of chain $index is inverted behind [$mux getName]"]] }
    set property [odb::dbStringProperty_find $mux scan_chain_end]
    if {$property eq "NULL"} { return [list 0 [list "no chain ends at [$mux getName]"]] }
    set net [[$mux findITerm [$property getValue]] getNet]
    set flops {}
    set faults {}
    set latched 0
    set inverted 0
    set guard 0
    while {$net ne $input} {
        set driver [driver_of $net]
        if {$driver eq "" || [incr guard] > 100000} { lappend faults "broken"; break }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $cell]} {
            if {$inverted} { lappend faults "inverted between [$inst getName] and its successor" }
            if {[llength $flops] && !$latched && [tree_of $inst] ne [tree_of [lindex $flops 0]]} {
                lappend faults "no lockup between [$inst getName] and [[lindex $flops 0] getName]"
            }
            set flops [linsert $flops 0 $inst]
            set latched 0
            set inverted 0
            set net [[$inst findITerm SCD] getNet]
        } elseif {$cell eq $::scan(lockup)} {
            set latched 1
            set net [[$inst findITerm D] getNet]
        } elseif {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $cell]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } else {
            lappend faults "stops at [$inst getName] ($cell)"
            break
        }
    }
    if {[llength $flops]} {
        set last [[lindex $flops end] getName]
        foreach pattern $::scan(first_stage) {
            if {[string match $pattern $last]} { lappend faults "ends on synchronizer stage $last" }
        }
    }
    list [llength $flops] $faults
}

set lengths {}
set chain_faults {}
for {set index 0} {$index < $target(chains)} {incr index} {
    if {[catch {trace_chain $block $index} traced]} {
        lappend chain_faults "chain $index: $traced"
        continue
    }
    lassign $traced length faults
    lappend lengths $length
    foreach fault $faults { lappend chain_faults "chain $index: $fault" }
}
# Spare flops have their clock pin tied low, and stay off the chains.
# Listed spare flops stay off them too, whatever drives their clock.
set scan_flops 0
set spare_flops 0
set used_flops 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[dict exists $used [$inst getName]]} {
        incr used_flops
        continue
    }
    set clock_driver [driver_of [[$inst findITerm CLK] getNet]]
    if {$clock_driver ne "" && [[$clock_driver getMTerm] getName] eq "L_LO"} {
        incr spare_flops
    } else {
        incr scan_flops
    }
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
set chained [expr {[llength $lengths] ? [tcl::mathop::+ {*}$lengths] : 0}]
result [expr {[llength $lengths] == $target(chains) && $spread <= $target(spread) && $chained == $scan_flops && ![llength $chain_faults]}] chains \
    "lengths [join $lengths { }], $chained of $scan_flops scan flops[expr {[llength $chain_faults] ? "; [join [lrange $chain_faults 0 4] {; }]" : ""}]"

# ================================================================ spare cells
# Each spare group holds the planned mix with every input tied and every
# output open, and no spare sits on a clock net. Cells on the list of used
# spares are held to their listed nets instead.
set spare_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+_\d+)_} [$inst getName] -> group]} { dict lappend spare_cells $group $inst }
}
set spare_faults {}
dict for {group members} $spare_cells {
    set mix {}
    foreach inst $members {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_tie* $master]} continue
        dict incr mix $master
        if {[dict exists $used [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                set driver [driver_of $net]
                if {$driver eq "" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                    lappend spare_faults "[$inst getName]/[[$iterm getMTerm] getName] is not tied"
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
                lappend spare_faults "[$inst getName]/[[$iterm getMTerm] getName] drives a load"
            }
        }
    }
    foreach {master copies} $spare(cells) {
        if {![dict exists $mix $master] || [dict get $mix $master] != $copies} {
            lappend spare_faults "$group holds [expr {[dict exists $mix $master] ? [dict get $mix $master] : 0}] of $copies $master"
        }
    }
}
set spare_groups [dict size $spare_cells]
set per_group [tcl::mathop::+ {*}[dict values [dict create {*}$spare(cells)]]]
set spare_flops_planned [expr {$spare_groups * [dict get $spare(cells) sg13g2_sdfrbpq_1] - $used_flops}]
result [expr {$spare_groups > 0 && $spare_flops == $spare_flops_planned && ![llength $spare_faults]}] spares \
    "$spare_groups groups of $per_group cells, $spare_flops spare flops off the chains[expr {$used_given ? ", [dict size $used] listed as used" : ""}][expr {[llength $spare_faults] ? "; [join [lrange $spare_faults 0 4] {; }]" : ""}]"

# ================================================================ used spare cells
# Each listed cell is a spare gate or flop with every signal pin on its
# listed net and its output loaded. A used flop is off the chains.
# Net names are compared without escapes, so the list can take them from
# the netlist or from the database.
proc bare {name} { string map {\\ {}} $name }

if {$used_given} {
    dict for {name pins} $used {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend used_faults "$name is not in the database"
            continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^spare_\d+_\d+_} $name] || [string match sg13g2_tie* $master]} {
            lappend used_faults "$name ($master) is not a spare gate or flop"
            continue
        }
        dict for {pin net} $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                lappend used_faults "$name/$pin is not a signal pin of $master"
                continue
            }
            set actual [$iterm getNet]
            if {$actual eq "NULL"} {
                lappend used_faults "$name/$pin is on no net, not $net"
            } elseif {[bare [$actual getName]] ne [bare $net]} {
                lappend used_faults "$name/$pin is on [$actual getName], not $net"
            }
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            if {![dict exists $pins $pin]} { lappend used_faults "$name/$pin is not listed" }
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2)} {
                lappend used_faults "$name/$pin drives no load"
            }
        }
    }
    result [expr {![llength $used_faults]}] "used spares" \
        "[dict size $used] spare cells listed as used ($used_flops flops)[expr {[llength $used_faults] ? "; [join [lrange $used_faults 0 4] {; }]" : ""}]"
}

# ================================================================ verdict
set report [open [file join $::env(FLOW_REPORTS) check_floorplan.txt] w]
foreach line $results { puts $report $line }
puts $report [expr {$failed ? "FAILED: $failed" : "PASSED"}]
close $report
foreach line $results { puts $line }

if {$failed} { exit 1 }
