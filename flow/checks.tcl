# ----------------------------------------------------------------------
# checks.tcl
# Constraint, macro and supply checks of the placed chip
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set failures {}
proc fail {text} { lappend ::failures $text }

# ================================================================ design
read_slow_views
read_db $stage(in)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ================================================================ constraints
# Every query of the SDC must find something. The queries are wrapped
# while it is read, and an empty answer is a failure.
namespace eval ::checked {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::checked::$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::checked::QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            fail "constraint matches nothing: QUERY $args"
        }
        return $found
    }]
}
read_sdc $stage(sdc)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::checked::$query ::$query
}
source $kit(rc)
estimate_parasitics -placement

# Unclocked registers and unconstrained endpoints. Spare flops have their
# clock pin tied low and carry no function, so they are the one kind of
# register that may stand unclocked; each listed pin is looked up.
proc tied_low {block name} {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [[$other getMTerm] getName] eq "L_LO"} { return 1 }
    }
    return 0
}

report_to setup.txt {check_setup -verbose -no_clock -unconstrained_endpoints -loops}
set file [open [file join $stage(reports) setup.txt]]
set warning ""
set listed 0
set spare_clocks 0
set unclocked 0
foreach line [split [read $file] \n] {
    if {[regexp {^Warning: (.*)$} $line -> text]} {
        if {$warning ne "" && $listed} { fail "constraints: $warning" }
        set warning $text
        set listed 0
        if {![regexp {There (?:are|is) (\d+) unclocked register/latch pins?} $text -> unclocked]} {
            fail "constraints: $text"
            set warning ""
        }
    } elseif {$warning ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
        if {[tied_low $block $pin]} {
            incr spare_clocks
        } else {
            incr listed
        }
    } elseif {$warning ne "" && [string trim $line] ne ""} {
        fail "constraints: unparsed line after '$warning': $line"
    }
}
if {$warning ne "" && $listed} { fail "constraints: $warning" }
if {$unclocked != $spare_clocks + $listed} { fail "constraints: $unclocked unclocked register pins, $spare_clocks of them read as tied low" }
close $file
puts "clock pins tied low: $spare_clocks"

# ================================================================ macros
# Each macro is placed and fixed, inside the core, on the manufacturing
# grid, clear of every other macro, and upright or mirrored only.
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
if {$grid <= 0} { set grid 1 }
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "macro $name is turned ([$inst getOrient])"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid at ($x $y)"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
            [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
}

# ================================================================ supplies
# Every supply pin of every cell sits on a supply net of its kind, and
# both core nets form one connected grid.
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open_pins
            if {$open_pins <= 20} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
        }
    }
}
if {$open_pins > 20} { fail "supply pins not on a supply net: $open_pins in all" }

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "grid of $net is not connected: $message"
    }
}

# ================================================================ verdict
set result [open $stage(out) w]
puts $result "checks of [file tail $stage(in)] with [file tail $stage(sdc)]"
puts $result "macros: [llength $macros]"
foreach text $failures { puts $result "FAIL $text" }
puts $result [expr {[llength $failures] ? "FAILED: [llength $failures]" : "PASSED"}]
close $result

if {[llength $failures]} {
    foreach text $failures { puts "FAIL $text" }
    exit 1
}
