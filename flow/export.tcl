# ----------------------------------------------------------------------
# export.tcl
# Open database of the final DEF for sign-off
# ----------------------------------------------------------------------

foreach lef $::env(KIT_LEFS) { read_lef $lef }
read_def $::env(FLOW_IN)
write_db $::env(FLOW_OUT)
