.. ----------------------------------------------------------------------
.. r09_closure.rst
.. Run R09: whole sign-off with clock gating, ECO and fill
.. ----------------------------------------------------------------------

====================================================
R09 Whole sign-off with the clock gating and the ECO
====================================================

A clean clone of commit 87f8422 was built and signed off with ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record``, with an empty home folder:
synthesis to GDS and the hand-off views, the sign-off command, and the
project's own checks (the power check beside the command). It holds the
clock gating of R08, the placement keep-outs, narrower via stacks, hold
margin and ECO stage of R07, and the fill of R06.

1 Verdict
=========

The run took 43 minutes and ended SIGNOFF OPEN with 30 checks passing
and the mutant score open. Every project check passed.

The check lines of the run, shortened, were these:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  placement    3 of 3 items passed, 58 s
   PASS  antenna      1 of 1 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  grid         11 of 11 items passed, 110 s
   PASS  crossings    12 of 12 items passed, 149 s
   PASS  bench        16 of 16 items passed, 170 s
   PASS  parasitics   3 of 3 items passed, 196 s
   PASS  electrical   28 of 28 items passed, 204 s
   PASS  slack        57 of 57 items passed, 205 s
   PASS  corners      15 of 15 items passed, 205 s
   PASS  constrained  26 of 26 items passed, 334 s
   PASS  clocks       21 of 21 items passed, 352 s
   PASS  exceptions   3 of 3 items passed, 358 s
   PASS  sdc          31 of 31 items passed, 359 s
   PASS  gatesim      22 of 22 items passed, 482 s
   PASS  power        5 of 5 items passed, 486 s
   PASS  macros       15 of 15 items passed, 501 s
   PASS  coverage     3 of 3 items passed, 507 s
   PASS  routing      6 of 6 items passed, 510 s
   PASS  rtl          7 of 7 items passed, 700 s
   PASS  ir           2 of 2 items passed, 738 s
   PASS  lvs          26 of 26 items passed, 1055 s
   OPEN  mutants      1 of 2 items passed, 1501 s
   PASS  drc          3 of 3 items passed, 2288 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 28 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN arosa (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, record

2 Figures
=========

The figures of R09 are given below beside those of R05.

==========================  ====================  =============
Figure                      R05                   R09
==========================  ====================  =============
Synthesized cells           42,609                42,864
Setup slack (sign-off)      +1.106 ns             +0.922 ns
Hold slack (sign-off)       +0.035 ns             +0.065 ns
Full-load power (sign-off)  52.7 mW               47.5 mW
Idle ratio (make power)     28.0% (R04)           3.4%
Partial ratio (make power)  61.3% (R04)           51.8%
Static IR drop VDD, VSS     0.32%, 0.31%          0.36%, 0.33%
Global route overflow       18 tracks             0
core_clk insertion, skew    2.40, 0.35 ns         2.03, 0.29 ns
Placed utilization          --                    56.6%
DRC, LVS                    coverage open, clean  clean, clean
Mutants caught              23 of 30              20 of 30
Control mutants             passes                16 of 20
==========================  ====================  =============

3 Worst paths
=============

The worst setup path at the slow corner runs inside lane 1, from a
sample register to the complex multiply (+0.922 ns). The worst hold ends
at the fast corner are all BIST inputs of the SRAMs, fed from the MBIST
address register through the hold buffers that repair inserted, so the
data and address inputs of the functional ports are no longer the
tightest:

.. code-block:: text

   +0.065  g_lane[1] tap bank A_BIST_ADDR[1]   from u_mbist.bist_addr[1]
   +0.066  g_lane[1] tap bank B_BIST_ADDR[1]   from u_mbist.bist_addr[1]
   +0.072  LLR bank A_BIST_ADDR[3]             from u_mbist.bist_addr[3]
   +0.073  g_lane[1] tap bank A_BIST_MEN       from u_mbist.bist_addr[8]
   +0.074  g_lane[1] tap bank A_BIST_ADDR[5]   from u_mbist.bist_addr[5]

The hold margin grew from +0.035 ns in R05, where scan shift paths were
the worst, but it is below the +0.134 ns of R07 on the frozen RTL: the
ECO repairs hold to 0.1 ns on the route stage's nominal extraction,
while sign-off reads the fast corner's own extraction.

4 Project checks
================

The project's checks ran on the same routed database and passed:

.. code-block:: text

   PASS idle       standard cells 3.4% of full load (1.138 of 33.780 mW), limit 15%
   PASS partial    core with SRAMs 51.8% of full load (24.030 of 46.359 mW), limit 60%
   PASS insertion  2.026 ns at most from the pad (limit 3.5)
   PASS skew       0.286 ns (limit 0.6); macro clock pins 1.755 to 1.921 ns
   PASS utilization 0.518 at the floorplan (setting 0.52, core 1690 um), 0.566 placed
   PASS chains     lengths 720 721 720 721 720 721 720 721, 5764 of 5764 scan flops
   SCAN SHIFT PASS: 8 chains
   XCHECK PASS
   BIST SIM PASS
   HANDOFF CHECK PASS

The power by workload and unit is given in the integration notes,
section 5. The faults check ran the planted fault of each project check
(clock, floorplan, scan trace, four-state reset, power ratio), and each
was caught.

5 Not run or open
=================

The mutant score is open: 20 of 30 caught (66.7%, bar 85%) and 16 of
20 in the control set (80%, bar 70%). The gating changed the RTL, and
with it the draw. The survivors are lost resets of pipeline registers
(token_pipe, sweep_d, sweep_cycle, step_load, the receive FIFO's pointer
synchronizer), wake-up terms of the new gates (the sequencer's wake on a
queued block, the core reset in the gate enables, the packet builder's
open words), the MBIST last-element condition, a BIST range bit of a tap
bank and the ring's history condition. The testbench runs aimed at them
are not in this run. Release 1.0 was not attempted, since ``--release``
allows nothing open. The strict antenna deck was not run, and the three
lanes were not taken through layout.

Commits eded292 and c48b0e8 also carry testbench work that their
messages do not name: tasks for test mode and for resets of each domain,
an exact check of the BIST start rule behind a held a priori packet,
and a ``resets`` run that is not yet in the bench's run list. The eleven
listed runs passed with them in this run.
