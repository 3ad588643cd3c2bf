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

# Fixed macros keep their orientation, so the status is lifted for the flip
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient $flip(orient)
$inst setPlacementStatus $status

puts "$flip(macro) mirrored to $flip(orient)"
write_db $::env(FLOW_OUT)
