# ----------------------------------------------------------------------
# arosa_shift.sdc
# Scan shift mode constraints
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] test.sdc]
