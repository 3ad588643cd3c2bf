.. ----------------------------------------------------------------------
.. r05_frozen_rtl.rst
.. Run R05: whole sign-off at the frozen RTL from a clean clone
.. ----------------------------------------------------------------------

==============================================
R05 Whole sign-off at the frozen RTL
==============================================

After the STATUS fix for a running BIST, the RTL was frozen at commit
59c0f45. A clean clone of that commit was built from synthesis to GDS
(``make gds``, 5 minutes) and signed off with ``--record`` (37 minutes),
42 minutes in all. The verdict is SIGNOFF OPEN with 27 checks passing
and mutants and drc open, as in run R04.

1 Figures
=========

The figures of R05 are given below beside those of R04.

==============================  ===============  ===============
Figure                          R04              R05
==============================  ===============  ===============
Synthesized cells               42,537           42,609
Setup slack (sign-off)          +1.045 ns        +1.106 ns
Hold slack (sign-off)           +0.065 ns        +0.035 ns
Full-load power                 52.6 mW          52.7 mW
Global route overflow           19 tracks        18 tracks
core_clk insertion, skew        2.28, 0.39 ns    2.40, 0.35 ns
Mutants caught                  22 of 30         23 of 30
==============================  ===============  ===============

2 Report
========

The check lines of the run, shortened, were these:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  antenna      1 of 1 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 90 s
   PASS  bench        16 of 16 items passed, 132 s
   PASS  placement    3 of 3 items passed, 132 s
   PASS  parasitics   3 of 3 items passed, 139 s
   PASS  electrical   28 of 28 items passed, 144 s
   PASS  slack        57 of 57 items passed, 147 s
   PASS  corners      15 of 15 items passed, 147 s
   PASS  grid         11 of 11 items passed, 151 s
   PASS  crossings    12 of 12 items passed, 162 s
   PASS  coverage     3 of 3 items passed, 215 s
   PASS  constrained  26 of 26 items passed, 275 s
   PASS  clocks       21 of 21 items passed, 275 s
   PASS  sdc          31 of 31 items passed, 276 s
   PASS  exceptions   3 of 3 items passed, 276 s
   PASS  gatesim      22 of 22 items passed, 440 s
   PASS  power        5 of 5 items passed, 442 s
   PASS  macros       15 of 15 items passed, 478 s
   PASS  routing      6 of 6 items passed, 494 s
   PASS  ir           2 of 2 items passed, 537 s
   PASS  rtl          7 of 7 items passed, 612 s
   OPEN  mutants      1 of 2 items passed, 923 s
   PASS  lvs          26 of 26 items passed, 1240 s
   OPEN  drc          3 of 7 items passed, 2305 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN arosa (not signed off): 27 passed; open: mutants, drc; not applicab

3 Open
======

The metal coverage markers are those of R04, because this run used the
fill step of its commit. The reworked fill of commit 4ebe894
passes the kit's density deck on its own build, but has not yet been
through a whole sign-off. The mutant score rose to 23 of 30 with the
re-drawn set and stays under 85%.
