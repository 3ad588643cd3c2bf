.. ----------------------------------------------------------------------
.. r21_release.rst
.. Run R21: release run of releases 1.0 and 1.1
.. ----------------------------------------------------------------------

=================================
R21 Release run of 1.0 and 1.1
=================================

A clean clone of commit f0e97b4 was built with an empty HOME by ``make
signoff THREADS=8 SIGNOFF_FLAGS=--release`` in 6,478 s. The
target built release 1.0 from synthesis to its hand-off views and signed
it off, then built metal revision 1 on that database and signed it off
with its own configuration. The project's checks followed each
sign-off on its own database. The commit differs from R16's in the
shared setup file, the faulty-macro BIST walk of the testbench (R19)
and the power bench's compile (R20). The routed netlists of both
configurations equal those of R20's working build, byte for byte.

A first attempt at the same commit was made in a folder that had no
copy of the locked limits beside it, so the sign-off command could
compare no lock and printed ``N/A lock`` with release 1.0's verdict. It
was stopped during release 1.0's power runs and made again beside the
locked limits.

1 Verdicts
==========

The sign-off command printed the lines below. With ``--release``
nothing may stay open, so the pending mutant score of each
configuration counts as a failure. It is the only one in both, and both
record checks passed against ``runs/signoff.csv``.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1310 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL arosa (not signed off): 31 passed; failed: mutants; not applicable: frozen, levels

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 203 s
   FAIL  mutants      1 of 2 items passed, 1282 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL arosa_eco1 (not signed off): 32 passed; failed: mutants; not applicable: levels

Both lock checks passed.

The make target ended with ``release 1.0: exit 2, metal revision 1:
exit 2``, and each half listed ``signoff run`` as its only failed step. The testbench's twelve runs took 61 s
(release 1.0) and 59 s (metal revision 1) with the power runs beside
them.

2 Mutant table
==============

The table compares release 1.0's draw at its last release run (R16)
and at this one. Every proof still ran under the command's 20 s CPU
limit.

===========================  ===========  ===========
Verdict                      R16          R21
===========================  ===========  ===========
All: caught                  22 of 30     23 of 30
All: proved equal            2            2
Control: caught              17 of 20     17 of 20
Control: proved equal        2            2
Set aside                    0            0
Survivors                    8 and 3      7 and 3
===========================  ===========  ===========

Mutant 15 (lane 1's tap bank left out of the march) is now caught by
the bist run. The seven survivors of the main draw are listed below
with the outcome of their proofs run by hand under a 1,800 s limit in
place of the command's 20 s (R17). The undecided ones were stopped by
the prover's own limit per step, at the CPU times given.

=========  ======================================================  ==================================
Mutant     Module and signal                                       Proof by hand (R17)
=========  ======================================================  ==================================
0          arosa_sequencer token_pipe never reset                  undecided, stopped after 1,618 s
25         arosa_sequencer sweep_d never reset                     undecided, stopped after 919 s
21         arosa_sync u_rx_fifo.u_wr_gray_sync.meta never reset    undecided, stopped after 1,688 s
11         arosa_packet_builder open_words[2] stuck at 0 (active)  undecided, stopped after 96 s
10         arosa_clocking in_reset, rst_core_n stuck at 0          counterexample in frame 1
26         arosa_ring queued[1] stuck at 0 (wake)                  equal, in 204 s
31         arosa_sequencer sweep_cycle never reset                 equal, in 299 s
=========  ======================================================  ==================================

Metal revision 1 drew the same changes with the same outcomes, as in
R19 and R20. Only the last numbers of its control draw differ: its 109
is release 1.0's 108 (proved equal), and its survivor 110 is release
1.0's 109 (step_load never reset).

3 Project checks
================

Every project check passed on both databases, those of the revision
with the list of its 38 used spares.

=============================  ==================================  ==================================
Check                          Release 1.0                         Metal revision 1
=============================  ==================================  ==================================
Idle / full load               3.4% (1.159 of 34.257 mW)           3.4% (1.159 of 34.260 mW)
Partial / full load            51.9% (24.300 of 46.836 mW)         51.9% (24.302 of 46.839 mW)
Insertion delay, skew          2.333, 0.295 ns                     2.334, 0.295 ns
Chains, spares                 5,764 scan flops, 49 spare flops    the same, 38 spares listed as used
Scan, xcheck, BIST             pass                                pass, ID read 0xAE12
Timed scan and BIST            pass at slow and fast               pass at slow and fast
Timing models                  pass                                pass
=============================  ==================================  ==================================

4 Figures
=========

================================  ===================  ===================
Figure                            Release 1.0          Metal revision 1
================================  ===================  ===================
Setup slack                       +0.952 ns            +0.952 ns
Hold slack                        +0.134 ns            +0.134 ns
Cell area                         793,796 um2          793,796 um2
Power (sign-off)                  47.93 mW             47.94 mW
Static IR drop                    0.34% (3.7 mV)       0.34% (3.7 mV)
Mutants (all, control)            23/30, 17/20         23/30, 17/20
================================  ===================  ===================

5 Not run
=========

Release runs leave the kit's extra DRC rules out; they were run on
both GDS in R18 and in the recording runs of R20. The benches were not
made shorter (R20, section 4).
