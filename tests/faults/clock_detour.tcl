# ----------------------------------------------------------------------
# clock_detour.tcl
# Buffer chain ahead of one core clock sink
# ----------------------------------------------------------------------

set detour(pattern) {u_core.u_sequencer.*}
set detour(cell)    sg13g2_buf_1
set detour(length)  12

read_db $::env(FLOW_IN)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $detour(cell)]

# First scan flop of the sequencer by name
set sinks {}
foreach inst [$block getInsts] {
    if {[string match $detour(pattern) [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend sinks [$inst getName]
    }
}
if {![llength $sinks]} {
    puts "no flop matches $detour(pattern)"
    exit 1
}
set sink  [$block findInst [lindex [lsort $sinks] 0]]
set clock [$sink findITerm CLK]
set net   [$clock getNet]
lassign [$sink getLocation] x y

# Chain between the leaf net and the clock pin, placed on the flop
$clock disconnect
for {set index 0} {$index < $detour(length)} {incr index} {
    set buffer [odb::dbInst_create $block $master fault_detour_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block fault_detour_net_$index]
    [$buffer findITerm X] connect $net
}
$clock connect $net

puts "$detour(length) cells of $detour(cell) ahead of [$sink getName]/CLK"
write_db $::env(FLOW_OUT)
