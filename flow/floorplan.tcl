# ----------------------------------------------------------------------
# floorplan.tcl
# Die, pad ring, core box, macros and rows
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# ================================================================ netlist
foreach lef $kit(lefs) { read_lef $lef }
read_slow_views
read_verilog $stage(in)
link_design $design(top)
read_sdc $stage(sdc)
source $kit(rc)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ================================================================ kept cells
# Clock gates and the kit muxes that the RTL places (clock and scan output
# muxes, named by their RTL instance) stay as they are through repair.
# Cells that synthesis made are named _N_ and are free.
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $cell] ||
        ([string match sg13g2_mux2_* $cell] && ![string match _* [$inst getName]])} {
        $inst setDoNotTouch 1
    }
}

# ================================================================ core box
# The core holds the standard cells of synthesis and the macros at the
# starting utilization, and never less than the macro arrangement needs.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $kit(site)]
    if {$found ne "NULL"} { set site $found }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set core_side [expr {sqrt(($cell_area + $macro_area) / $floorplan(utilization))}]
set core_side [expr {max($core_side, $floorplan(core_least))}]
set core_side [expr {ceil($core_side / $row_height) * $row_height}]
set core_width [expr {ceil($core_side / $site_width) * $site_width}]
set core_height $core_side

# Centred in the die, on the site grid
set core_x [expr {round(($floorplan(die) - $core_width) / 2.0 / $site_width) * $site_width}]
set core_y [expr {round(($floorplan(die) - $core_height) / 2.0 / $row_height) * $row_height}]

initialize_floorplan \
    -die_area  [list 0 0 $floorplan(die) $floorplan(die)] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
    -site      $kit(site)

# Kept in the database for the floorplan check, which sees only the
# placed design
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area

set sizing [open [file join $stage(reports) core.txt] w]
puts $sizing [format "%-24s %12.0f um2" "standard cells" $cell_area]
puts $sizing [format "%-24s %12.0f um2" "macros" $macro_area]
puts $sizing [format "%-24s %12.3f" "utilization" $floorplan(utilization)]
puts $sizing [format "%-24s %12.2f x %.2f um" "core" $core_width $core_height]
puts $sizing [format "%-24s %12.2f %.2f um" "core origin" $core_x $core_y]
puts $sizing [format "%-24s %12.3f" "start utilization" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $sizing

# ================================================================ tracks
foreach {layer x_offset x_pitch y_offset y_pitch} $routing(tracks) {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# ================================================================ pad ring
make_fake_io_site -name IOLibSite  -width 1 -height $floorplan(io_length)
make_fake_io_site -name IOLibCSite -width $floorplan(io_length) -height $floorplan(io_length)
make_io_sites \
    -horizontal_site IOLibSite \
    -vertical_site   IOLibSite \
    -corner_site     IOLibCSite \
    -offset          $floorplan(io_offset)

# Signal pads are found through the port that each one serves, supply
# pads by their master, one of each kind to an edge.
proc pad_of_port {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} { return [[$iterm getInst] getName] }
    }
    error "port $name reaches no pad"
}

set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
foreach {kind master} $supply_masters {
    set supplies($kind) {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend supplies($kind) [$inst getName] }
    }
    set supplies($kind) [lsort -dictionary $supplies($kind)]
}

set all_pads {}
foreach {edge row} {south IO_SOUTH east IO_EAST north IO_NORTH west IO_WEST} {
    set pads {}
    foreach entry $floorplan(pads,$edge) {
        if {[info exists supplies($entry)]} {
            lappend pads [lindex $supplies($entry) 0]
            set supplies($entry) [lrange $supplies($entry) 1 end]
        } else {
            lappend pads [pad_of_port $block $entry]
        }
    }
    place_pads -row $row $pads
    lappend all_pads {*}$pads
}

place_corners $floorplan(corner)
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$floorplan(io_fillers)
}

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
connect_by_abutment

# Bond pads sit outside each pad, and the ports land on them
place_bondpad -bond $floorplan(bondpad) -offset [list 5.0 -70.0] $all_pads
place_io_terminals [get_pins -of_objects [get_cells -filter "ref_name == $floorplan(bondpad)"] -filter "name == pad"]

# The bond pad's metal stack runs from Metal2 to TopMetal2. Each port
# shape is moved to Metal5 within it, since signals stay on Metal5 and
# below, while the bond pad cell keeps its top metal for bonding.
set port_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
        set shapes {}
        foreach box [$bpin getBoxes] {
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set moved [odb::dbBPin_create $bterm]
        foreach shape [lsort -unique $shapes] {
            odb::dbBox_create $moved $port_layer {*}$shape
        }
        $moved setPlacementStatus $status
    }
}
remove_io_rows

# ================================================================ macros
# Macros are found by master and ordered by instance name, which carries
# the bank or lane index. Coordinates count from the core's lower left.
set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

proc macros_of {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}

proc macro_size {block master} {
    set cell [[ord::get_db] findMaster $master]
    set dbu [$block getDbUnitsPerMicron]
    list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]
}

# Snapped to the sites and down to the rows, so that rows end flush with
# each macro and none passes the core edge
proc put_macro {name x y orientation} {
    set x [expr {round($x / $::site_width) * $::site_width + $::core_left}]
    set y [expr {floor($y / $::row_height + 1e-6) * $::row_height + $::core_bottom}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus FIRM
}

set samples [macros_of $block $design(sample_macro)]
set taps    [macros_of $block $design(tap_macro)]
set llrs    [macros_of $block $design(llr_macro)]
lassign [macro_size $block $design(sample_macro)] sample_width sample_height
lassign [macro_size $block $design(tap_macro)]    tap_width    tap_height
lassign [macro_size $block $design(llr_macro)]    llr_width    llr_height

if {[llength $samples] != 4 || [llength $llrs] != 1 || [llength $taps] < 2} {
    error "expected 4 sample banks, 1 LLR bank and 2 or 3 tap banks, found [llength $samples], [llength $llrs] and [llength $taps]"
}

# Sample banks: two stacked pairs on the west edge, each pair with its
# pins facing the channel between them
set channel $floorplan(channel)
put_macro [lindex $samples 0] 0 [expr {$core_height - $sample_height}] R0
put_macro [lindex $samples 1] 0 [expr {$core_height - 2 * $sample_height - $channel}] MX
put_macro [lindex $samples 2] 0 [expr {$sample_height + $channel}] R0
put_macro [lindex $samples 3] 0 0 MX

# Tap banks: lane 0 at the north edge, the last lane at the south edge,
# each east of the channel mouths with pins toward its lane. A third lane
# takes the middle band.
set tap_x [expr {$sample_width + $floorplan(tap_offset)}]
put_macro [lindex $taps 0] $tap_x [expr {$core_height - $tap_height}] R0
put_macro [lindex $taps end] $tap_x 0 MX
if {[llength $taps] == 3} {
    put_macro [lindex $taps 1] $tap_x [expr {($core_height - $tap_height) / 2.0}] R0
}

# LLR bank: east edge of the middle band, below lane 0, pins down
set llr_top [expr {$floorplan(llr_top) * $core_height}]
put_macro [lindex $llrs 0] [expr {$core_width - $llr_width}] [expr {$llr_top - $llr_height}] R0

# ================================================================ rows
# Rows stop a halo short of every macro, which keeps cells off their pins
# and supply straps.
cut_rows -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo)

# Soft blockages over the mouths of the two sample channels keep the
# placer from filling them with logic that the lane buses must pass.
proc blockage {block x0 y0 x1 y1} {
    set dbu [$block getDbUnitsPerMicron]
    odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

set mouth_left  [expr {$core_left + $sample_width}]
set mouth_right [expr {$mouth_left + $floorplan(mouth)}]
foreach channel_bottom [list [expr {$core_height - $sample_height - $channel}] $sample_height] {
    set y0 [expr {$core_bottom + $channel_bottom - $floorplan(halo)}]
    set y1 [expr {$core_bottom + $channel_bottom + $channel + $floorplan(halo)}]
    [blockage $block $mouth_left $y0 $mouth_right $y1] setSoft
}

# Hard blockages beside the macro ends that the buses turn around: the
# east end of each inner sample strip, passed by the bank buses between
# its channel and the middle band, and the west side of the LLR bank,
# passed by the lane 0 buses and crowded by the bank's own pin logic.
# Global routing filled these gcells while logic sat in them.
set halo $floorplan(halo)
foreach name $samples {
    set box [[$block findInst $name] getBBox]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top    [expr {[$box yMax] / double($dbu)}]
    if {$bottom - $core_bottom < $halo || $core_bottom + $core_height - $top < $halo} continue
    set x0 [expr {[$box xMax] / double($dbu) + $halo}]
    blockage $block $x0 [expr {$bottom - $halo}] [expr {$x0 + $floorplan(strip_keepout)}] [expr {$top + $halo}]
}

set box [[$block findInst [lindex $llrs 0]] getBBox]
set x1 [expr {[$box xMin] / double($dbu) - $halo}]
set y0 [expr {[$box yMin] / double($dbu) - $halo - $floorplan(llr_keepout_below)}]
set y1 [expr {[$box yMax] / double($dbu) + $halo}]
blockage $block [expr {$x1 - $floorplan(llr_keepout)}] $y0 $x1 $y1

# ================================================================ supplies
# Standard cells, SRAM macros (array and periphery on the one core supply)
# and pads join the four supply nets.
add_global_connection -net VDD -pin_pattern {^VDD$}        -power
add_global_connection -net VSS -pin_pattern {^VSS$}        -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}       -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}  -power
add_global_connection -net VSS -pin_pattern {^VSS!$}       -ground
global_connect

set_routing_layers -signal $routing(signal_bottom)-$routing(signal_top) \
                   -clock  $routing(clock_bottom)-$routing(clock_top)

# ================================================================ save
report_to macros.txt {report_design_area}
save_stage
