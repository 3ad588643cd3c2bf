# ----------------------------------------------------------------------
# flipped_tap_bank.tcl
# Lane 1's tap bank mirrored, pins away from its lane
# ----------------------------------------------------------------------

set flip(macro)  {u_core.g_lane\[1\].u_lane.u_tap_bank.u_macro}
set flip(orient) MX

read_db $::env(FLOW_IN)
set inst [[ord::get_db_block] findInst $flip(macro)]
if {$inst eq "NULL"} {
    puts "no instance $flip(macro)"
    exit 1
}

# Fixed macros keep their orientation, so the status is lifted for the
# flip. The bank is then moved back onto its old box, so that only the
# side of its pins changes.
set status [$inst getPlacementStatus]
set box    [$inst getBBox]
set x_min  [$box xMin]
set y_min  [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient $flip(orient)
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $x_min - [$box xMin]}] [expr {$y + $y_min - [$box yMin]}]
$inst setPlacementStatus $status

puts "$flip(macro) mirrored to $flip(orient)"
write_db $::env(FLOW_OUT)
