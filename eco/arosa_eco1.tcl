# ----------------------------------------------------------------------
# arosa_eco1.tcl
# Metal revision 1: DROPS clear and revision in ID
# ----------------------------------------------------------------------

# The cells named here are those of the release 1.0 netlist, which the
# frozen RTL and scripts rebuild exactly. Each is checked for its cell
# type before it is used, and equivalence with the revised RTL's
# synthesis proves the whole change.

# ================================================================ spare logic
# Gates built from the free spares of the group nearest a point. An AND
# takes the first of these that the group still has: a21o with B1 low,
# mux2 with A0 low, nand2 and inv, a21oi with B1 low and a nor2 as the
# inverter.
proc spare_in {point masters} {
    foreach group [groups_by_distance $point] {
        set found {}
        foreach master $masters {
            set inst [free_spare $group $master $found]
            if {$inst eq ""} { set found {}; break }
            lappend found $inst
        }
        if {[llength $found]} { return [lmap inst $found { take $inst }] }
    }
    error "metal ECO: no group has a free [join $masters { and }]"
}

proc spare_and {point a b name} {
    set out [new_net $name]
    foreach group [groups_by_distance $point] {
        if {[set gate [free_spare $group sg13g2_a21o_1]] ne ""} {
            take $gate
            connect $gate A1 $a
            connect $gate A2 $b
            connect $gate X  $out
            return $out
        }
        if {[set gate [free_spare $group sg13g2_mux2_1]] ne ""} {
            take $gate
            connect $gate A1 $a
            connect $gate S  $b
            connect $gate X  $out
            return $out
        }
        set nand [free_spare $group sg13g2_nand2_2]
        set inv  [free_spare $group sg13g2_inv_2]
        if {$nand ne "" && $inv ne ""} {
            take $nand
            take $inv
            set middle [new_net ${name}_n]
            connect $nand A $a
            connect $nand B $b
            connect $nand Y $middle
            connect $inv  A $middle
            connect $inv  Y $out
            return $out
        }
        set nand [free_spare $group sg13g2_a21oi_1]
        set inv  [free_spare $group sg13g2_nor2_2]
        if {$nand ne "" && $inv ne ""} {
            take $nand
            take $inv
            set middle [new_net ${name}_n]
            connect $nand A1 $a
            connect $nand A2 $b
            connect $nand Y  $middle
            connect $inv  A  $middle
            connect $inv  Y  $out
            return $out
        }
    }
    error "metal ECO: no spare left for $name"
}

# ================================================================ wake of the sequencer branch
# The sequencer's root gate must open in the cycle of the register
# write, so its enable takes the parser's last-byte state as the register
# branch's does: enable = old enable or write_coming, built as
# nand2(inv(old enable), write_coming_n).
set enable_flop   [cell {u_core.u_clocking.sequencer_enable_q$_SDFF_PP1_} sg13g2_sdfrbpq_1]
set coming_n_gate [cell _38911_ sg13g2_nand2_1]
set coming_n      [pin_net $coming_n_gate Y]
set enable_gate   [cell _74137_ sg13g2_nand2_2]
if {[pin_net $enable_gate Y] ne [pin_net $enable_flop D]} { error "metal ECO: _74137_ does not drive the sequencer enable" }

set old_enable [cut_d $enable_flop eco_sequencer_enable]
lassign [spare_in [center [list $enable_gate]] {sg13g2_inv_2 sg13g2_nand2_2}] inverter nand
set old_enable_n [new_net eco_sequencer_enable_n]
connect $inverter A $old_enable
connect $inverter Y $old_enable_n
connect $nand A $old_enable_n
connect $nand B $coming_n
connect $nand Y [pin_net $enable_flop D]

# ================================================================ drop count clear
# _72539_ is the sticky clear decode, !(reg_write & address == CMD &
# data[3]). Its buffered copies reach the drop count, whose next state
# becomes: clear ? (drop met ? 1 : 0) : next state of release 1.0.
set clear_gate [cell _72539_ sg13g2_nand2b_1]
if {[[pin_net $clear_gate B] getName] ne {u_core.u_host_link.u_parser.reg_write_data\[3\]}} {
    error "metal ECO: _72539_ does not decode CMD bit 3"
}
set drop_event [cell {u_core.u_sequencer.u_ring.drop_event$_DFF_PN0_} sg13g2_sdfrbpq_1]
set drop_flops {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend drop_flops [cell "u_core.u_sequencer.u_ring.drops\\\[$bit\\\]\$_DFFE_PN0P_" sg13g2_sdfrbpq_1]
}
set drops_point [center $drop_flops]

# Two buffers share the 16 loads, within the kit's fan-out limit of 8
set clear_n {}
foreach buffer [spare_in $drops_point {sg13g2_buf_4 sg13g2_buf_4}] {
    set net [new_net eco_flag_clear_n_[llength $clear_n]]
    connect $buffer A [pin_net $clear_gate Y]
    connect $buffer X $net
    lappend clear_n $net
}

# A drop met by the clear: counted on the edge before (drop_event) or on
# the clear's own edge (drop_event's next state)
lassign [spare_in [center [list $drop_event]] {sg13g2_a21o_1}] meet_gate
set meet [new_net eco_drop_met]
connect $meet_gate A1 [pin_net $drop_event Q]
connect $meet_gate A2 [tie_net [group_of $meet_gate] sg13g2_tiehi]
connect $meet_gate B1 [pin_net $drop_event D]
connect $meet_gate X  $meet

lassign [spare_in [center [list [lindex $drop_flops 0]]] {sg13g2_mux2_1}] bit_mux
set old [cut_d [lindex $drop_flops 0] eco_drops_d_0]
connect $bit_mux A0 $meet
connect $bit_mux A1 $old
connect $bit_mux S  [lindex $clear_n 0]
connect $bit_mux X  [pin_net [lindex $drop_flops 0] D]

for {set bit 1} {$bit < 16} {incr bit} {
    set flop [lindex $drop_flops $bit]
    set old  [pin_net $flop D]
    set next [spare_and [center [list $flop]] $old [lindex $clear_n [expr {$bit / 8}]] eco_drops_d_$bit]
    connect $flop D $next
}

# ================================================================ ID revision
# ID bit 4 reads 1: the reply register's next state becomes
# (reg_read & address == 0) | next state of release 1.0, whose read
# data bit 4 is 0 at address 0.
set reply_flop [cell {u_core.u_host_link.u_builder.reply_data_q\[4\]$_DFFE_PN0P_} sg13g2_sdfrbpq_1]
set read_flop  [cell {u_core.u_host_link.u_parser.reg_read$_DFF_PN0_} sg13g2_sdfrbpq_1]
set address {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend address [pin_net [cell "u_core.u_host_link.u_parser.reg_address\\\[$bit\\\]\$_DFFE_PN0P_" sg13g2_sdfrbpq_1] Q]
}
set id_point [center [list $reply_flop $read_flop]]

set zero_pairs {}
foreach {low high} $address {
    lassign [spare_in $id_point {sg13g2_nor2_2}] gate
    set net [new_net eco_id_zero_[llength $zero_pairs]]
    connect $gate A $low
    connect $gate B $high
    connect $gate Y $net
    lappend zero_pairs $net
}
set zero_halves {}
foreach {first second} $zero_pairs {
    lassign [spare_in $id_point {sg13g2_nand2_2}] gate
    set net [new_net eco_id_nonzero_[llength $zero_halves]]
    connect $gate A $first
    connect $gate B $second
    connect $gate Y $net
    lappend zero_halves $net
}
lassign [spare_in $id_point {sg13g2_a21oi_1}] gate
set is_id [new_net eco_id_address]
connect $gate A1 [lindex $zero_halves 0]
connect $gate A2 [tie_net [group_of $gate] sg13g2_tiehi]
connect $gate B1 [lindex $zero_halves 1]
connect $gate Y  $is_id

lassign [spare_in $id_point {sg13g2_a21o_1}] gate
set old [cut_d $reply_flop eco_reply_data_d_4]
connect $gate A1 $is_id
connect $gate A2 [pin_net $read_flop Q]
connect $gate B1 $old
connect $gate X  [pin_net $reply_flop D]
