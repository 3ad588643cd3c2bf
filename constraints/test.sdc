# ----------------------------------------------------------------------
# test.sdc
# Scan shift clock and tester timing
# ----------------------------------------------------------------------

set scan_period 40.0

# ---------------------------------------------------------------- clock
create_clock -name scan_clk -period $scan_period [get_ports core_clk]

set_clock_uncertainty -setup 0.26 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# ---------------------------------------------------------------- mode
# Test mode selects the core_clk pad for every domain and bypasses the
# reset synchronizers, so rst_n must stay released while shifting.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]

source [file join [file dirname [info script]] environment.sdc]

# ---------------------------------------------------------------- tester
set tester_inputs  [get_ports {scan_en host_rx_data[*] host_rx_valid host_tx_ready smp_frame smp_data[*]}]
set tester_outputs [all_outputs]

# The board's budgets count from the clock at its pad, which is the
# clock's source, so no insertion delay is added to them.
set tester [list -clock scan_clk]

set_input_delay  {*}$tester -max 10.0 $tester_inputs
set_input_delay  {*}$tester -min 2.0  $tester_inputs
set_output_delay {*}$tester -max 10.0 $tester_outputs
set_output_delay {*}$tester -min 0.0  $tester_outputs
