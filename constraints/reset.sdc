# ----------------------------------------------------------------------
# reset.sdc
# Chip reset as an asynchronous input
# ----------------------------------------------------------------------

# rst_n is asserted at any time and released through one synchronizer per
# domain, so it is bounded in wire and buffer delay from the pad instead of
# being timed against a clock. Hold is cut because no clock launches it.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
