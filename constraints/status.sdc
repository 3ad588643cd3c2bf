# ----------------------------------------------------------------------
# status.sdc
# BIST status pins against core_clk
# ----------------------------------------------------------------------

set status_outputs [get_ports {bist_done bist_fail bist_bank[*]}]

# The board's budgets count from the clock at its pad, which is the
# clock's source, so no insertion delay is added to them.
set status_board [list -clock core_clk]

set_output_delay {*}$status_board -max 2.0 $status_outputs
set_output_delay {*}$status_board -min 0.0 $status_outputs
