# ----------------------------------------------------------------------
# synth.tcl
# gatesyn script for the chip netlist
# ----------------------------------------------------------------------

# Settings come from the make include, in the environment
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set out   [setting SYNTH_OUT build/arosa/synth]
set units [setting SYNTH_UNITS]
file mkdir $out

set_thread_count [setting SYNTH_THREADS 8]

# ---------------------------------------------------------------- libraries
# Slow corner only. The standard cells come first because the first
# library sets the units, and the macros' views come last.
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
foreach lef [setting SYNTH_LEFS] { read_lef $lef }

# ---------------------------------------------------------------- cells
# Pads stay where the RTL puts them and never serve as buffers. Scan flops
# come in at the scan stage, clock gates only by instance, delay cells from
# hold repair, and the rest are physical-only cells.
set_dont_use {
    sg13g2_IOPad*
    sg13g2_sdf*
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_dlygate*
    sg13g2_antennanp
    sg13g2_decap*
    sg13g2_fill*
    sg13g2_dfrbp_2
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ---------------------------------------------------------------- rules
# Registers keep their names and polarity, so that sign-off's register
# matching and equivalence pair them with the RTL one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Pads drive the ports, so layout puts no buffers there.
set_layout_estimate -no_port_buffers

# ---------------------------------------------------------------- design
read_rtl -top [setting SYNTH_TOP arosa_chip] {*}[setting SYNTH_RTL]

if {$units ne ""} {
    set_keep_hierarchy $units
}

set sdc_dirs {}
foreach dir [setting SYNTH_SDC_DIRS] { lappend sdc_dirs -read_dir $dir }
read_sdc {*}$sdc_dirs [setting SYNTH_SDC]

# ---------------------------------------------------------------- kept cells
# Root clock gates and clock muxes are kit cells placed by the RTL. Keep
# them as they are, also a gate whose enable synthesis could prove constant.
# Pads stay even where the RTL leaves them unread, as scan_en is until
# scan insertion.
set kept_cells [get_cells -hierarchical -filter {ref_name =~ sg13g2_slgcp_* || ref_name =~ sg13g2_mux2_* || ref_name =~ sg13g2_IOPad*}]
set_dont_touch $kept_cells
puts "kit cells kept: [llength $kept_cells]"

# ---------------------------------------------------------------- build
synthesize -stages $out/stages
write_hints $out/hints

report_results                 > $out/results.txt
report_estimate -path_count 4  > $out/estimate.txt
report_checks -path_count 20   > $out/paths.txt
report_memories                > $out/memories.txt
report_cell_usage              > $out/cells.txt
report_cell_usage -flat        > $out/cells_flat.txt
report_self_check              > $out/self_check.txt

write_netlist -flat $out/synth.v

# ---------------------------------------------------------------- count by unit
# Buffers are left out of the count. Synthesis adds them for fan-out and
# wire load, and placement removes and rebuilds most of them.
proc count_units {report units} {
    set counts {}
    set module ""
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^=== (.+) ===$} $line -> name]} {
            set module [expr {$name eq "design hierarchy" ? "" : $name}]
            continue
        }
        if {$module eq ""} continue
        if {![regexp {^\s+(\d+)\s+(\S+)\s+(sg13g2_\S+)$} $line -> number area cell]} continue
        if {[string match sg13g2_IOPad* $cell]} continue
        regsub {[$].*$} $module {} base
        regsub {__.*$} $base {} base
        set unit [expr {$base in $units ? $base : "other"}]
        set kind [expr {[string match sg13g2_buf_* $cell] ? "buffers" : "logic"}]
        dict incr counts $unit,$kind $number
    }
    close $file
    return $counts
}

if {$units ne ""} {
    set counts [count_units $out/cells.txt $units]
    set table [open $out/units.txt w]
    puts $table [format "%-20s %8s %8s" unit cells buffers]
    set total 0
    set buffers 0
    foreach unit [concat $units other] {
        set logic [expr {[dict exists $counts $unit,logic] ? [dict get $counts $unit,logic] : 0}]
        set buffer [expr {[dict exists $counts $unit,buffers] ? [dict get $counts $unit,buffers] : 0}]
        puts $table [format "%-20s %8d %8d" $unit $logic $buffer]
        incr total $logic
        incr buffers $buffer
    }
    puts $table [format "%-20s %8d %8d" total $total $buffers]
    close $table
}
