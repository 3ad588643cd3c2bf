.. ----------------------------------------------------------------------
.. r13_release.rst
.. Run R13: release 1.0 with spare cells
.. ----------------------------------------------------------------------

==============================
R13 Release 1.0 with spares
==============================

A clean clone of commit d38de4a was built with an empty HOME by
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` (2,763 s). The
command does not accept ``--record`` together with ``--release``
("CI and releases compare figures with the record; write it in a run of
your own"), so the record was written by a second run on a clone of the
same commit with the same built files, ``signoff run signoff/arosa.toml
-j 8 --record`` (2,605 s). That run ended SIGNOFF OPEN with 30 checks
passing and only mutants open, and runs/signoff.csv is taken from it.

1 Verdict
=========

The release run printed the line below. With ``--release`` nothing may
stay open, so the pending mutant score counts as a failure, and the
record check compared the new layout with the figures of R11, which it
was not allowed to renew.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1532 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)
   FAIL  record       21 of 22 items passed, 0 s
           fail excepted_endpoints: 1814, recorded as 1810 (within 0.02)
   SIGNOFF FAIL arosa (not signed off): 30 passed; failed: mutants, record; not applicable: frozen, levels

The four extra excepted endpoints are the clock pins of spare flops
tied low. The recording run renews the figure, so the record check is
no longer open with the committed file, but a release run has not been
repeated to show it. Every project check of ``make signoff`` passed on
the release run's database: power, clock tree, floorplan and scan
targets with the spare cells, zero-delay scan, xcheck and BIST, the
timed scan and BIST runs at the slow and fast corner, and the timing
model check. The committed views were rebuilt equal (7 of 7).

2 Figures
=========

===================================  ===================  ===================
Figure                               R11                  R13
===================================  ===================  ===================
Setup slack                          +0.949 ns            +0.952 ns
Hold slack                           +0.135 ns            +0.134 ns
Cell area                            785,606 um2          793,800 um2
Full-load power (sign-off)           48.0 mW              47.9 mW
Idle standard cells / full load      3.3%                 3.4%
Partial load / full load             51.9%                51.9%
Insertion delay, skew                2.35, 0.28 ns        2.33, 0.30 ns
Mutants (all, control)               22/30, 16/20         22/30, 17/20
===================================  ===================  ===================

The layout holds 49 spare groups of 17 cells (833 cells with their tie
cells). The flow's constraint check was seen to fail on them once, when
its look-up of tied clock pins was broken in a copy, and the floorplan
check on a spare input left open.

3 Mutants
=========

The overrun at a block boundary in the ``drops`` run catches the
control mutant of the ring's lost-frame bookkeeping (102, lead_next).
The tap bank survivor (15) was made by hand in a copy of the RTL
(``arosa_sram_tap`` with the range forced off for lane 1), and ``make
bist-fault-sim`` then failed on the stuck cell in macro 5 with
``bist_fail 0`` where 1 was expected. The other survivors were judged
by reading the RTL. The command's proofs did not finish for any of them.
