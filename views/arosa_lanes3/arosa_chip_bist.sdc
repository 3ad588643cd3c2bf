# ----------------------------------------------------------------------
# arosa_chip_bist.sdc
# Constraints of the routed chip in bist mode
# Written by make handoff with flow/handoff_sdc.tcl
# ----------------------------------------------------------------------
current_design arosa_chip
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name core_clk -period 8.6950 [get_ports {core_clk}]
set_clock_uncertainty -setup 0.2600 core_clk
set_clock_uncertainty -hold 0.0500 core_clk
set_propagated_clock [get_clocks {core_clk}]
create_clock -name smp_clk -period 81.3800 [get_ports {smp_clk}]
set_clock_uncertainty -setup 0.2600 smp_clk
set_clock_uncertainty -hold 0.0500 smp_clk
set_propagated_clock [get_clocks {smp_clk}]
create_clock -name host_clk -period 20.0000 [get_ports {host_clk}]
set_clock_uncertainty -setup 0.2600 host_clk
set_clock_uncertainty -hold 0.0500 host_clk
set_propagated_clock [get_clocks {host_clk}]
set_clock_groups -name group1 -asynchronous \
-allow_paths \
 -group [get_clocks {core_clk}]\
 -group [get_clocks {host_clk}]\
 -group [get_clocks {smp_clk}]
set_input_delay 2.0000 -clock [get_clocks {host_clk}] -min -add_delay [get_ports {host_rx_data[0]}]
set_input_delay 9.0000 -clock [get_clocks {host_clk}] -max -add_delay [get_ports {host_rx_data[0]}]
set_input_delay 2.0000 -clock [get_clocks {host_clk}] -min -add_delay [get_ports {host_rx_data[1]}]
set_input_delay 9.0000 -clock [get_clocks {host_clk}] -max -add_delay [get_ports {host_rx_data[1]}]
set_input_delay 2.0000 -clock [get_clocks {host_clk}] -min -add_delay [get_ports {host_rx_data[2]}]
set_input_delay 9.0000 -clock [get_clocks {host_clk}] -max -add_delay [get_ports {host_rx_data[2]}]
set_input_delay 2.0000 -clock [get_clocks {host_clk}] -min -add_delay [get_ports {host_rx_data[3]}]
set_input_delay 9.0000 -clock [get_clocks {host_clk}] -max -add_delay [get_ports {host_rx_data[3]}]
set_input_delay 2.0000 -clock [get_clocks {host_clk}] -min -add_delay [get_ports {host_rx_data[4]}]
set_input_delay 9.0000 -clock [get_clocks {host_clk}] -max -add_delay [get_ports {host_rx_data[4]}]
set_input_delay 2.0000 -clock [get_clocks {host_clk}] -min -add_delay [get_ports {host_rx_data[5]}]
set_input_delay 9.0000 -clock [get_clocks {host_clk}] -max -add_delay [get_ports {host_rx_data[5]}]
set_input_delay 2.0000 -clock [get_clocks {host_clk}] -min -add_delay [get_ports {host_rx_data[6]}]
set_input_delay 9.0000 -clock [get_clocks {host_clk}] -max -add_delay [get_ports {host_rx_data[6]}]
set_input_delay 2.0000 -clock [get_clocks {host_clk}] -min -add_delay [get_ports {host_rx_data[7]}]
set_input_delay 9.0000 -clock [get_clocks {host_clk}] -max -add_delay [get_ports {host_rx_data[7]}]
set_input_delay 2.0000 -clock [get_clocks {host_clk}] -min -add_delay [get_ports {host_rx_valid}]
set_input_delay 9.0000 -clock [get_clocks {host_clk}] -max -add_delay [get_ports {host_rx_valid}]
set_input_delay 2.0000 -clock [get_clocks {host_clk}] -min -add_delay [get_ports {host_tx_ready}]
set_input_delay 9.0000 -clock [get_clocks {host_clk}] -max -add_delay [get_ports {host_tx_ready}]
set_input_delay 2.0000 -clock [get_clocks {smp_clk}] -min -add_delay [get_ports {smp_data[0]}]
set_input_delay 35.0000 -clock [get_clocks {smp_clk}] -max -add_delay [get_ports {smp_data[0]}]
set_input_delay 2.0000 -clock [get_clocks {smp_clk}] -min -add_delay [get_ports {smp_data[10]}]
set_input_delay 35.0000 -clock [get_clocks {smp_clk}] -max -add_delay [get_ports {smp_data[10]}]
set_input_delay 2.0000 -clock [get_clocks {smp_clk}] -min -add_delay [get_ports {smp_data[11]}]
set_input_delay 35.0000 -clock [get_clocks {smp_clk}] -max -add_delay [get_ports {smp_data[11]}]
set_input_delay 2.0000 -clock [get_clocks {smp_clk}] -min -add_delay [get_ports {smp_data[1]}]
set_input_delay 35.0000 -clock [get_clocks {smp_clk}] -max -add_delay [get_ports {smp_data[1]}]
set_input_delay 2.0000 -clock [get_clocks {smp_clk}] -min -add_delay [get_ports {smp_data[2]}]
set_input_delay 35.0000 -clock [get_clocks {smp_clk}] -max -add_delay [get_ports {smp_data[2]}]
set_input_delay 2.0000 -clock [get_clocks {smp_clk}] -min -add_delay [get_ports {smp_data[3]}]
set_input_delay 35.0000 -clock [get_clocks {smp_clk}] -max -add_delay [get_ports {smp_data[3]}]
set_input_delay 2.0000 -clock [get_clocks {smp_clk}] -min -add_delay [get_ports {smp_data[4]}]
set_input_delay 35.0000 -clock [get_clocks {smp_clk}] -max -add_delay [get_ports {smp_data[4]}]
set_input_delay 2.0000 -clock [get_clocks {smp_clk}] -min -add_delay [get_ports {smp_data[5]}]
set_input_delay 35.0000 -clock [get_clocks {smp_clk}] -max -add_delay [get_ports {smp_data[5]}]
set_input_delay 2.0000 -clock [get_clocks {smp_clk}] -min -add_delay [get_ports {smp_data[6]}]
set_input_delay 35.0000 -clock [get_clocks {smp_clk}] -max -add_delay [get_ports {smp_data[6]}]
set_input_delay 2.0000 -clock [get_clocks {smp_clk}] -min -add_delay [get_ports {smp_data[7]}]
set_input_delay 35.0000 -clock [get_clocks {smp_clk}] -max -add_delay [get_ports {smp_data[7]}]
set_input_delay 2.0000 -clock [get_clocks {smp_clk}] -min -add_delay [get_ports {smp_data[8]}]
set_input_delay 35.0000 -clock [get_clocks {smp_clk}] -max -add_delay [get_ports {smp_data[8]}]
set_input_delay 2.0000 -clock [get_clocks {smp_clk}] -min -add_delay [get_ports {smp_data[9]}]
set_input_delay 35.0000 -clock [get_clocks {smp_clk}] -max -add_delay [get_ports {smp_data[9]}]
set_input_delay 2.0000 -clock [get_clocks {smp_clk}] -min -add_delay [get_ports {smp_frame}]
set_input_delay 35.0000 -clock [get_clocks {smp_clk}] -max -add_delay [get_ports {smp_frame}]
set_output_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay [get_ports {host_rx_ready}]
set_output_delay 8.0000 -clock [get_clocks {host_clk}] -max -add_delay [get_ports {host_rx_ready}]
set_output_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay [get_ports {host_tx_data[0]}]
set_output_delay 8.0000 -clock [get_clocks {host_clk}] -max -add_delay [get_ports {host_tx_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay [get_ports {host_tx_data[1]}]
set_output_delay 8.0000 -clock [get_clocks {host_clk}] -max -add_delay [get_ports {host_tx_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay [get_ports {host_tx_data[2]}]
set_output_delay 8.0000 -clock [get_clocks {host_clk}] -max -add_delay [get_ports {host_tx_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay [get_ports {host_tx_data[3]}]
set_output_delay 8.0000 -clock [get_clocks {host_clk}] -max -add_delay [get_ports {host_tx_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay [get_ports {host_tx_data[4]}]
set_output_delay 8.0000 -clock [get_clocks {host_clk}] -max -add_delay [get_ports {host_tx_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay [get_ports {host_tx_data[5]}]
set_output_delay 8.0000 -clock [get_clocks {host_clk}] -max -add_delay [get_ports {host_tx_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay [get_ports {host_tx_data[6]}]
set_output_delay 8.0000 -clock [get_clocks {host_clk}] -max -add_delay [get_ports {host_tx_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay [get_ports {host_tx_data[7]}]
set_output_delay 8.0000 -clock [get_clocks {host_clk}] -max -add_delay [get_ports {host_tx_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay [get_ports {host_tx_valid}]
set_output_delay 8.0000 -clock [get_clocks {host_clk}] -max -add_delay [get_ports {host_tx_valid}]
set_disable_timing -from {CLK} -to {SCD} [get_lib_cells {*/sg13g2_sdfbbp_1}]
set_disable_timing -from {CLK} -to {SCD} [get_lib_cells {*/sg13g2_sdfrbp_1}]
set_disable_timing -from {CLK} -to {SCD} [get_lib_cells {*/sg13g2_sdfrbp_2}]
set_disable_timing -from {CLK} -to {SCD} [get_lib_cells {*/sg13g2_sdfrbpq_1}]
set_disable_timing -from {CLK} -to {SCD} [get_lib_cells {*/sg13g2_sdfrbpq_2}]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {core_clk}]\
    -to [get_clocks {host_clk}] 8.6950
set_max_delay -ignore_clock_latency\
    -from [get_clocks {core_clk}]\
    -to [get_clocks {smp_clk}] 8.6950
set_max_delay\
    -from [get_clocks {core_clk}]\
    -to [list [get_ports {bist_bank[0]}]\
           [get_ports {bist_bank[1]}]\
           [get_ports {bist_bank[2]}]\
           [get_ports {bist_done}]\
           [get_ports {bist_fail}]] 12.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {host_clk}]\
    -to [get_clocks {core_clk}] 8.6950
set_max_delay -ignore_clock_latency\
    -from [get_clocks {smp_clk}]\
    -to [get_clocks {core_clk}] 8.6950
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_n}] 8.0000
set_false_path -hold\
    -from [get_clocks {core_clk}]\
    -to [list [get_clocks {host_clk}]\
           [get_clocks {smp_clk}]]
set_false_path -hold\
    -from [list [get_clocks {host_clk}]\
           [get_clocks {smp_clk}]]\
    -to [get_clocks {core_clk}]
set_false_path -hold\
    -from [get_ports {rst_n}]
set_false_path -hold\
    -to [list [get_ports {bist_bank[0]}]\
           [get_ports {bist_bank[1]}]\
           [get_ports {bist_bank[2]}]\
           [get_ports {bist_done}]\
           [get_ports {bist_fail}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 10.0000 [get_ports {bist_done}]
set_load -pin_load 10.0000 [get_ports {bist_fail}]
set_load -pin_load 10.0000 [get_ports {host_rx_ready}]
set_load -pin_load 10.0000 [get_ports {host_tx_valid}]
set_load -pin_load 10.0000 [get_ports {bist_bank[2]}]
set_load -pin_load 10.0000 [get_ports {bist_bank[1]}]
set_load -pin_load 10.0000 [get_ports {bist_bank[0]}]
set_load -pin_load 10.0000 [get_ports {host_tx_data[7]}]
set_load -pin_load 10.0000 [get_ports {host_tx_data[6]}]
set_load -pin_load 10.0000 [get_ports {host_tx_data[5]}]
set_load -pin_load 10.0000 [get_ports {host_tx_data[4]}]
set_load -pin_load 10.0000 [get_ports {host_tx_data[3]}]
set_load -pin_load 10.0000 [get_ports {host_tx_data[2]}]
set_load -pin_load 10.0000 [get_ports {host_tx_data[1]}]
set_load -pin_load 10.0000 [get_ports {host_tx_data[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_rx_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_tx_ready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {smp_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {smp_frame}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_rx_data[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_rx_data[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_rx_data[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_rx_data[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_rx_data[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_rx_data[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_rx_data[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_rx_data[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {smp_data[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {smp_data[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {smp_data[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {smp_data[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {smp_data[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {smp_data[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {smp_data[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {smp_data[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {smp_data[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {smp_data[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {smp_data[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {smp_data[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
set_max_fanout 8.0000 [current_design]
