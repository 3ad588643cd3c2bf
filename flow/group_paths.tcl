# ----------------------------------------------------------------------
# group_paths.tcl
# Worst setup path of each datapath group
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# Databases behind the clock tree are timed with propagated clocks and,
# where the stage extracted them, with its parasitics
set ::clock_tree_built [expr {[info exists ::env(GROUP_CLOCKS_BUILT)] && $::env(GROUP_CLOCKS_BUILT)}]
load_stage
if {[info exists ::env(GROUP_SPEF)] && $::env(GROUP_SPEF) ne ""} {
    read_spef $::env(GROUP_SPEF)
} else {
    estimate_parasitics -placement
}

# ================================================================ groups
# Name, then the objects that the paths start from or end at
set groups {
    "sample bank read"      from {*u_sample_bank_*.u_macro}
    "tap bank read"         from {*u_tap_bank.u_macro}
    "LLR bank read"         from {*u_llr_bank.u_macro}
    "sample bank forward"   from {*u_sample_bank_*.read_q*}
    "lane accumulate"       to   {*u_lane.psum_*}
    "canceller correction"  to   {*u_canceller.correction*}
    "adder tree output"     to   {*u_adder_tree.y_*}
    "mapper step scale"     to   {*u_soft_mapper.step_scale*}
}

set table [open [file join $stage(reports) group_paths.txt] w]
puts $table [format "%-22s %8s  %-60s %s" group slack startpoint endpoint]
foreach {name side pattern} $groups {
    set cells [get_cells -hierarchical $pattern]
    if {![llength $cells]} { error "group $name: no cell matches $pattern" }

    # Register ends are their data pins, so that reset recovery stays out
    if {$side eq "to"} { set cells [get_pins -of_objects $cells -filter "name == D"] }
    set paths [find_timing_paths -path_delay max -$side $cells -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "group $name: no timed path" }
    set path [lindex $paths 0]
    puts $table [format "%-22s %8.3f  %-60s %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    set file [string map {" " _} $name]
    report_to $file.txt [list report_checks -path_delay max -$side $cells -format full_clock_expanded -fields {slew cap fanout} -digits 3]
}

# The worst path of the whole core clock, whatever its group
set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -to [get_clocks core_clk]] 0]
puts $table [format "%-22s %8.3f  %-60s %s" "core_clk, any" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
close $table
