# ----------------------------------------------------------------------
# clock_tree.tcl
# Insertion delay and skew of the core clock tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set target(clock)     core_clk
set target(insertion) 3.5
set target(skew)      0.6

set results {}
set failed 0
proc result {ok item text} {
    lappend ::results [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
    if {!$ok} { incr ::failed }
}

proc finish {} {
    set report [open [file join $::env(FLOW_REPORTS) clock_tree.txt] w]
    foreach line $::results { puts $report $line }
    puts $report [expr {$::failed ? "FAILED: $::failed" : "PASSED"}]
    close $report
    foreach line $::results { puts $line }
    if {$::failed} { exit 1 }
}

# ================================================================ design
# Slow corner alone, with the clocks propagated through the built tree
foreach path [list $::env(FLOW_IN) $::env(FLOW_SDC)] {
    if {![file exists $path]} {
        result 0 inputs "$path is missing"
        finish
    }
}
foreach lib $kit(slow_libs) { read_liberty $lib }
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $kit(rc)
set_propagated_clock [all_clocks]

# Extracted wires where the database is routed, estimates elsewhere. The
# extraction reaches the timer through a SPEF file.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    set spef [file join $::env(FLOW_REPORTS) clock_tree.spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit(rcx)
    write_spef $spef
    read_spef $spef
    set wires "extracted"
} else {
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# ================================================================ arrivals
# Late arrival of the clock's rising edge as a rise at each pin. Insertion
# delay and skew are both read from the late arrivals, so the derate
# scales every sink alike.
proc late_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] {%f:%f} early late] != 2} { return "" }
    return $late
}

set pad ""
foreach iterm [[[$block findBTerm $target(clock)] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} { set pad [$iterm getInst] }
}
if {$pad eq ""} {
    result 0 pad "port $target(clock) reaches no pad"
    finish
}
set pad_pin [get_pins [$pad getName]/pad]
set start [late_arrival $pad_pin $target(clock)]
if {$start eq ""} {
    result 0 pad "no arrival of $target(clock) at [get_full_name $pad_pin]"
    finish
}

# Every register, latch and macro clock pin that the clock reaches. The
# SRAMs are no registers to the timer, so their clock pins are taken
# from the macros themselves.
set macros {}
set sinks [all_registers -clock_pins]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [get_cells [$inst getName]]
    dict set macros [get_full_name $macro] 0
    foreach pin [get_pins -of_objects $macro] {
        if {[get_property $pin is_clock]} { lappend sinks $pin }
    }
}

proc tied_low {name} {
    set iterm [$::block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [[$other getMTerm] getName] eq "L_LO"} { return 1 }
    }
    return 0
}

set latency {}
set missing {}
set macro_times {}
set unclocked_pins {}
set tied_pins 0
foreach pin [lsort -unique $sinks] {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]

    # Spare flops have their clock pin tied low, and are no sinks
    if {![llength $clocks] && [tied_low [get_full_name $pin]]} {
        incr tied_pins
        continue
    }
    if {![llength $clocks]} { lappend unclocked_pins [get_full_name $pin] }
    if {$target(clock) ni $clocks} continue
    set arrival [late_arrival $pin $target(clock)]
    if {$arrival eq ""} {
        lappend missing [get_full_name $pin]
        continue
    }
    set time [expr {$arrival - $start}]
    dict set latency [get_full_name $pin] $time
    set instance [get_full_name [get_property $pin instance]]
    if {[dict exists $macros $instance]} {
        lappend macro_times $time
        dict incr macros $instance
    }
}

# ================================================================ data
set unclocked [dict keys [dict filter $macros value 0]]

result [expr {[dict size $latency] > 0}] sinks \
    "[dict size $latency] pins with an arrival of $target(clock), [llength $macro_times] of them on macros, wires $wires"
result [expr {![llength $missing]}] arrivals \
    "[llength $missing] pins of $target(clock) without an arrival[expr {[llength $missing] ? ", such as [lindex $missing 0]" : ""}]"
result [expr {![llength $unclocked_pins]}] clocked \
    "[llength $unclocked_pins] register clock pins reached by no clock, $tied_pins tied low[expr {[llength $unclocked_pins] ? ", such as [lindex $unclocked_pins 0]" : ""}]"
result [expr {[dict size $macros] > 0 && ![llength $unclocked]}] macros \
    "[expr {[dict size $macros] - [llength $unclocked]}] of [dict size $macros] macros reached[expr {[llength $unclocked] ? ", not [join $unclocked {, }]" : ""}]"
if {![dict size $latency] || ![llength $macro_times]} { finish }

# ================================================================ figures
set ranked [lsort -real -stride 2 -index 1 $latency]
lassign [lrange $ranked 0 1] first_pin first
lassign [lrange $ranked end-1 end] last_pin last
set skew [expr {$last - $first}]

result [expr {$last <= $target(insertion)}] insertion \
    [format "%.3f ns at most from the pad (limit %.1f), at %s" $last $target(insertion) $last_pin]
result [expr {$skew <= $target(skew)}] skew \
    [format "%.3f ns, from %.3f at %s (limit %.1f); macro clock pins %.3f to %.3f" \
        $skew $first $first_pin $target(skew) \
        [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]

finish
