# ----------------------------------------------------------------------
# handoff_sdc.tcl
# Constraints of one mode as one file
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stamp.tcl]

set mode $::env(HANDOFF_MODE)

read_slow_views
read_db $stage(in)
read_sdc $stage(sdc)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $stage(out)

# ================================================================ corners
# The writer names library cells with the library that it read, the slow
# one here. They are written as */CELL so that the file reads at every
# corner.
set in [open $stage(out)]
set text [read $in]
close $in
regsub -all {get_lib_cells \{[^/\{\}]+/} $text "get_lib_cells \{*/" text
set out [open $stage(out) w]
puts -nonewline $out $text
close $out

stamp_view $stage(out) "Constraints of the routed chip in $mode mode"
