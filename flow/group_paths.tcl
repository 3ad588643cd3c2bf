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

# Sample forward to each lane in its two stages: from the read registers
# at the macro pins to the lane's slice of the lane input register, and
# from that slice into the lane
proc report_group {table name from to} {
    set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "group $name: no timed path" }
    set path [lindex $paths 0]
    puts $table [format "%-22s %8.3f  %-60s %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_to [string map {" " _ , ""} $name].txt [list report_checks -path_delay max -from $from -to $to -format full_clock_expanded -fields {slew cap fanout} -digits 3]
}

set read_cells [get_cells -hierarchical {*u_sample_bank_*.read_q*}]
set lane 0
while {[llength [set lane_cells [get_cells -quiet -hierarchical "*g_lane\\\[$lane\\\].u_lane.*"]]]} {
    set slice {}
    for {set bit [expr {48 * $lane}]} {$bit < 48 * ($lane + 1)} {incr bit} {
        lappend slice {*}[get_cells -quiet -hierarchical "*u_sequencer.lane_smp_word\\\[$bit\\\]*"]
    }
    if {![llength $slice]} { error "lane $lane: no lane input register" }
    report_group $table "sample to lane $lane input" $read_cells [get_pins -of_objects $slice -filter "name == D"]
    report_group $table "lane $lane input forward" $slice [get_pins -of_objects $lane_cells -filter "name == D"]
    incr lane
}
if {$lane < 2} { error "sample forward: found $lane lanes" }

# The worst path of the whole core clock, whatever its group
set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -to [get_clocks core_clk]] 0]
puts $table [format "%-22s %8.3f  %-60s %s" "core_clk, any" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
close $table
