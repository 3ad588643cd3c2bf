# ----------------------------------------------------------------------
# power.tcl
# Slow-corner power of the routed chip by workload
# ----------------------------------------------------------------------

set power(dir)   $::env(POWER_DIR)
set power(run)   $::env(POWER_RUN)
set power(runs)  $::env(POWER_RUNS)
set power(scope) arosa_power_tb/bench/dut
set power(top)   arosa_chip

# Ratios of the plan's power targets, and the share of pins that the
# activity of the netlist must reach
set target(idle_share)    0.15
set target(partial_share) 0.60
set target(coverage)      0.95

set results {}
set failed 0
proc result {ok item text} {
    lappend ::results [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
    if {!$ok} { incr ::failed }
}

# Results go to the screen and the report, after the table. Details go to
# the report alone.
proc finish {report {table {}} {details {}}} {
    set verdict [expr {$::failed ? "FAILED: $::failed" : "PASSED"}]
    set out [open $report w]
    foreach line [concat $table $::results [list $verdict] $details] { puts $out $line }
    close $out
    foreach line [concat $table $::results [list $verdict]] { puts $line }
    exit [expr {$::failed ? 1 : 0}]
}

proc mw {watts} { format %.3f [expr {$watts * 1e3}] }

# ================================================================ summary
# Without a run, the figures of every run are put together, the ratios
# are checked and the report is written.
if {$power(run) eq ""} {
    set report [file join $power(dir) power.txt]
    foreach run $power(runs) {
        set path [file join $power(dir) $run.figures]
        if {![file exists $path]} {
            result 0 $run "no figures, $path is missing"
            continue
        }
        set in [open $path]
        array set figure [read $in]
        close $in
    }
    if {$failed} { finish $report }

    foreach run $power(runs) {
        set length($run) [expr {$figure($run,end) - $figure($run,start)}]
        set core($run)   [expr {$figure($run,total) - $figure($run,pad)}]
    }

    set table {}
    lappend table "Power of the routed chip at slow_1p08V_125C in mW, with extracted parasitics and"
    lappend table "the activity of the routed netlist over each run's window"
    lappend table ""
    lappend table [format "%-9s %21s %8s %8s %9s %9s %8s %8s %8s" \
        Run "Window (ns)" Length Total "Std cells" "Clock net" SRAM Pads Core]
    foreach run $power(runs) {
        lappend table [format "%-9s %10.0f-%-10.0f %8.0f %8s %9s %9s %8s %8s %8s" $run \
            $figure($run,start) $figure($run,end) $length($run) \
            [mw $figure($run,total)] [mw $figure($run,cells)] [mw $figure($run,clock)] \
            [mw $figure($run,macro)] [mw $figure($run,pad)] [mw $core($run)]]
    }
    lappend table ""

    # The partial run takes fewer cycles for the same blocks. At the block
    # rate of full load it therefore spends the rest of the workload's
    # window in the idle state, which the idle run measures.
    set gap [expr {max(0.0, $length(workload) - $length(partial))}]
    set partial_rate [expr {($core(partial) * $length(partial) + $core(idle) * $gap) \
        / ($length(partial) + $gap)}]
    lappend table [format "Partial load at the full-load block rate: %.0f ns busy and %.0f ns idle, %s mW core" \
        $length(partial) $gap [mw $partial_rate]]
    foreach run $power(runs) {
        if {$figure($run,limited)} {
            lappend table "The $run window was cut to the window limit, so the runs cover different work."
        }
    }
    lappend table ""

    set idle_share    [expr {$figure(idle,cells) / $figure(workload,cells)}]
    set partial_share [expr {$partial_rate / $core(workload)}]
    set busy_share    [expr {$core(partial) / $core(workload)}]
    result [expr {$idle_share <= $target(idle_share)}] idle \
        [format "standard cells %.1f%% of full load (%s of %s mW), limit %.0f%%" \
            [expr {100 * $idle_share}] [mw $figure(idle,cells)] [mw $figure(workload,cells)] \
            [expr {100 * $target(idle_share)}]]
    result [expr {$partial_share <= $target(partial_share)}] partial \
        [format "core with SRAMs %.1f%% of full load (%s of %s mW), limit %.0f%%, busy window alone %.1f%%" \
            [expr {100 * $partial_share}] [mw $partial_rate] [mw $core(workload)] \
            [expr {100 * $target(partial_share)}] [expr {100 * $busy_share}]]

    # Units that dominate each run
    set details {}
    foreach run $power(runs) {
        lappend details "" "Units and clock branches of the $run run in mW"
        set in [open [file join $power(dir) $run.units]]
        lappend details {*}[split [string trimright [read $in]] "\n"]
        close $in
    }
    finish $report $table $details
}

# ================================================================ inputs
set run $power(run)
set inputs [list $::env(POWER_NETLIST) $::env(POWER_SPEF) $::env(POWER_SDC) \
    [file join $power(dir) $run.saif] [file join $power(dir) $run.log] {*}$::env(KIT_SLOW_LIBS)]
foreach path $inputs {
    if {![file exists $path] || [file size $path] == 0} {
        result 0 inputs "$path is missing or empty"
    }
}
if {$failed} { finish [file join $power(dir) $run.check] }

# ================================================================ window
# The simulation log gives the window, and the run must not have failed
# inside it.
set window(start)   ""
set window(end)     ""
set window(limited) 0
set printed(start)  ""
set printed(end)    ""
set bench_failed    0
set in [open [file join $power(dir) $run.log]]
while {[gets $in line] >= 0} {
    if {[regexp {^POWER window_(start|end)_ns ([0-9.]+)} $line -> edge value]} {
        set window($edge) $value
    }
    regexp {^POWER window_limited ([01])} $line -> window(limited)
    if {[regexp {^FIGURE [a-z]+_(start|end)_ns ([0-9]+)} $line -> edge value]} {
        set printed($edge) $value
    }
    if {[string match "BENCH FAIL*" $line] || [string match "*%Error*" $line]} {
        set bench_failed 1
    }
}
close $in
result [expr {!$bench_failed}] bench "$run run of the netlist without a failure in its window"
result [expr {$window(start) ne "" && $window(end) ne "" && $window(end) > $window(start)}] window \
    "$run window $window(start) to $window(end) ns"
if {$failed} { finish [file join $power(dir) $run.check] }

# Where the testbench prints its own window, the two must agree
set agree 1
foreach edge {start end} {
    if {$printed($edge) ne "" && !($edge eq "end" && $window(limited))} {
        set agree [expr {$agree && abs(round($window($edge)) - $printed($edge)) <= 1}]
    }
}
result $agree printed [expr {$printed(start) eq "" ? "the $run run prints no window of its own" \
    : "the $run run prints $printed(start) to $printed(end) ns"}]
if {$failed} { finish [file join $power(dir) $run.check] }

# ================================================================ design
foreach lib $::env(KIT_SLOW_LIBS) { read_liberty $lib }
read_verilog $::env(POWER_NETLIST)
link_design $power(top)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# The extraction also holds the bond pad nets, which the netlist leaves out
suppress_msg 1648 1650
read_spef $::env(POWER_SPEF)
unsuppress_msg 1648 1650

# Macro outputs that nothing reads drive nets without wires, which the
# extraction leaves out
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set missing 0
foreach line [split $text "\n"] {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    if {[get_pins -quiet -of_objects $net -filter "direction == input"] ne ""
        || [get_ports -quiet -of_objects $net] ne ""} { incr missing }
}
result [expr {$missing == 0}] parasitics "$missing driven nets without extracted parasitics"

# ================================================================ activity
# The simulator's activity file counts time from zero and toggles from
# the window start, so its duration is cut to the window. It also holds
# the testbench's package as a second top scope, which the reader refuses.
set saif        [file join $power(dir) $run.saif]
set window_saif [file join $power(dir) $run.window.saif]
set start_ps    [expr {round($window(start) * 1000.0)}]
set end_ps      [expr {round($window(end) * 1000.0)}]
set scope_top   [lindex [split $power(scope) /] 0]
set in  [open $saif]
set out [open $window_saif w]
set duration ""
set keep 1
while {[gets $in line] >= 0} {
    if {[regexp {^\(DURATION ([0-9]+)\)} $line -> duration]} {
        puts $out "(DURATION [expr {$duration - $start_ps}])"
        continue
    }
    if {[regexp {^ \(INSTANCE (\S+)} $line -> name]} {
        set keep [expr {$name eq $scope_top}]
    }
    if {$keep || $line eq ")"} { puts $out $line }
}
close $in
close $out
result [expr {$duration ne "" && abs($duration - $end_ps) <= 1}] duration \
    "activity file ends at [expr {$duration eq "" ? "no time" : "$duration ps"}], window at $end_ps ps"
if {$failed} { finish [file join $power(dir) $run.check] }

read_saif -scope $power(scope) $window_saif
file delete $window_saif

with_output_to_variable text { report_activity_annotation }
set annotated 0
set unannotated 0
regexp {saif +([0-9]+)} $text -> annotated
regexp {unannotated +([0-9]+)} $text -> unannotated
set coverage [expr {$annotated / double(max(1, $annotated + $unannotated))}]
result [expr {$coverage >= $target(coverage)}] activity \
    [format "%.1f%% of pins from the simulation (%d of %d), at least %.0f%%" \
        [expr {100 * $coverage}] $annotated [expr {$annotated + $unannotated}] [expr {100 * $target(coverage)}]]
if {$failed} { finish [file join $power(dir) $run.check] }

# ================================================================ power
report_power -digits 6 > [file join $power(dir) $run.power.rpt]

package require json
with_output_to_variable text { report_power -format json -digits 9 }
set groups [json::json2dict $text]
proc group {name} { dict get $::groups $name total }

set figure($run,start)   $window(start)
set figure($run,end)     $window(end)
set figure($run,limited) $window(limited)
set figure($run,total)   [group Total]
set figure($run,cells)   [expr {[group Sequential] + [group Combinational] + [group Clock]}]
set figure($run,clock)   [group Clock]
set figure($run,macro)   [group Macro]
set figure($run,pad)     [group Pad]
set figure($run,coverage) $coverage

# ================================================================ units
# Every cell is given to the unit of its own name, or else to the unit of
# the cells that it drives. A cell whose loads lie in several units
# counts as shared. The clock tree is the clock gates and the cells that
# drive only clock pins and other cells of the tree, which leaves out
# the test enable of the gates.
proc unit_of_name {name} {
    if {[string match u_pad* $name]} { return pads }
    if {![string match u_core.* $name]} { return "" }
    set parts [split [string range $name 7 end] .]
    if {[string match g_* [lindex $parts 0]]} {
        return [join [lrange $parts 0 1] .]
    }
    return [lindex $parts 0]
}

proc load_pins {inst} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        lappend loads {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[get_ports -quiet -of_objects $net] ne ""} { lappend loads port }
    }
    return $loads
}

proc unit_of {inst} {
    set name [get_full_name $inst]
    if {[info exists ::unit($name)]} { return $::unit($name) }
    set own [unit_of_name $name]
    if {$own ne ""} {
        set ::unit($name) $own
        return $own
    }
    set ::unit($name) shared
    set found {}
    foreach load [load_pins $inst] {
        set load_unit [expr {$load eq "port" ? "pads" : [unit_of [get_cells -of_objects $load]]}]
        if {[lsearch -exact $found $load_unit] < 0} { lappend found $load_unit }
    }
    set ::unit($name) [expr {[llength $found] == 1 ? [lindex $found 0] : "shared"}]
    return $::unit($name)
}

proc in_clock_tree {inst} {
    set name [get_full_name $inst]
    if {[info exists ::tree($name)]} { return $::tree($name) }
    if {[get_property $inst is_clock_gate]} { return [set ::tree($name) 1] }
    set ::tree($name) 0
    set loads [load_pins $inst]
    if {$loads eq "" || [get_property $inst is_memory]} { return 0 }
    foreach load $loads {
        if {$load eq "port"} { return 0 }
        if {[get_property $load is_register_clock] || [get_property $load is_clock]} continue
        set cell [get_cells -of_objects $load]
        if {[get_property $cell is_clock_gate] || ![in_clock_tree $cell]} { return 0 }
    }
    return [set ::tree($name) 1]
}

proc clock_pin {inst} {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} { return $pin }
    }
    return ""
}

# ================================================================ clock branches
# A branch starts at a clock pad or at the output of a clock gate. Tree
# buffers and inverters pass it on, and a test clock mux passes on the
# clock of its functional input A0.
proc source_name {inst} {
    set name [get_full_name $inst]
    if {[regexp {^u_pad_(.+)$} $name -> port]} { return $port }
    regsub {^u_core\.(u_clocking\.)?} $name {} name
    regsub {\.u_cell$} $name {} name
    return $name
}

proc branch_of_net {net} {
    set key [get_full_name $net]
    if {[info exists ::branch_net($key)]} { return $::branch_net($key) }
    set ::branch_net($key) unknown
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { return unknown }
    set inst [get_cells -of_objects $driver]

    # Spare flops have their clock pin tied low
    if {[get_property $inst ref_name] eq "sg13g2_tielo"} { return [set ::branch_net($key) spare] }
    if {[get_property $inst is_clock_gate] || [string match u_pad* [get_full_name $inst]]} {
        return [set ::branch_net($key) [source_name $inst]]
    }
    if {![in_clock_tree $inst]} { return unknown }
    set input [get_pins -quiet -of_objects $inst -filter "direction == input && name == A0"]
    if {$input eq ""} { set input [get_pins -quiet -of_objects $inst -filter "direction == input"] }
    if {[llength $input] != 1} { return unknown }
    return [set ::branch_net($key) [branch_of_net [get_nets -of_objects $input]]]
}

proc branch_of {inst kind} {
    if {$kind eq "clock" && [get_property $inst is_clock_gate]} { return [source_name $inst] }
    set pin [expr {$kind in {registers macro} ? [clock_pin $inst] : ""}]
    if {$kind eq "clock"} {
        set pin [get_pins -quiet -of_objects $inst -filter "direction == input && name == A0"]
        if {$pin eq ""} { set pin [get_pins -quiet -of_objects $inst -filter "direction == input"] }
        if {[llength $pin] != 1} { set pin "" }
    }
    if {$pin eq ""} { return unknown }
    return [branch_of_net [get_nets -of_objects $pin]]
}

# ================================================================ power by cell
# Each cell's internal, switching and leakage power, by unit and by branch
set scene [sta::cmd_scene]
set components {internal switching leakage}
set registers {}
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set owner [unit_of $inst]
    if {[get_property $inst is_memory]} {
        set kind macro
    } elseif {[string match u_pad* $name]} {
        set kind pad
    } elseif {[in_clock_tree $inst]} {
        set kind clock
    } elseif {[clock_pin $inst] ne ""} {
        set kind registers
        lappend registers $inst
    } else {
        set kind logic
    }
    set values [sta::instance_power $inst $scene]
    set total [lindex $values 3]
    set cell_unit($name) $owner
    lappend instance_power [list $name $total]

    switch $kind {
        clock - registers - macro { set branch [branch_of $inst $kind] }
        pad     { set branch pads }
        default { set branch logic }
    }
    set cell_branch($name) $branch
    foreach key [list "unit,$owner" "branch,$branch"] {
        if {![info exists sum($key,total)]} {
            foreach column {clock_pins registers clock logic macro pad internal switching leakage cells total count} {
                set sum($key,$column) 0.0
            }
        }
        set sum($key,$kind)  [expr {$sum($key,$kind) + $total}]
        set sum($key,total)  [expr {$sum($key,total) + $total}]
        if {$kind ni {macro pad}} {
            foreach component $components value [lrange $values 0 2] {
                set sum($key,$component) [expr {$sum($key,$component) + $value}]
            }
            set sum($key,cells) [expr {$sum($key,cells) + $total}]
        }
        if {$kind eq "registers"} { set sum($key,count) [expr {$sum($key,count) + 1}] }
    }
}

# The cells of the tables must add up to the timer's own total, and every
# register and tree cell must be traced to its clock source
set cells_sum 0.0
foreach key [array names sum unit,*,cells] { set cells_sum [expr {$cells_sum + $sum($key)}] }
result [expr {abs($cells_sum - $figure($run,cells)) <= 0.005 * $figure($run,cells)}] cells \
    "standard cells by unit add up to [mw $cells_sum] mW, the timer gives [mw $figure($run,cells)] mW"
set untraced [info exists sum(branch,unknown,total)]
result [expr {!$untraced}] branches [expr {$untraced ? "[mw $sum(branch,unknown,total)] mW in cells of no traced clock branch" \
    : "every register and tree cell traced to its clock source"}]

# ================================================================ register clock pins
# With every other pin of the registers held still at its own duty, the
# internal power left in a register is that of its clock pin.
# The duties are all read before the first change, because each change
# makes the timer propagate every activity again at the next reading.
set still {}
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ni {input output}} continue
        if {[get_property $pin is_register_clock]} continue
        lappend still $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $still {
    set_power_activity -pins $pin -density 0 -duty $duty
}
foreach inst $registers {
    set name [get_full_name $inst]
    set clock_pins [lindex [sta::instance_power $inst $scene] 0]
    foreach key [list "unit,$cell_unit($name)" "branch,$cell_branch($name)"] {
        set sum($key,clock_pins) [expr {$sum($key,clock_pins) + $clock_pins}]
        set sum($key,registers)  [expr {$sum($key,registers) - $clock_pins}]
    }
}

# ================================================================ tables
proc table {prefix title} {
    set rows {}
    set width [string length $title]
    foreach key [array names ::sum "$prefix,*,total"] {
        set name [lindex [split $key ,] 1]
        lappend rows [list $name $::sum($key)]
        set width [expr {max($width, [string length $name])}]
    }
    set lines [list [format "%-*s %5s %8s %8s %8s %8s %8s %8s %8s %8s %8s" $width $title \
        Flops "Clk pins" Regs Tree Logic Internal Switch Leakage Cells SRAM]]
    foreach row [lsort -real -decreasing -index 1 $rows] {
        set name [lindex $row 0]
        set key "$prefix,$name"
        if {$::sum($key,cells) < 1e-9 && $::sum($key,macro) < 1e-9} continue
        set line [format "%-*s %5d" $width $name [expr {int($::sum($key,count))}]]
        foreach column {clock_pins registers clock logic internal switching leakage cells macro} {
            append line [format " %8s" [mw $::sum($key,$column)]]
        }
        lappend lines $line
    }
    return $lines
}

set out [open [file join $power(dir) $run.units] w]
puts $out [join [table unit Unit] "\n"]
puts $out ""
puts $out [join [table branch "Clock branch"] "\n"]
close $out

set out [open [file join $power(dir) $run.power.rpt] a]
puts $out "\nLargest instances (mW)"
foreach row [lrange [lsort -real -decreasing -index 1 $instance_power] 0 29] {
    puts $out [format "%10s  %s" [mw [lindex $row 1]] [lindex $row 0]]
}
close $out

# ================================================================ figures
set out [open [file join $power(dir) $run.figures] w]
foreach key [lsort [array names figure]] { puts $out [list $key $figure($key)] }
close $out
finish [file join $power(dir) $run.check]
