# ----------------------------------------------------------------------
# clocks.sdc
# Functional clocks and their crossings
# ----------------------------------------------------------------------

set core_period 8.695
set smp_period  81.38
set host_period 20.0

# ---------------------------------------------------------------- clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name smp_clk  -period $smp_period  [get_ports smp_clk]
create_clock -name host_clk -period $host_period [get_ports host_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ---------------------------------------------------------------- crossings
# The three clocks come from separate oscillators. -allow_paths keeps the
# crossing paths timed, so the bounds below still hold on them.
set_clock_groups -asynchronous -allow_paths \
    -group [get_clocks core_clk] \
    -group [get_clocks smp_clk] \
    -group [get_clocks host_clk]

# Capture FIFO: Gray write pointer into core_clk, and frame words read only
# behind the synchronized pointer. One core period keeps pointer bits within
# one sample of each other and the words settled before they are read.
set_max_delay $core_period -ignore_clock_latency \
    -from [get_clocks smp_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]

# Capture FIFO read pointer and the capture reset request into smp_clk,
# through two-flop synchronizers. Bounded like the write side.
set_max_delay $core_period -ignore_clock_latency \
    -from [get_clocks core_clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]

# Host FIFOs: Gray pointers through two-flop synchronizers, data words read
# behind them. Bounded by the faster clock of the pair.
set_max_delay $core_period -ignore_clock_latency \
    -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]

# Host FIFO read pointer and the core reset release into host_clk.
set_max_delay $core_period -ignore_clock_latency \
    -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
