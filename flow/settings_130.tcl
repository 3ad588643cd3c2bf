# ----------------------------------------------------------------------
# settings_130.tcl
# Layout settings of the 130 MHz speed grade
# ----------------------------------------------------------------------

# Read after settings.tcl by the arosa_130 build alone, whose copy of the
# flow sources it, so release 1.0 keeps its own settings. The Makefile
# reads the period from here for the constraints, the design description,
# the netlist runs and the power runs of the grade.

# ================================================================ clocks
set grade(name)        arosa_130
set grade(core_period) 7.692
