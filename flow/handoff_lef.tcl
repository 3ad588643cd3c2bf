# ----------------------------------------------------------------------
# handoff_lef.tcl
# Abstract of the routed chip
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stamp.tcl]

read_db $stage(in)

# Every layer in use is blocked over the die, since nothing is routed
# across a padded chip. The pins are the bond pads.
write_abstract_lef -bloat_occupied_layers $stage(out)
stamp_view $stage(out) "Abstract of the routed chip"
