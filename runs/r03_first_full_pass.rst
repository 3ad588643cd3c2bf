.. ----------------------------------------------------------------------
.. r03_first_full_pass.rst
.. Run R03: first routed GDS and full sign-off
.. ----------------------------------------------------------------------

=======================================
R03 First routed GDS and full sign-off
=======================================

The chip was taken through clock tree, routing, fill and GDS with the
stages of commit e7f0488, and the whole sign-off ran on it at commit
40216a6 (``signoff run signoff/arosa.toml -j 8``, 38 minutes). The layout
stages took under two minutes together and the GDS steps 4.5 minutes.

1 Layout
========

The routed layout is summarized below at the slow corner with extracted
parasitics.

==================================  ===================================
Item                                Value
==================================  ===================================
Setup WNS, TNS                      +0.884 ns, 0
Hold, slow and fast corner          +0.321 ns, +0.115 ns
Global route overflow               3 edges by one track, free tracks beside
Router DRC, antennas                0, 0 (7 diodes)
Utilization, cells and macros       57.5%
Hold delay cells                    393
core_clk insertion, skew            1.66 ns, 0.21 ns (project script)
Full-load power (sign-off)          51.7 mW
==================================  ===================================

2 Sign-off result
=================

Twenty-one checks passed: lock, design, size, structure, placement,
antenna, equiv, crossings, grid, parasitics, electrical, slack, corners,
constrained, clocks, exceptions, macros, power, rtl, lvs and goals. The
failures and their causes are listed below.

================  ===================================================  =================================
Check             Report line (shortened)                              Cause and action
================  ===================================================  =================================
bench, coverage,  run/test=reset_sweep, capture_reset, packets fail    The testbench's reply parser and
mutants, gatesim                                                       capture-reset timing, and a reading
                                                                       of the LLR order that the
                                                                       specification left open; the
                                                                       bench and the specification were
                                                                       corrected, no design fault
sdc               input_delay/func: host_rx_data[0] ... [3.402,        The SDC counted the pad budgets from
                  10.4] ns against the pin edge                        the mean arrival at the registers;
                                                                       at pads they count from the clock
                                                                       pin
routing           top_layer: 44 nets above Metal5: bist_bank[0] on     The port shapes sat on the bond
                  TopMetal2                                            pads' TopMetal2; moved to Metal5
                                                                       inside the bond pad stack
ir                drop/VDD: 7.6824 % (at most 1.6), 83 mV              The pad straps had been pruned to a
                                                                       single 3 um strap at one pad
drc               rule/M2Fil.h to M5Fil.h: coverage under 25% in 7     Metal fill short in windows over
                  or 8 windows of 800 um                               the core, open
record            runs/signoff.csv has no row                          First recorded run follows
================  ===================================================  =================================

The worst setup path after routing was the ``bist_bank[0]`` output
(+0.884 ns), and the worst fast-corner hold path ran from the
sequencer's token pipeline into lane 1 (+0.115 ns). DRC gave no marker
besides the coverage rules; 725 markers where the kit's bond pads meet
their I/O cells are noted by the command and not counted.

3 Not checked
=============

The power ratios of idle and partial load were not measured in this run,
and the netlist simulations (scan shift, four-state reset, BIST) had not
been written yet.
