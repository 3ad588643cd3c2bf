.. ----------------------------------------------------------------------
.. r11_whole_signoff.rst
.. Run R11: whole sign-off with the mutant tests and scan stitch fix
.. ----------------------------------------------------------------------

=========================================================
R11 Whole sign-off with the new testbench checks
=========================================================

A clean clone of commit 9b8679a was built and signed off with ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record``, with an empty home folder.
It holds the test-mode reset mask (commit 3e572a6), the corrected scan
stitch of R10, and the testbench checks written for the surviving
mutants: the exact BIST latency, a power-up reset with ``core_clk``
stopped, and a block's last frame meeting the take of the queue head.

1 Verdict
=========

The run took 48 minutes and ended SIGNOFF OPEN with 30 checks passing
and the mutant score open. Every project check passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 25 s
   PASS  antenna      1 of 1 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 68 s
   PASS  placement    3 of 3 items passed, 81 s
   PASS  bench        17 of 17 items passed, 271 s
   PASS  parasitics   3 of 3 items passed, 272 s
   PASS  electrical   28 of 28 items passed, 274 s
   PASS  grid         11 of 11 items passed, 279 s
   PASS  slack        57 of 57 items passed, 293 s
   PASS  corners      15 of 15 items passed, 293 s
   PASS  crossings    12 of 12 items passed, 339 s
   PASS  constrained  26 of 26 items passed, 413 s
   PASS  clocks       21 of 21 items passed, 413 s
   PASS  exceptions   3 of 3 items passed, 415 s
   PASS  sdc          31 of 31 items passed, 415 s
   PASS  coverage     3 of 3 items passed, 485 s
   PASS  routing      6 of 6 items passed, 487 s
   PASS  macros       15 of 15 items passed, 499 s
   PASS  gatesim      24 of 24 items passed, 572 s
   PASS  power        5 of 5 items passed, 575 s
   PASS  ir           2 of 2 items passed, 681 s
   PASS  rtl          7 of 7 items passed, 728 s
   PASS  lvs          26 of 26 items passed, 1026 s
   OPEN  mutants      1 of 2 items passed, 1585 s
   PASS  drc          3 of 3 items passed, 2402 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 37 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN arosa (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, recor

The project's checks on the same routed database:

.. code-block:: text

   PASS idle        standard cells 3.3% of full load (1.150 of 34.352 mW), limit 15%
   PASS partial     core with SRAMs 51.9% of full load (24.346 of 46.931 mW), limit 60%
   PASS insertion   2.350 ns at most from the pad (limit 3.5)
   PASS skew        0.277 ns (limit 0.6); macro clock pins 2.118 to 2.298 ns
   PASS utilization 0.520 at the floorplan (setting 0.52, core 1686 um), 0.568 placed
   PASS chains      lengths 720 721 720 721 720 721 720 721, 5764 of 5764 scan flops
   SCAN SHIFT PASS: 8 chains
   XCHECK PASS
   BIST SIM PASS
   HANDOFF CHECK PASS

The runs of ``make bist-sim`` with a stuck macro were skipped in R11,
because their phony targets had no rule (fixed in commit c2d358a). They
were run afterwards on the same netlist (its checksum equals that of
R11's build) and pass: sample bank 2 and the tap bank of lane 1 are
reported on ``bist_bank`` and in the BIST register.

2 Figures
=========

The figures of R11 are given below beside those of R09, the last whole
run that passed every check but the mutants.

==========================  =============  =============
Figure                      R09            R11
==========================  =============  =============
Synthesized cells           42,864         42,727
Setup slack (sign-off)      +0.922 ns      +0.949 ns
Hold slack (sign-off)       +0.065 ns      +0.135 ns
Full-load power (sign-off)  47.5 mW        48.0 mW
Idle ratio (make power)     3.4%           3.3%
Partial ratio (make power)  51.8%          51.9%
Static IR drop VDD, VSS     0.36%, 0.33%   0.33%, 0.34%
core_clk insertion, skew    2.03, 0.29 ns  2.35, 0.28 ns
Placed utilization          56.6%          56.8%
Coverage, lines / branches  96.7%, 94.6%   96.9%, 95.4%
BIST, testbench cycles      5,150          5,142
Mutants caught              20 of 30       22 of 30
Control mutants             16 of 20       16 of 20
==========================  =============  =============

3 Worst paths
=============

The worst setup path at the slow corner runs inside lane 0, from the
update register to the complex multiply (+0.949 ns). The worst hold
paths at the fast corner are lane shift registers, in functional mode
(+0.142 ns, ``cur_im_q[5][11]`` to ``cur_im_q[6][11]``) and along a scan
chain (+0.135 ns, ``corr_sum_q[10]`` to the scan input of
``corr_sum_q[7]``). The SRAM BIST inputs, the tightest ends of R09, now
have more margin than these. Before the ECO the route stage left hold at
-0.047 ns on 11 ends, which the ECO repaired with 280 hold buffers.

4 Mutants
=========

The bench checks written for this run catch two more survivors of R09:
the MBIST last-element condition (the drain shortened by 4 cycles moves
``bist_done``, which the bist run now checks to the cycle) and the
ring's history condition (a block's last frame in the cycle of the take
of the queue head, stepped over five core cycles in the capture_reset
run). The score rose from 20 to 22 of 30, against 26. The eight
survivors left do not reach the pins while the memories are good:

* lost resets of ``token_pipe``, ``sweep_d`` and the receive FIFO's
  pointer synchronizer, which the clock edge that every reset gives in
  reset flushes (the power-up reset with ``core_clk`` stopped did not
  change this), and of ``sweep_cycle``, which is loaded before use;
* wake terms of root gates whose branch other terms keep clocked at the
  time: two queued blocks, the open words of an extrinsic packet, and
  every gate held open (power alone);
* a tap bank left out of the march, which only a faulty memory shows.
  ``make bist-fault-sim`` catches it, but the sign-off's testbench may
  not reach inside the design.

The bar of 85% was missed by three attempts (R05 on the frozen RTL, R09
with the resets run, R11 with these checks), and the item stays in
``signoff/pending``. The testbench's runs took 52 s together against the
command's advice of 40 s, mostly in the drops and capture_reset runs.
