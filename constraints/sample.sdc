# ----------------------------------------------------------------------
# sample.sdc
# Sample port, forwarded by the ADC board with smp_clk
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set sample_inputs [get_ports {smp_frame smp_data[*]}]
set sample_board  [at_mean_arrival smp_clk]

set_input_delay {*}$sample_board -max 35.0 $sample_inputs
set_input_delay {*}$sample_board -min 2.0  $sample_inputs
