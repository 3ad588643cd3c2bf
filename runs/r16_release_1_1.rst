.. ----------------------------------------------------------------------
.. r16_release_1_1.rst
.. Run R16: release 1.1, metal revision 1
.. ----------------------------------------------------------------------

===============================
R16 Release 1.1
===============================

A clean clone of commit da1737e was built with an empty HOME by ``make
signoff THREADS=8 SIGNOFF_FLAGS=--release`` in 6,393 s. The target built
release 1.0 from synthesis to its hand-off views and signed it off, then
built metal revision 1 on that database (the revised RTL's synthesis,
the metal change, its GDS and views) and signed it off with its own
configuration. Each sign-off was followed by the project's checks on
its own database.

1 Verdicts
==========

The sign-off command printed the lines below. With ``--release``
nothing may stay open, so the pending mutant score of each
configuration counts as a failure. It is the only one in both, and both
record checks passed against ``runs/signoff.csv``.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1443 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL arosa (not signed off): 31 passed; failed: mutants; not applicable: frozen, levels

   PASS  frozen       11 of 11 items passed, 251 s
   FAIL  mutants      1 of 2 items passed, 1479 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL arosa_eco1 (not signed off): 32 passed; failed: mutants; not applicable: levels

The make target ended with ``release 1.0: exit 2, metal revision 1:
exit 2``, and each half listed ``signoff run`` as its only failed step.

2 Project checks
================

Every project check passed on both databases. Those of the revision ran
with the list of the 38 used spares.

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

3 Figures
=========

================================  ===================  ===================
Figure                            Release 1.0          Metal revision 1
================================  ===================  ===================
Setup slack                       +0.952 ns            +0.952 ns
Hold slack                        +0.134 ns            +0.134 ns
Cell area                         793,796 um2          793,796 um2
Power (sign-off)                  47.93 mW             47.94 mW
Static IR drop                    0.34% (3.7 mV)       0.34% (3.7 mV)
Cells added, removed, moved       --                   0, 0, 0
Nets rerouted                     --                   86
Mutants (all, control)            22/30, 17/20         22/30, 17/20
================================  ===================  ===================

The figures equal those of runs R14 and R15.
