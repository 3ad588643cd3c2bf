# ----------------------------------------------------------------------
# sample.sdc
# Sample port, forwarded by the ADC board with smp_clk
# ----------------------------------------------------------------------

set sample_inputs [get_ports {smp_frame smp_data[*]}]

# The board's budgets count from the clock at its pad, which is the
# clock's source, so no insertion delay is added to them.
set sample_board [list -clock smp_clk]

set_input_delay {*}$sample_board -max 35.0 $sample_inputs
set_input_delay {*}$sample_board -min 2.0  $sample_inputs
