# ----------------------------------------------------------------------
# arosa_bist.sdc
# At-speed memory BIST constraints
# ----------------------------------------------------------------------

set constraints [file dirname [info script]]

source [file join $constraints clocks.sdc]

# ---------------------------------------------------------------- mode
# BIST runs on the functional clocks with scan off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# With scan_en held low no scan flop samples its scan data pin. Their checks
# would otherwise time the chains as paths between functional clocks.
set_disable_timing -from CLK -to SCD [get_lib_cells {*/sg13g2_sdf*}]

source [file join $constraints environment.sdc]
source [file join $constraints host.sdc]
source [file join $constraints sample.sdc]
source [file join $constraints reset.sdc]
source [file join $constraints status.sdc]
