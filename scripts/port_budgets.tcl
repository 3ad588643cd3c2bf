# ----------------------------------------------------------------------
# port_budgets.tcl
# Port timing of the routed chip at one corner
# ----------------------------------------------------------------------

# ================================================================ design
foreach path [list $::env(FLOW_IN) $::env(FLOW_SDC) $::env(HANDOFF_SPEF) {*}$::env(HANDOFF_LIBS)] {
    if {![file exists $path]} { error "$path is missing" }
}
set loads $::env(HANDOFF_CHECK_LOADS)

foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
read_spef $::env(HANDOFF_SPEF)

proc names {objects} {
    set names {}
    foreach object $objects { lappend names [get_full_name $object] }
    return [lsort $names]
}

set clocks  [names [all_clocks]]
set sources {}
foreach clock [all_clocks] {
    lappend sources {*}[names [get_property $clock sources]]
}

# Path of least slack among those found
proc worst_path {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
}

proc ns {seconds} { expr {$seconds * 1e9} }

# The timing model leaves path exceptions at its ports to the design that
# places it, so they are taken off here as well, with the port's own
# delays.
proc clear_port {port direction} {
    foreach clock $::clocks {
        catch {unset_${direction}_delay -clock [get_clocks $clock] $port}
    }
    catch {unset_path_exceptions -from $port}
    catch {unset_path_exceptions -to $port}
}

set out [open $::env(FLOW_OUT) w]

# ================================================================ inputs
# Each input changes at its clock's edge at the pad, against one clock at
# a time. The slack then gives the setup before the capturing edge, or
# the hold after it, that the port needs.
foreach port [names [all_inputs]] {
    puts $out "port $port input"
    if {$port in $sources} continue
    set pin [get_ports $port]
    clear_port $pin input

    foreach clock $clocks {
        set_input_delay 0 -clock [get_clocks $clock] $pin
        foreach {kind delay} {setup max hold min} {
            foreach edge {rise fall} {
                set path [worst_path -path_delay $delay -${edge}_from $pin -to [get_clocks $clock]]
                if {$path eq ""} continue
                set slack [get_property $path slack]
                set edge_time [ns [$path target_clk_time]]
                set value [expr {$kind eq "setup" ? $edge_time - $slack : -$slack - $edge_time}]
                puts $out [format "%s %s %s %s %.5f" $kind $port $clock $edge $value]
            }
        }
        unset_input_delay -clock [get_clocks $clock] $pin
    }
}

# ================================================================ outputs
# Arrival at each output from its clock's edge at the pad, at each load
foreach port [names [all_outputs]] {
    puts $out "port $port output"
    set pin [get_ports $port]
    clear_port $pin output

    foreach clock $clocks {
        set_output_delay 0 -clock [get_clocks $clock] $pin
        foreach load $loads {
            set_load $load $pin
            foreach {kind delay} {late max early min} {
                foreach edge {rise fall} {
                    set path [worst_path -path_delay $delay -from [get_clocks $clock] -${edge}_to $pin]
                    if {$path eq ""} continue
                    puts $out [format "%s %s %s %s %s %.5f" $kind $port $clock $edge $load [ns [$path data_arrival_time]]]
                }
            }
        }
        unset_output_delay -clock [get_clocks $clock] $pin
    }
}

close $out
