# ----------------------------------------------------------------------
# handoff_spef.tcl
# Parasitics of the routed chip
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_db $stage(in)

# The flow's rules are nominal. The corners' SPEF files scale this one.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(rcx)
write_spef $stage(out)
