# ----------------------------------------------------------------------
# status.sdc
# BIST status pins against core_clk
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set status_outputs [get_ports {bist_done bist_fail bist_bank[*]}]
set status_board   [at_mean_arrival core_clk]

set_output_delay {*}$status_board -max 2.0 $status_outputs
set_output_delay {*}$status_board -min 0.0 $status_outputs
