# ----------------------------------------------------------------------
# offsets.tcl
# Clock offsets and macro clock pins behind the tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_stage {slow fast}

set block [ord::get_db_block]

set_routing_layers -signal $routing(signal_bottom)-$routing(signal_top) \
                   -clock  $routing(clock_bottom)-$routing(clock_top)
foreach {layer adjustment} $routing(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

estimate_parasitics -placement
report_to slack_before.txt {report_worst_slack -max -digits 3}

# ================================================================ macro clock pins
# Each SRAM wrapper ties a port's BIST clock to its clock, and the kit's
# models read through either pin. Where the tree builder gave the two pins
# leaves of their own, the BIST clock joins the clock's leaf, and the
# buffers that are then left without a load go.
proc remove_unloaded {net} {
    while {$net ne "NULL"} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads > 0 || $driver eq ""} return
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        puts "removed [$driver getName], which drove only [$net getName]"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net [expr {$input eq "" ? "NULL" : $input}]
    }
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set joined 0
foreach inst $macros {
    foreach port {A B} {
        set bist_clock [$inst findITerm ${port}_BIST_CLK]
        if {$bist_clock eq "NULL"} continue
        set clock_net [[$inst findITerm ${port}_CLK] getNet]
        set old_net [$bist_clock getNet]
        if {$old_net eq $clock_net} continue
        $bist_clock disconnect
        $bist_clock connect $clock_net
        remove_unloaded $old_net
        incr joined
    }
}
set report [open [file join $stage(reports) joined_clock_pins.txt] w]
puts $report "BIST clock pins joined to their port's clock leaf: $joined"
close $report

# ================================================================ offsets
# Each group's clock pins move behind one buffer on every leaf net that
# reaches them, so the group takes its clock one buffer later than the
# rest of that leaf.
set report [open [file join $stage(reports) offsets.txt] w]
puts $report [format "%-16s %-16s %8s %8s" group buffer nets sinks]
foreach {name cell pattern} $offsets(groups) {
    set by_net [dict create]
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        if {![[$inst getMaster] isSequential]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { error "offset $name: [$inst getName] has no clock net" }
        dict lappend by_net [[$clock getNet] getName] "[$inst getName]/CLK"
    }
    if {![dict size $by_net]} { error "offset $name: no register matches $pattern" }

    set index 0
    set sinks 0
    dict for {net pins} $by_net {
        insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
            -buffer_name offset_${name}_$index -net_name offset_${name}_$index
        incr index
        incr sinks [llength $pins]
    }
    puts $report [format "%-16s %-16s %8d %8d" $name $cell $index $sinks]
}
close $report

detailed_placement
estimate_parasitics -placement
report_to slack_offset.txt {report_worst_slack -max -digits 3}

# ================================================================ timing repair
repair_design
repair_timing -setup -skip_pin_swap
repair_hold

detailed_placement
check_placement

# ================================================================ reports
estimate_parasitics -placement
report_to timing.txt     {report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3}
report_to hold_fast.txt  {report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 3}
report_to slack.txt      {report_worst_slack -max -digits 3}
report_to hold_slack.txt {report_worst_slack -min -digits 3}
report_to tns.txt        {report_tns -digits 3}
report_to area.txt       {report_design_area}
report_to limits.txt     {report_check_types -max_slew -max_capacitance -max_fanout -violators}

save_stage
