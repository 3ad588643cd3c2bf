# ----------------------------------------------------------------------
# pdn.tcl
# Core ring, top-metal mesh, macro straps and pad straps
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage

# ================================================================ nets
set_voltage_domain -name CORE -power VDD -ground VSS

# ================================================================ core grid
# Ring in the gap between core and pads. TopMetal1 runs north and south,
# TopMetal2 east and west. Every pad of the ring carries the core supply
# rails, so the ring's own pad connections would strap it to all of them
# with narrow wires. The core supply pads get straps of their own below.
define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_ring -grid core_grid \
    -layers       $pdn(ring_layers) \
    -widths       $pdn(ring_width) \
    -spacings     $pdn(ring_spacing) \
    -core_offsets $pdn(ring_offset)

add_pdn_stripe -grid core_grid -layer Metal1 -width $pdn(rail_width) -followpins -extend_to_core_ring

add_pdn_stripe -grid core_grid -layer TopMetal1 \
    -width $pdn(mesh_width) -pitch $pdn(mesh_pitch) -offset $pdn(mesh_offset) -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 \
    -width $pdn(mesh_width) -pitch $pdn(mesh_pitch) -offset $pdn(mesh_offset) -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $pdn(stack_cuts)
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ================================================================ macro grid
# The SRAM supply pins (VDD!, VDDARRAY!, VSS!) are upright Metal4 stripes.
# Horizontal Metal5 straps cross them and rise to the TopMetal1 mesh.
define_pdn_grid -macro -name sram_grid \
    -cells [list $design(sample_macro) $design(tap_macro) $design(llr_macro)] \
    -orient {R0 MX MY R180} \
    -voltage_domains CORE

add_pdn_stripe -grid sram_grid -layer Metal5 \
    -width $pdn(macro_width) -pitch $pdn(macro_pitch) -offset $pdn(macro_offset) \
    -spacing [expr {$pdn(macro_pitch) / 2.0 - $pdn(macro_width)}]

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# ================================================================ build
pdngen

# ================================================================ pad straps
# Each core supply pad is tied to its own ring by straps on both top
# metals. They are drawn in the frame of the pad's edge, where depth runs
# inwards from the die edge and along runs with the edge.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set gap   [expr {round($pdn(ring_spacing) * $dbu)}]

proc box_of {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

proc overlaps {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Frame of a pad: axis of depth, die coordinate of the outer edge and
# sign of the inward direction
proc edge_frame {inst} {
    set box [$inst getBBox]
    if {[$box xMax] <= [$::core xMin]} { return [list x [$box xMin] 1] }
    if {[$box xMin] >= [$::core xMax]} { return [list x [$box xMax] -1] }
    if {[$box yMax] <= [$::core yMin]} { return [list y [$box yMin] 1] }
    return [list y [$box yMax] -1]
}

# Die box to {along0 along1 depth0 depth1}, and back
proc to_frame {frame x0 y0 x1 y1} {
    lassign $frame axis edge sign
    if {$axis eq "x"} { lassign [list $y0 $y1 $x0 $x1] a0 a1 p0 p1 } else { lassign [list $x0 $x1 $y0 $y1] a0 a1 p0 p1 }
    set d0 [expr {$sign * ($p0 - $edge)}]
    set d1 [expr {$sign * ($p1 - $edge)}]
    list $a0 $a1 [expr {min($d0, $d1)}] [expr {max($d0, $d1)}]
}

proc to_die {frame a0 a1 d0 d1} {
    lassign $frame axis edge sign
    set p0 [expr {$edge + $sign * $d0}]
    set p1 [expr {$edge + $sign * $d1}]
    lassign [list [expr {min($p0, $p1)}] [expr {max($p0, $p1)}]] p0 p1
    if {$axis eq "x"} { return [list $p0 $a0 $p1 $a1] }
    list $a0 $p0 $a1 $p1
}

# Least depth of a pad's pin shapes on one layer, in the half that faces
# the core, or "" where it has none
proc pin_depth {inst frame pin layer} {
    set depth ""
    set half [expr {[lindex [to_frame $frame {*}[box_of [$inst getBBox]]] 3] / 2}]
    set transform [$inst getTransform]
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne $layer} continue
            set rect [odb::Rect {*}[box_of $box]]
            $transform apply $rect
            set d0 [lindex [to_frame $frame {*}[box_of $rect]] 2]
            if {$d0 > $half && ($depth eq "" || $d0 < $depth)} { set depth $d0 }
        }
    }
    return $depth
}

# Ring wire of a net nearest to a pad, as {depth0 depth1 layer}
proc ring_of {net frame} {
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "RING"} continue
            lassign [to_frame $frame {*}[box_of $box]] a0 a1 d0 d1
            if {$d0 <= 0 || ($a1 - $a0) < ($d1 - $d0)} continue
            if {$found eq "" || $d0 < [lindex $found 0]} { set found [list $d0 $d1 [[$box getTechLayer] getName]] }
        }
    }
    if {$found eq ""} { error "no ring of [$net getName] beside a pad" }
    return $found
}

# TopVia2 array that fills a box. The net's own TopVia2 vias in the box
# are taken out first, since their cuts would sit too close to the new ones.
proc via_array {net swire x0 y0 x1 y1} {
    set cut       [expr {round(0.9 * $::dbu)}]
    set space     [expr {round(1.06 * $::dbu)}]
    set enclosure [expr {round(0.5 * $::dbu)}]
    set columns [expr {($x1 - $x0 - 2 * $enclosure + $space) / ($cut + $space)}]
    set rows    [expr {($y1 - $y0 - 2 * $enclosure + $space) / ($cut + $space)}]
    if {$columns < 1 || $rows < 1} return

    foreach old [$net getSWires] {
        foreach box [$old getWires] {
            if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL"} continue
            if {[[$via getTopLayer] getName] ne "TopMetal2"} continue
            if {[overlaps {*}[box_of $box] $x0 $y0 $x1 $y1]} { odb::dbSBox_destroy $box }
        }
    }

    set name "pad_via_${columns}x${rows}"
    if {[set via [$::block findVia $name]] eq "NULL"} {
        set params [odb::dbViaParams]
        $params setBottomLayer [$::tech findLayer TopMetal1]
        $params setCutLayer    [$::tech findLayer TopVia2]
        $params setTopLayer    [$::tech findLayer TopMetal2]
        foreach axis {X Y} {
            $params set${axis}CutSize         $cut
            $params set${axis}CutSpacing      $space
            $params set${axis}BottomEnclosure $enclosure
            $params set${axis}TopEnclosure    $enclosure
        }
        $params setNumCutCols $columns
        $params setNumCutRows $rows
        set via [odb::dbVia_create $::block $name]
        $via setViaParams $params
    }
    odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

# Cuts a box out of a net's wires on one layer and drops their vias there
proc cut_out {net layer x0 y0 x1 y1} {
    set swire ""
    foreach old [$net getSWires] {
        foreach box [$old getWires] {
            if {![overlaps {*}[box_of $box] $x0 $y0 $x1 $y1]} continue
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && $layer in [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]} {
                    odb::dbSBox_destroy $box
                }
                continue
            }
            if {[[$box getTechLayer] getName] ne $layer} continue
            lassign [box_of $box] bx0 by0 bx1 by1
            set type [$box getWireShapeType]
            odb::dbSBox_destroy $box
            if {$swire eq ""} { set swire [odb::dbSWire_create $net ROUTED] }
            if {($bx1 - $bx0) > ($by1 - $by0)} {
                set pieces [list [list $bx0 $by0 [expr {min($bx1, $x0)}] $by1] [list [expr {max($bx0, $x1)}] $by0 $bx1 $by1]]
            } else {
                set pieces [list [list $bx0 $by0 $bx1 [expr {min($by1, $y0)}]] [list $bx0 [expr {max($by0, $y1)}] $bx1 $by1]]
            }
            foreach piece $pieces {
                lassign $piece px0 py0 px1 py1
                if {$px1 > $px0 && $py1 > $py0} { odb::dbSBox_create $swire [$::tech findLayer $layer] {*}$piece $type }
            }
        }
    }
}

set strap_width [expr {round($pdn(pad_strap_width) * $dbu)}]
set strap_gap   [expr {round($pdn(pad_strap_gap) * $dbu)}]
set span        [expr {$pdn(pad_strap_count) * ($strap_width + $strap_gap) - $strap_gap}]

set straps 0
foreach {net_name other_name master pin other_pin} {
    VDD VSS sg13g2_IOPadVdd vdd vss
    VSS VDD sg13g2_IOPadVss vss vdd
} {
    set net   [$block findNet $net_name]
    set other [$block findNet $other_name]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set frame [edge_frame $inst]
        lassign [to_frame $frame {*}[box_of [$inst getBBox]]] pad_a0 pad_a1 pad_d0 pad_d1
        lassign [ring_of $net $frame]   own_d0 own_d1 ring_layer
        lassign [ring_of $other $frame] other_d0 other_d1
        set outer [expr {$own_d0 < $other_d0}]

        # TopMetal1 starts on the pad's own rail, or at the pad's inner
        # edge where the other net's rail lies between; TopMetal2 starts
        # on the pad's own pin, or over the TopMetal1 start.
        set own_rail   [pin_depth $inst $frame $pin TopMetal1]
        set other_rail [pin_depth $inst $frame $other_pin TopMetal1]
        set own_pin    [pin_depth $inst $frame $pin TopMetal2]
        set begin(TopMetal1) $pad_d1
        if {$own_rail ne "" && ($other_rail eq "" || $other_rail < $own_rail)} { set begin(TopMetal1) $own_rail }
        set begin(TopMetal2) [expr {$own_pin ne "" ? $own_pin : $begin(TopMetal1)}]

        # Both metals reach the outer ring. Toward the inner ring the
        # strap on the ring's own layer stops short of the outer ring,
        # and the other metal crosses it. The outer net's mesh straps run
        # out across that path to their ring, so they are cut back there.
        foreach layer {TopMetal1 TopMetal2} {
            set end($layer) $own_d1
            if {!$outer && $layer eq $ring_layer} { set end($layer) [expr {$other_d0 - $gap}] }
        }

        set swire  [odb::dbSWire_create $net ROUTED]
        set centre [expr {($pad_a0 + $pad_a1) / 2}]
        for {set index 0} {$index < $pdn(pad_strap_count)} {incr index} {
            set a0 [expr {$centre - $span / 2 + $index * ($strap_width + $strap_gap)}]
            set a1 [expr {$a0 + $strap_width}]
            foreach layer {TopMetal1 TopMetal2} {
                if {!$outer && $layer ne $ring_layer} {
                    cut_out $other $layer {*}[to_die $frame [expr {$a0 - $gap}] [expr {$a1 + $gap}] $begin($layer) [expr {$end($layer) + $gap}]]
                }
                odb::dbSBox_create $swire [$tech findLayer $layer] {*}[to_die $frame $a0 $a1 $begin($layer) $end($layer)] STRIPE
                incr straps
            }

            # vias where the two metals overlap, and where the crossing
            # metal meets the inner ring
            set d0 [expr {max($begin(TopMetal1), $begin(TopMetal2))}]
            set d1 [expr {min($end(TopMetal1), $end(TopMetal2))}]
            via_array $net $swire {*}[to_die $frame $a0 $a1 $d0 $d1]
            if {!$outer} { via_array $net $swire {*}[to_die $frame $a0 $a1 $own_d0 $own_d1] }
        }
    }
}
puts "pad straps: $straps"

report_to grid_vdd.txt {check_power_grid -net VDD}
report_to grid_vss.txt {check_power_grid -net VSS}

save_stage
