# ----------------------------------------------------------------------
# pdn.tcl
# Core ring, top-metal mesh and macro straps
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage

# ================================================================ nets
set_voltage_domain -name CORE -power VDD -ground VSS

# ================================================================ core grid
# Ring in the gap between core and pads, fed from the core VDD and VSS pad
# of every edge. TopMetal1 runs north and south, TopMetal2 east and west.
define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_ring -grid core_grid \
    -layers       $pdn(ring_layers) \
    -widths       $pdn(ring_width) \
    -spacings     $pdn(ring_spacing) \
    -core_offsets $pdn(ring_offset) \
    -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1 -width $pdn(rail_width) -followpins -extend_to_core_ring

add_pdn_stripe -grid core_grid -layer TopMetal1 \
    -width $pdn(mesh_width) -pitch $pdn(mesh_pitch) -offset $pdn(mesh_offset) -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 \
    -width $pdn(mesh_width) -pitch $pdn(mesh_pitch) -offset $pdn(mesh_offset) -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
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
# pdngen straps the ring to the abutted supply rails at every pad. Only the
# core supply pads bring the supply in, so each net keeps the straps within
# one pad of its own four pads, and the rest are taken off.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round(($pdn(ring_offset) + 2 * $pdn(ring_width) + $pdn(ring_spacing) + 1.0) * $dbu)}]
set near  [expr {round($pdn(pad_reach) * $dbu)}]
set core  [$block getCoreArea]
set ring_x0 [expr {[$core xMin] - $reach}]
set ring_y0 [expr {[$core yMin] - $reach}]
set ring_x1 [expr {[$core xMax] + $reach}]
set ring_y1 [expr {[$core yMax] + $reach}]

# Side of the ring that a box lies beyond, and its place along that side
proc side_of {x0 y0 x1 y1} {
    if {$x1 > $::ring_x1} { return [list east [expr {($y0 + $y1) / 2}]] }
    if {$x0 < $::ring_x0} { return [list west [expr {($y0 + $y1) / 2}]] }
    if {$y1 > $::ring_y1} { return [list north [expr {($x0 + $x1) / 2}]] }
    if {$y0 < $::ring_y0} { return [list south [expr {($x0 + $x1) / 2}]] }
    return {}
}

set removed 0
foreach {net_name master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
    set pads {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set box [$inst getBBox]
        lappend pads [side_of [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set where [side_of [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$where eq ""} continue
            set supplied 0
            foreach pad $pads {
                if {[lindex $pad 0] eq [lindex $where 0] && abs([lindex $pad 1] - [lindex $where 1]) <= $near} {
                    set supplied 1
                }
            }
            if {!$supplied} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
}
puts "pad straps removed: $removed"

report_to grid_vdd.txt {check_power_grid -net VDD}
report_to grid_vss.txt {check_power_grid -net VSS}

save_stage
