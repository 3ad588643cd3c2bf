.. ----------------------------------------------------------------------
.. r12_timed_netlist_sims.rst
.. Run R12: netlist simulations with routed delays
.. ----------------------------------------------------------------------

==============================================
R12 Netlist simulations with routed delays
==============================================

The scan flush and the memory BIST were run on the routed netlist of the
chip with the delays of its extracted parasitics, at the slow and at the
fast corner. The routed database is the one in ``build/arosa`` that
predates the spare cells of commit 3956e95 (``final.odb``, sha256
bef83de1). No layout stage was rebuilt. Every make call carried ``-o
build/arosa/final/final.odb``, since ``flow/settings.tcl`` has changed
since that layout and would otherwise send make back to the floorplan.
The code was that of commit 3e220f9.

1 Delays
========

``make handoff`` now writes ``arosa_chip_slow_1p08V_125C.sdf`` and
``arosa_chip_fast_1p32V_m40C.sdf`` with ``flow/handoff_sdf.tcl``, each in
a session of its own with that corner's libraries, its hand-off SPEF and
the functional SDC (the BIST SDC gave the same file, the shift SDC moved
some slews by a few ps). Each takes about 2 s. The writer leaves 6,911
arcs at 0 unless told to work them out (the reset arcs and those held by
case analysis, the test-mode clock paths among them), and the stage stops
on any IOPATH row of zero delay.

The kit's SRAM models time a read from the BIST clock pin at a fixed
1 ns, and the SRAM Liberty has no arc from that pin. With ``A_CLK`` and
``A_BIST_CLK`` on one net, the simulator took the shorter path, and a
probe saw ``A_DOUT`` change 1.000 ns after the clock instead of the
Liberty's 6.47 ns. The stage copies the 416 read rows onto the BIST clock
pins, after checking that each BIST clock pin shares the net of its
port's clock. With the copy the probe saw 6.354 ns (fall) and 6.467 ns
(rise) on ``u_sample_bank_0``, the SDF's values.

The simulator takes the largest value of each triplet at the slow corner
and the smallest at the fast corner. On one flop of the scan flush the
simulated times equal the SDF rows, as the table below shows
(``u_soft_mapper.apriori1[4]`` into the SCD pin of ``u0_im[9]``).

=================================  ===========  ===========
Quantity                           Slow         Fast
=================================  ===========  ===========
CLK to Q rise, SDF and simulated   0.988 ns     0.344 ns
CLK to Q fall, SDF and simulated   0.902 ns     0.315 ns
Wire Q to SCD, SDF and simulated   0.034 ns     0.027 ns
CLK pin after the core_clk edge    2.907 ns     1.118 ns
=================================  ===========  ===========

IOPATH and INTERCONNECT rows act as inertial delays, and the timing
checks take the SDF's limits, negative ones through the checks' delayed
nets. A failed check is reported and counted, and the flop keeps the
value it took. The simulator's handling is set out in the tools note
(``tools/README.rst``, section 3.6).

2 Timing checks by design
=========================

A run fails on any failed check, with two exceptions. Setup and hold may
fail on the first stage of the eight listed synchronizers, and recovery
and removal on both flops of the three reset synchronizers. Checks are
judged from the time that the testbench names. The BIST asserts rst_n
with its clocks running, so flops take their data in a setup window
while the reset reaches them, and it names the release of rst_n
(430 ns). The scan flush names its start.

At the fast corner 142 setup checks failed between 102.23 and 102.37 ns,
on the core_clk edge that met the arriving reset, 8 of them on flops
without a reset. Such a flop holds nothing that the xcheck run, which
starts every flop at X, has not shown to be cleared. One check failed on
a first stage after the release.

.. code-block:: text

   46434900  bist_netlist_tb.dut.u_core.u_host_link.u_tx_fifo.u_wr_gray_sync.meta[2]$_DFF_PN0_
             sg13g2_sdfrbpq_1  $setup  46435027  46434900  130  3
   timing checks: 143 failed, 142 before 430000 ps, 1 on synchronizer stages, 0 elsewhere

3 Runs
======

The eight runs passed, as the table below shows. They were started with
``make -j4 -o build/arosa/final/final.odb THREADS=6 scan-sim-sdf-slow
scan-sim-sdf-fast bist-sim-sdf-slow bist-sim-sdf-fast`` and took 29 s
side by side. Wall times are of each run under that load, and the
untimed runs took 1.3 to 1.7 s (BIST) and 5.9 s (flush). No run is long.

=======================  ======  ===========  =============  ========
Run                      Corner  Result       Failed checks  Wall
=======================  ======  ===========  =============  ========
scan-sim-sdf-slow        slow    8 chains     0              27.9 s
scan-sim-sdf-fast        fast    8 chains     0              27.9 s
bist-sim-sdf-slow        slow    5,142 cyc.   0              7.1 s
bist-sim-sdf-slow-stuck  slow    bank 2, 5    0, 0           6.8 s
bist-sim-sdf-fast        fast    5,141 cyc.   143 (1 sync)   5.5 s
bist-sim-sdf-fast-stuck  fast    bank 2, 5    143, 143       4.3 s
=======================  ======  ===========  =============  ========

The flush checked 1,456 bits on each of the eight chains (720 and 721
flops) at 40 ns. The BIST counted 5,142 core cycles from the packet at
the slow corner, one more than without delays, and each faulty-macro run
reported its bank (``'{'ha0, 'h12, 'h2, 'h4}`` and ``'{'ha0, 'h12, 'h5,
'h20}``).

4 Bad inputs
============

Each run was made to fail on a bad input, as the table below shows. The
SDF copies are in ``build/arosa/dft-sdf/bad``, passed in ``SDF_slow`` or
``SDF_fast``. The BIST period was set by ``BIST_CORE_PERIOD``.

==================================================  ========================================
Bad input                                           Printed
==================================================  ========================================
SDF stage without the option for untimed arcs       6911 IOPATH rows hold no delay
BIST, SDF without the copied SRAM read rows         SDF not applied in full: coverage
BIST, one flop's instance misspelled in the SDF     SDF not applied in full: cells IOPATH
                                                    TIMINGCHECK coverage
BIST at 7.0 ns, slow                                72 failed, 52 before 430000 ps,
                                                    2 on synchronizer stages, 18 elsewhere
BIST at 6.5 ns, slow                                BIST SIM FAIL, reply 'h0, 'hf
Flush, one shift wire of 40.034 ns, slow            chain 3: 727 mismatches, 0 checks
Flush, the same wire at 38.560 ns, slow             364 $setup on u0_im[9], short by 39 ps
Flush, late capture clock by 0.233 ns, fast         chain 0: 726 mismatches, 727 $setup
Flush, late capture clock by 1.000 ns, fast         chain 0: 726 mismatches, 0 checks
==================================================  ========================================

At 7.0 ns the BIST verdict passed, and the run failed on the SRAM read
path into the read register of sample bank 1, which missed setup by 1 to
11 ps:

.. code-block:: text

   12460278  bist_netlist_tb.dut.u_core.u_sample_bank_1.read_q[55]$_DFF_P_
             sg13g2_sdfrbpq_1  $setup  12460591  12460278  323  10
   BIST SIM FAIL: timing checks failed, see build/arosa/dft-sdf/bist_slow.log.violations

The runs passed at 7.1 ns. Without derates and uncertainty the timer
gives that path a slack of 1.689 ns at 8.695 ns, so it needs 7.006 ns.
The timer's worst core_clk path, in a lane at 7.18 ns, stays idle during
the BIST. At 6.5 ns the read of the four 1P macros (6.47 ns) missed the
clock by far and no check fired, but every sample bank failed its march.

The 40 ns wire delayed the bit by one shift cycle with no check failing,
and the flush caught it. At 38.56 ns the data landed in the setup window
of ``u0_im[9]`` and the flush still passed, and the run failed on the
checks alone.

The hold-side case takes the shift path with the least hold slack at the
fast corner (``g_lane[1].corr_sum_q[10]`` into ``corr_sum_q[7]``, 0.137
ns in the timer) and delays the capture clock pin in a copy of the fast
SDF, as a tree skew without a lockup latch would. At 0.233 ns the data
of the same edge landed in the check window, and at 1 ns it raced
through cleanly. In both the flop took the new bit and chain 0 lost one.
The simulator names the check ``$setup``, since the racing data comes
before the late clock edge.

5 Not run
=========

The routed database lacks the spare cells, so these runs must be redone
on the next layout. Only the slow and fast corners were simulated. The
BIST exercises the memories, the sequencer and the host link. The lane
datapaths, which hold the timer's worst paths, were not run with delays.
The waiver of the first stages was used once (the same row in each fast
BIST run), and that of the reset synchronizers never. ``make signoff`` was not run, and
``runs/runs.rst`` does not list this run.
