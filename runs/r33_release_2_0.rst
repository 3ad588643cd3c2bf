.. ----------------------------------------------------------------------
.. r33_release_2_0.rst
.. Run R33: release run of releases 1.0, 1.1, 1.2 and 2.0
.. ----------------------------------------------------------------------

======================================================
R33 Release run of releases 1.0, 1.1, 1.2 and 2.0
======================================================

A clean clone of commit 88121cb, beside the locked files and with an
empty HOME, was built and signed off by ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` in 11,258 s. The run built release 1.0 from
synthesis, then metal revision 1 on its database, then the 130 MHz
speed grade and the three-lane derivative from synthesis, and ran the
sign-off command and the project's checks on each. Its testbench is
that of run R32.

1 Verdicts
==========

The command printed the lines below, one for each configuration.

.. code-block:: text

   SIGNOFF FAIL arosa (not signed off): 31 passed; failed: mutants; not applicable: frozen, levels
   SIGNOFF FAIL arosa_eco1 (not signed off): 32 passed; failed: mutants; not applicable: levels
   SIGNOFF FAIL arosa_130 (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults
   SIGNOFF FAIL arosa_lanes3 (not signed off): 31 passed; failed: mutants; not applicable: frozen, levels

With ``--release`` nothing may stay open, so the pending mutant score is
a failure in each, and it is the only one. The record check passed in
all four: releases 1.0 and 1.1 against the figures of R20 and R15, the
grade against R26 and the derivative against R31, so the derivative and
the new testbench moved no recorded figure of the older releases. The
committed views of each configuration equalled the ones built from the
clean clone.

``make signoff`` ended with ``release 1.0: exit 2, metal revision 1:
exit 2, speed grade 130 MHz: exit 2, three-lane derivative: exit 2``. In
each configuration the only entry of its failure list was ``signoff
run``, the verdict above.

2 Mutant scores
===============

The better reset runs of R32 are in every configuration. The table
gives each score of this run.

=============  ==========  ===========  ==================================
Configuration  All         Control      Survivors
=============  ==========  ===========  ==================================
arosa          23 of 30    17 of 20     0, 10, 11, 21, 25, 26, 31
arosa_eco1     23 of 30    17 of 20     0, 10, 11, 21, 25, 26, 31
arosa_130      23 of 30    16 of 20     0, 10, 11, 21, 25, 26, 31
arosa_lanes3   23 of 30    17 of 20     1, 10, 11, 21, 26, 28, 32
=============  ==========  ===========  ==================================

The grade's mutant 24 is caught, one more than in R27, and the other
scores are those of R21, R27 and R31. The numbers of the derivative's
draw differ, but its survivors are release 1.0's.

3 Project checks
================

Every project check passed on all four databases.

=========================  ================  ================  ================  ================
Check                      Release 1.0       Release 1.1       Release 1.2       Release 2.0
=========================  ================  ================  ================  ================
Idle cells, of full load   3.4%              3.4%              3.3%              2.5%
Partial core, of full      51.9%             51.9%             51.8%             51.5%
Insertion delay            2.333 ns          2.334 ns          2.237 ns          2.172 ns
Skew                       0.295 ns          0.295 ns          0.393 ns          0.387 ns
Floorplan and scan         pass              pass, spares      pass              pass
Scan, xcheck, BIST         pass              pass              pass, 7.692 ns    pass, 8 macros
Timed scan and BIST        slow and fast     slow and fast     slow and fast     slow and fast
Models against layout      within 1%         within 1%         within 1%         within 1%
=========================  ================  ================  ================  ================

4 Not run
=========

Release runs leave out the kit's extra DRC rules. They ran on the
derivative's GDS in its recording run R31, on the grade's in R26 and on
those of releases 1.0 and 1.1 in R18, with no marker. The continuous
integration steps ran on a clean clone of commit 88121cb with an empty
HOME, beside this run and at low priority: 15 passed, 0 failed, in 30.9
min.
