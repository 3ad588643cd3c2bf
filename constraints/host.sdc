# ----------------------------------------------------------------------
# host.sdc
# Host link pins, system-synchronous to host_clk
# ----------------------------------------------------------------------

set host_inputs  [get_ports {host_rx_data[*] host_rx_valid host_tx_ready}]
set host_outputs [get_ports {host_rx_ready host_tx_data[*] host_tx_valid}]

# The board's budgets count from the clock at its pad, which is the
# clock's source, so no insertion delay is added to them.
set host_board [list -clock host_clk]

# ---------------------------------------------------------------- inputs
set_input_delay {*}$host_board -max 9.0 $host_inputs
set_input_delay {*}$host_board -min 2.0 $host_inputs

# ---------------------------------------------------------------- outputs
# 12 ns clock-to-out at the host, of which the pad takes about 4.2 ns
set_output_delay {*}$host_board -max 8.0 $host_outputs
set_output_delay {*}$host_board -min 0.0 $host_outputs
