# ----------------------------------------------------------------------
# handoff_lib.tcl
# Timing model of the routed chip at one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stamp.tcl]

# One corner to a session. With several loaded, the model of one corner
# takes clock-to-output times of another.
set corner $::env(HANDOFF_CORNER)
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }

read_db $stage(in)
read_sdc $stage(sdc)
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name $design(top)_$corner -cell_name $design(top) $stage(out)
stamp_view $stage(out) "Timing model of the routed chip at $corner"
