# ----------------------------------------------------------------------
# place.tcl
# Global placement, scan chains and legal placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $routing(signal_bottom)-$routing(signal_top) \
                   -clock  $routing(clock_bottom)-$routing(clock_top)
foreach {layer adjustment} $routing(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The nets between ports and pads carry the board's load, which no cell
# inside can drive to the pads' own limits. Repair must leave them alone.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { $net setDoNotTouch 1 }
}

proc pad_net {block port pin} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} { return [[[$iterm getInst] findITerm $pin] getNet] }
    }
    error "port $port reaches no pad"
}

# The scan enable tree is built below from the placed sinks, so the
# placer's own repair leaves that net alone.
set enable_net [pad_net $block scan_en p2c]
$enable_net setDoNotTouch 1

# Each tie load gets a tie cell of its own, so that the scan stitch can
# take the tied scan output pins one by one.
repair_tie_fanout -dont_touch_loads

# ================================================================ global placement
global_placement -timing_driven -density $place(density) -random_seed $place(seed)

# ================================================================ scan chains
# Chains are stitched by place: flops of one clock tree stay together in a
# serpentine over the core, and the list is cut into equal chains. A lockup
# latch joins two flops of different trees.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Clock tree of a flop: the net at its clock pin, followed up through
# buffers and inverters to the gate, mux or pad that starts it
proc tree_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} { return [$net getName] }
        set master [[$driver getInst] getMaster]
        if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} {
            return [$net getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc location_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Place along a serpentine of rows, as a sort key
proc serpentine {x y band} {
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    return [list $row $along]
}

proc net_of {iterm block name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Output registers, moved before the chains are cut by place
# An output pad takes over 4 ns into the board's 10 pF, so the flop that
# drives an output pad, and a mux or buffer between them that has no other
# load, is moved to the core edge nearest that pad. The long wire then
# lies on the path into the flop, which has a whole period.
proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}

set core  [$block getCoreArea]
set inset [expr {round($place(output_inset) * $dbu)}]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [pad_net $block [$bterm getName] c2p]
    foreach iterm [[[$block findBTerm [$bterm getName]] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} { set pad_box [[$iterm getInst] getBBox] }
    }
    set x [expr {min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    while {$net ne ""} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[[$inst getMaster] isPad] || [$inst isFixed]} break
        set flop [string match sg13g2_sdf* [[$inst getMaster] getName]]
        if {!$flop && [load_count $net] != 1} break
        $inst setLocation $x $y
        incr moved
        if {$flop} break
        set net ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A A0 D}} {
                set net [$input getNet]
            }
        }
    }
}
puts "output path cells moved: $moved"

set band [expr {round($scan(band) * $dbu)}]
set flops {}
set trees {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set tree [tree_of $inst]
    lassign [location_of $inst] x y
    dict lappend trees $tree [list $inst {*}[serpentine $x $y $band]]
}

# Trees in serpentine order of their first flop, flops likewise inside each
set tree_keys {}
dict for {tree members} $trees {
    set members [lsort -integer -index 1 [lsort -integer -index 2 $members]]
    dict set trees $tree $members
    lappend tree_keys [list $tree {*}[lrange [lindex $members 0] 1 2]]
}
set tree_keys [lsort -integer -index 1 [lsort -integer -index 2 $tree_keys]]
foreach key $tree_keys {
    foreach member [dict get $trees [lindex $key 0]] { lappend flops [lindex $member 0] }
}

# Inputs and outputs of each chain: the pad of host_rx_data[i] feeds it,
# and its end takes the place of the tie cell that the RTL leaves in the
# scan path of host_tx_data[i].
proc scan_out_pin {block port} {
    set front [list [pad_net $block $port c2p]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $front {
            set driver [driver_of $net]
            if {$driver eq ""} continue
            foreach input [[$driver getInst] getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                set source [driver_of [$input getNet]]
                if {$source ne "" && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
                    return $input
                }
                lappend next [$input getNet]
            }
        }
        set front $next
    }
    error "no tie cell in the scan path of $port"
}

proc first_stage {inst} {
    foreach pattern $::scan(first_stage) {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

set count  [llength $flops]
set chains $scan(chains)
set lockups 0
set tie_high [$db findMaster sg13g2_tiehi]
set latch    [$db findMaster $scan(lockup)]
set report   [open [file join $stage(reports) chains.txt] w]
puts $report [format "%-6s %8s %8s  %s" chain flops lockups end]

for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set members [lrange $flops $first $last]

    # The first stage of a synchronizer must feed its second stage alone,
    # so it never ends a chain or drives a lockup latch. Where it would end
    # a run of its clock tree, it trades places with the nearest flop of
    # that run that is no first stage.
    set member_trees {}
    foreach inst $members { lappend member_trees [tree_of $inst] }
    set size [llength $members]
    for {set k 0} {$k < $size} {incr k} {
        set inst [lindex $members $k]
        set tree [lindex $member_trees $k]
        if {![first_stage $inst]} continue
        if {$k < $size - 1 && [lindex $member_trees [expr {$k + 1}]] eq $tree} continue
        set swap -1
        for {set i [expr {$k - 1}]} {$i >= 0 && [lindex $member_trees $i] eq $tree} {incr i -1} {
            if {![first_stage [lindex $members $i]]} {
                set swap $i
                break
            }
        }
        if {$swap < 0} { error "chain $chain: [$inst getName] ends a run of its clock tree, and no flop of that run can take its place" }
        lset members $k [lindex $members $swap]
        lset members $swap $inst
    }

    set source [pad_net $block host_rx_data\[$chain\] p2c]
    set source_tree ""
    set source_clock ""
    set chain_lockups 0
    foreach inst $members {
        set tree [tree_of $inst]
        if {$source_tree ne "" && $tree ne $source_tree} {
            set name "scan_lockup_${chain}_$chain_lockups"
            set lockup [odb::dbInst_create $block $latch $name]
            set tie [odb::dbInst_create $block $tie_high "${name}_tie"]
            set tie_net [odb::dbNet_create $block "${name}_high"]
            [$tie findITerm L_HI] connect $tie_net
            [$lockup findITerm RESET_B] connect $tie_net
            [$lockup findITerm GATE_N] connect $source_clock
            [$lockup findITerm D] connect $source
            set source [odb::dbNet_create $block "${name}_q"]
            [$lockup findITerm Q] connect $source
            lassign [location_of $inst] x y
            $lockup setLocation $x $y
            $lockup setPlacementStatus PLACED
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            incr chain_lockups
        }
        [$inst findITerm SCD] connect $source
        set source [net_of [$inst findITerm Q] $block "[$inst getName]_scan_q"]
        set source_tree $tree
        set source_clock [[$inst findITerm CLK] getNet]
    }

    set end_pin [scan_out_pin $block host_tx_data\[$chain\]]
    set tie_cell [[driver_of [$end_pin getNet]] getInst]
    set mux [$end_pin getInst]
    set kept [$mux isDoNotTouch]
    $mux setDoNotTouch 0
    $end_pin disconnect
    $end_pin connect $source
    $mux setDoNotTouch $kept
    odb::dbStringProperty_create $mux scan_chain_end [[$end_pin getMTerm] getName]
    if {[llength [[[$tie_cell findITerm L_LO] getNet] getITerms]] <= 1} { odb::dbInst_destroy $tie_cell }

    incr lockups $chain_lockups
    puts $report [format "%-6d %8d %8d  %s" $chain [llength $members] $chain_lockups [[lindex $members end] getName]]
}
close $report

# ================================================================ scan enable tree
# scan_en reaches every scan flop through a tree of buffers, each driving
# at most the fan-out limit, built by cutting the sinks in two by place
# until each part fills one buffer.
proc halves {sinks limit} {
    if {[llength $sinks] <= $limit} { return [list $sinks] }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
    set middle [expr {$limit * int(ceil([llength $sorted] / (2.0 * $limit)))}]
    concat [halves [lrange $sorted 0 $middle-1] $limit] [halves [lrange $sorted $middle end] $limit]
}

$enable_net setDoNotTouch 0
set buffer [$db findMaster $scan(buffer)]
set sinks {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [location_of [$iterm getInst]] x y
        lappend sinks [list $iterm $x $y]
    }
}
set level 0
set buffers 0
while {[llength $sinks] > $scan(fanout)} {
    set next {}
    foreach group [halves $sinks $scan(fanout)] {
        set name "scan_en_buf_${level}_$buffers"
        set inst [odb::dbInst_create $block $buffer $name]
        set net [odb::dbNet_create $block "${name}_x"]
        [$inst findITerm X] connect $net
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set input [$inst findITerm A]
        $input connect $enable_net
        lappend next [list $input $x $y]
        incr buffers
    }
    set sinks $next
    incr level
}

set summary [open [file join $stage(reports) scan.txt] w]
puts $summary [format "%-20s %8d" "scan flops" $count]
puts $summary [format "%-20s %8d" "chains" $chains]
puts $summary [format "%-20s %8d" "lockup latches" $lockups]
puts $summary [format "%-20s %8d" "scan_en buffers" $buffers]
puts $summary [format "%-20s %8d" "scan_en levels" $level]
close $summary

# ================================================================ spare cells
# A group of spare cells stands at each point of a square grid over the
# core where one row has room for the whole group, clear of blockages.
# Inputs are tied and outputs left open. Spare flops are kept off the
# chains and the clock tree, with the clock pin tied low and the reset
# tied high. The gates and tie cells are kept from repair; the flops are
# left free, because a kept flop stops the tree builder.
proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

set tie_low   [$db findMaster sg13g2_tielo]
set pitch     [expr {round($spare(pitch) * $dbu)}]
set clearance [expr {round($spare(clearance) * $dbu)}]
set width     0
set spare_masters {}
foreach {name copies} $spare(cells) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "no spare cell $name" }
    for {set copy 0} {$copy < $copies} {incr copy} {
        lappend spare_masters [list $master [regsub {^sg13g2_} $name {}]_$copy]
        incr width [$master getWidth]
    }
}
set ties [expr {int(ceil(([llength $spare_masters] * 3.0) / $spare(tie_loads))) + 1}]
incr width [expr {$ties * [$tie_low getWidth]}]

set blocked {}
foreach blockage [$block getBlockages] { lappend blocked [$blockage getBBox] }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend blocked [$inst getBBox] }
}

set groups 0
set spare_report [open [file join $stage(reports) spares.txt] w]
puts $spare_report [format "%-14s %10s %10s %6s" group x_um y_um cells]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set column [expr {($x - [$core xMin]) / $pitch}]
        set line   [expr {($y - [$core yMin]) / $pitch}]

        # The row under the point, with the group inside it
        set row_found ""
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x - $width / 2 && $x + $width / 2 <= [$box xMax]} {
                set row_found $row
                break
            }
        }
        if {$row_found eq ""} continue
        set box  [$row_found getBBox]
        set site [[$row_found getSite] getWidth]
        set left [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site) * $site}]
        set free 1
        foreach other $blocked {
            if {[overlaps $other [expr {$left - $clearance}] [expr {[$box yMin] - $clearance}] \
                                 [expr {$left + $width + $clearance}] [expr {[$box yMax] + $clearance}]]} { set free 0 }
        }
        if {!$free} continue

        set group [format "spare_%02d_%02d" $column $line]
        set place_x $left
        set low_loads {}
        set high_loads {}
        set kept {}
        foreach entry $spare_masters {
            lassign $entry master suffix
            set inst [odb::dbInst_create $block $master "${group}_$suffix"]
            $inst setOrient [$row_found getOrient]
            $inst setLocation $place_x [$box yMin]
            $inst setPlacementStatus PLACED
            incr place_x [$master getWidth]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] in $spare(high_pins)} {
                    lappend high_loads $iterm
                } else {
                    lappend low_loads $iterm
                }
            }
            if {![string match *sdf* [$master getName]]} { lappend kept $inst }
        }

        # Tie cells, each holding at most the fan-out limit
        set tie_index 0
        foreach {kind loads master pin} [list low $low_loads $tie_low L_LO high $high_loads $tie_high L_HI] {
            for {set first 0} {$first < [llength $loads]} {incr first $spare(tie_loads)} {
                set name "${group}_tie${kind}_$tie_index"
                set tie [odb::dbInst_create $block $master $name]
                set net [odb::dbNet_create $block "${name}_net"]
                [$tie findITerm $pin] connect $net
                foreach iterm [lrange $loads $first [expr {$first + $spare(tie_loads) - 1}]] { $iterm connect $net }
                $tie setOrient [$row_found getOrient]
                $tie setLocation $place_x [$box yMin]
                $tie setPlacementStatus PLACED
                $net setDoNotTouch 1
                lappend kept $tie
                incr place_x [$master getWidth]
                incr tie_index
            }
        }
        foreach inst $kept { $inst setDoNotTouch 1 }
        puts $spare_report [format "%-14s %10.1f %10.1f %6d" $group [expr {double($left) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {[llength $spare_masters] + $tie_index}]]
        incr groups
    }
}
close $spare_report
puts "spare groups: $groups"

global_connect

# ================================================================ legal placement and repair
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap

# The SRAM inputs ask up to 1.05 ns of hold at the slow corner, more than a
# flop's clock-to-output. Their delay cells go in now, with a margin, so
# that their room beside the read registers is taken before the tree.
repair_timing -hold -hold_margin $place(hold_margin)
detailed_placement
check_placement

# ================================================================ reports
estimate_parasitics -placement
report_to timing.txt {report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3}
report_to hold.txt   {report_checks -path_delay min -group_path_count 5 -digits 3}
report_to slack.txt  {report_worst_slack -max -digits 3}
report_to tns.txt    {report_tns -digits 3}
report_to area.txt   {report_design_area}
report_to limits.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

save_stage

# Netlist for equivalence, without the cells that are layout alone
write_verilog -remove_cells [list $floorplan(bondpad) $floorplan(corner) {*}$floorplan(io_fillers)] \
    [file rootname $stage(out)].v
