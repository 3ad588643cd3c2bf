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

# ================================================================ clock offsets
# Sink groups clocked late on purpose, each a name, the buffer that delays
# it behind its leaf and the registers that it holds.
#
# Sample bank read. The macro's read takes 6.4 to 6.7 ns of the period and
# the read registers stand at its pins with nothing between, so the tree
# left the read 0.02 ns after routing. One buffer (about 0.1 ns) gives
# it margin. The registers' next stage, the sample path to the lanes, has
# 2.9 ns to spare, and their hold from the macro's clock-to-output is far
# from binding at the fast corner.
set offsets(groups) {
    sample_read sg13g2_buf_1 {u_core.u_sample_bank_*.read_q*}
}
