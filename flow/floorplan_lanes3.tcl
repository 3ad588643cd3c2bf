# ----------------------------------------------------------------------
# floorplan_lanes3.tcl
# Floorplan additions of the three-lane derivative
# ----------------------------------------------------------------------

# Sourced by the derivative's copy of floorplan.tcl after the macros are
# placed and before the rows are cut, so the procedures and sizes of that
# script are at hand.

# ================================================================ middle tap bank
# Lane 1's tap bank moves west to the east end of the sample strips. No
# channel mouth opens at its height, so it needs no offset, and the east
# column beside it, which holds the host link, mapper, canceller and
# adder tree and carries their buses to the LLR bank, widens from 253 um
# to 348 um. At release 1.0's offset, Metal2 ran full at the bank's
# south-east corner in global routing.
#
# Its east edge stands on a gcell boundary of global routing. Where the
# edge fell 5.9 um into a gcell, that gcell kept 3 of its upright tracks,
# and it overflowed at both east corners.
set middle_tap [lindex $taps 1]
set east_edge  [expr {ceil(($core_left + $sample_width + $tap_width) / $floorplan(gcell)) * $floorplan(gcell)}]
[$block findInst $middle_tap] setPlacementStatus PLACED
put_macro $middle_tap [expr {$east_edge - $tap_width - $core_left}] [expr {($core_height - $tap_height) / 2.0}] R0

# Hard blockages beside both ends of that bank, as beside the inner strip
# ends. Lane 1's buses from the sequencer pass its west end, and the
# host link's register and reply buses pass its east end toward the LLR
# bank. Global routing ran full at its corners while logic sat there.
set box  [[$block findInst $middle_tap] getBBox]
set y0   [expr {[$box yMin] - round($floorplan(halo) * $dbu)}]
set y1   [expr {[$box yMax] + round($floorplan(halo) * $dbu)}]
set west [expr {[$box xMin] - round($floorplan(halo) * $dbu)}]
set east [expr {[$box xMax] + round($floorplan(halo) * $dbu)}]
set keep [expr {round($floorplan(strip_keepout) * $dbu)}]
odb::dbBlockage_create $block [expr {$west - $keep}] $y0 $west $y1
odb::dbBlockage_create $block $east $y0 [expr {$east + $keep}] $y1

# Rows above and below that bank stay free of cells as well, so that the
# buses that run along it toward the east column keep tracks that no
# cell's own wires take. Global routing overflowed on Metal3 in the halo
# rows at its east corners.
set lane_rows [expr {round($floorplan(middle_lanes) * $dbu)}]
odb::dbBlockage_create $block [expr {$west - $keep}] [expr {$y0 - $lane_rows}] [expr {$east + $keep}] $y0
odb::dbBlockage_create $block [expr {$west - $keep}] $y1 [expr {$east + $keep}] [expr {$y1 + $lane_rows}]
