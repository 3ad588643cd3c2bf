.. ----------------------------------------------------------------------
.. r04_second_full_pass.rst
.. Run R04: grid, pad timing and port fixes, second sign-off
.. ----------------------------------------------------------------------

==============================================
R04 Second full pass after the R03 failures
==============================================

The failures of run R03 were fixed as below, the chip was rebuilt from
synthesis to GDS at commit 990fcd4 (``make gds``, 4 minutes), and the
whole sign-off ran again at commit 23b38c6 with ``--record`` (37
minutes). The verdict is SIGNOFF OPEN: 27 checks pass, and mutants and
drc stay open in ``signoff/pending``.

1 Fixes
=======

The causes found in R03 and their fixes are listed below.

===============================  ============================================================
Failure in R03                   Fix
===============================  ============================================================
IR drop 7.68% on VDD             Each core supply pad gets its own straps to the ring, two
                                 30 um straps on each top metal with via arrays, in place of
                                 pruned pad straps of the grid generator (0.32% VDD, 0.31% VSS)
Pad budgets off by the tree      Host, sample, status and tester delays set against the clock
                                 at its pad instead of the mean arrival at the registers
Ports above Metal5               Port shapes moved to Metal5 inside the bond pad stack
BIST pins at 2 ns output delay   The pad alone takes 4.8 ns into 10 pF, so the pins are bounded
                                 at 12 ns clock-to-out; output flops and their muxes moved
                                 beside their pads
Testbench runs                   Reply parser, capture-reset timing and the LLR order fixed in
                                 the bench and the specification; all 11 runs pass
===============================  ============================================================

2 Figures
=========

The main figures of the run are given below, before and after.

==============================  ===============  ===============
Figure                          R03              R04
==============================  ===============  ===============
Setup slack (sign-off)          +0.871 ns        +1.045 ns
Hold slack (sign-off)           +0.085 ns        +0.065 ns
Static IR drop, VDD             7.68%            0.32%
Full-load power                 51.7 mW          52.6 mW
Router DRC                      0                0
Global route overflow           3 edges          18 edges, 19 tracks
Hold delay cells                393              297
core_clk insertion, skew        1.66, 0.21 ns    2.28, 0.39 ns
Checks passed                   21               27
==============================  ===============  ===============

The insertion delay now counts from the ``core_clk`` pad with the
board's driver on it, which adds about 0.6 ns.

3 Report
========

The check lines of the run, shortened, were these:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 21 s
   PASS  placement    3 of 3 items passed, 40 s
   PASS  antenna      1 of 1 items passed, 65 s
   PASS  equiv        6 of 6 items passed, 66 s
   PASS  crossings    12 of 12 items passed, 74 s
   PASS  bench        16 of 16 items passed, 102 s
   PASS  parasitics   3 of 3 items passed, 126 s
   PASS  electrical   28 of 28 items passed, 126 s
   PASS  corners      15 of 15 items passed, 129 s
   PASS  slack        57 of 57 items passed, 129 s
   PASS  coverage     3 of 3 items passed, 158 s
   PASS  grid         11 of 11 items passed, 172 s
   PASS  exceptions   3 of 3 items passed, 228 s
   PASS  clocks       21 of 21 items passed, 228 s
   PASS  constrained  26 of 26 items passed, 228 s
   PASS  sdc          31 of 31 items passed, 228 s
   PASS  gatesim      22 of 22 items passed, 388 s
   PASS  macros       15 of 15 items passed, 409 s
   PASS  routing      6 of 6 items passed, 428 s
   PASS  power        5 of 5 items passed, 457 s
   PASS  ir           2 of 2 items passed, 606 s
   PASS  rtl          7 of 7 items passed, 626 s
   OPEN  mutants      1 of 2 items passed, 1013 s
   PASS  lvs          26 of 26 items passed, 1085 s
   OPEN  drc          3 of 7 items passed, 2211 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN arosa (not signed off): 27 passed; open: mutants, drc; not applicab

4 Open
======

Mutants: 22 of 30 caught (73% against 85%); the control set passes. The
survivors are lost resets of pipeline registers that no run reaches
with a value that differs from the reset value (``token_pipe``,
``sweep_d``, ``sweep_cycle``, ``step_load``, ``apri_tag``, a FIFO
synchronizer), the BIST's last-element condition and two conditions of
the ring. DRC: Metal2 to Metal5 coverage is under 25% in 6 to 8 windows
of 800 um over the core, where the metal fill leaves room. Global route
overflow rose to 18 edges near the east ends of the sample strips, and
the detailed route is still clean. The idle and partial-load power
ratios were not part of this run.
