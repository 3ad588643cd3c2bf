# ----------------------------------------------------------------------
# status.sdc
# BIST status pins as static outputs
# ----------------------------------------------------------------------

set status_outputs [get_ports {bist_done bist_fail bist_bank[*]}]

# The BIST pins change once, at the end of a BIST, and a tester reads them
# after bist_done has risen. Their budget is a clock-to-out of 12 ns from
# the core_clk pad, above one period because the output pad alone takes
# about 4.8 ns into the board's 10 pF, so they are bounded by a maximum
# delay instead of an output delay against the next edge.
set_max_delay 12.0 -from [get_clocks core_clk] -to $status_outputs

# No register outside samples them on a core_clk edge, so there is no hold
# check to keep.
set_false_path -hold -to $status_outputs
