# ----------------------------------------------------------------------
# turned_macro.tcl
# One SRAM turned by 90 degrees
# ----------------------------------------------------------------------

set turn(macro)  u_core.u_llr_bank.u_macro
set turn(orient) R90

read_db $::env(FLOW_IN)
set inst [[ord::get_db_block] findInst $turn(macro)]
if {$inst eq "NULL"} {
    puts "no instance $turn(macro)"
    exit 1
}

# Fixed macros keep their orientation, so the status is lifted for the turn
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient $turn(orient)
$inst setPlacementStatus $status

puts "$turn(macro) turned to $turn(orient)"
write_db $::env(FLOW_OUT)
