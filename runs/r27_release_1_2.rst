.. ----------------------------------------------------------------------
.. r27_release_1_2.rst
.. Run R27: release run of releases 1.0, 1.1 and 1.2
.. ----------------------------------------------------------------------

================================================
R27 Release run of releases 1.0, 1.1 and 1.2
================================================

A clean clone of commit c9e9931, beside the locked files and with an
empty HOME, was built and signed off by ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` in 8,461 s. The run built release 1.0 from
synthesis, then metal revision 1 on its database, then the 130 MHz
speed grade from synthesis, and ran the sign-off command and the
project's checks on each.

1 Verdicts
==========

The command printed the lines below, one for each configuration.

.. code-block:: text

   SIGNOFF FAIL arosa (not signed off): 31 passed; failed: mutants; not applicable: frozen, levels
   SIGNOFF FAIL arosa_eco1 (not signed off): 32 passed; failed: mutants; not applicable: levels
   SIGNOFF FAIL arosa_130 (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

With ``--release`` nothing may stay open, so the pending mutant score is
a failure in each, and it is the only one. The record check passed in
all three (22 of 22 items each): releases 1.0 and 1.1 against the
figures of R20 and R15, which the grade did not move, and the grade
against its recording run R26. The grade's committed views equalled the
ones built from the clean clone (``rebuilt``, 7 of 7), and its layout
gave R26's setup and hold slack exactly (+0.119 and +0.135 ns).

``make signoff`` ended with ``release 1.0: exit 2, metal revision 1:
exit 2, speed grade 130 MHz: exit 2``. In each configuration the only
entry of its failure list was ``signoff run``, the verdict above.

2 Project checks
================

Every project check passed on all three databases.

=========================  ====================  ====================  ====================
Check                      Release 1.0           Release 1.1           Release 1.2
=========================  ====================  ====================  ====================
Idle cells, of full load   3.4%                  3.4%                  3.3%
Partial core, of full      51.9%                 51.9%                 51.8%
Insertion delay            2.333 ns              2.334 ns              2.237 ns
Skew                       0.295 ns              0.295 ns              0.393 ns
Floorplan and scan         pass                  pass, used spares     pass
Scan, xcheck, BIST         pass                  pass                  pass, at 7.692 ns
Timed scan and BIST        slow and fast         slow and fast         slow and fast,
                                                                       at 7.692 ns
Models against layout      within 1%             within 1%             within 1%
=========================  ====================  ====================  ====================

3 Not run
=========

Release runs leave out the kit's extra DRC rules. They ran on the
grade's GDS in its recording run R26, and on the GDS of releases 1.0
and 1.1 in R18, with no marker. The continuous integration steps ran on
a clean clone of commit 8aacb04, which records this run, with an empty
HOME: 11 passed, 0 failed, in 29.3 min.
