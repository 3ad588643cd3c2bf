.. ----------------------------------------------------------------------
.. r26_grade_recording.rst
.. Run R26: recording run of the speed grade
.. ----------------------------------------------------------------------

======================================
R26 Recording run of the speed grade
======================================

The grade's whole sign-off ran on the database of run R25 with ``signoff
run signoff/arosa_130.toml -j 8 --record`` (2,650 s), at commit
fd245ea with ``signoff/pending`` as it stood then. It added the grade's
20 rows to ``runs/signoff.csv``. It was not a release run, so the kit's
extra DRC rules ran too.

1 Verdict
=========

The command printed the lines below.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2646 s
   OPEN  mutants      1 of 2 items passed, 1993 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN arosa_130 (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

Every check passed but the mutant score, which the pending list holds
open. The grade lists no faults of its own, since its project checks
are release 1.0's scripts, whose faults release 1.0's configuration
plants.

2 Figures
=========

The table gives the grade's figures beside release 1.0's of run R21.

=========================  ================  ================
Figure                     Release 1.0       Grade
=========================  ================  ================
core_clk period            8.695 ns          7.692 ns
Setup, every mode          +0.952 ns         +0.119 ns
Hold, every mode           +0.134 ns         +0.135 ns
Pass over a block          33,972 cycles     33,978 cycles
Cells of synthesis         42,727            43,068
Power, full load           47.9 mW           54.0 mW
Static IR drop, worst      0.34%             0.43% (4.6 mV, VDD)
Coverage, lines            97.4%             97.6%
Coverage, branches         96.0%             96.2%
Mutants (all)              23 of 30          22 of 30
DRC, extra rules           0 (R18)           0, in all six decks
=========================  ================  ================

The pass takes 261 us at 130 MHz against 295 us at 115 MHz.

3 Mutants
=========

The draw is release 1.0's, since the RTL is the same, and seven of the
eight survivors are release 1.0's (0, 10, 11, 21, 25, 26 and 31). The
eighth is mutant 24, ``'count == 2'd1 && take'`` stuck at 0 in the
ring's ``entry_history``. Release 1.0's testbench catches it in the
``capture_reset`` run at 8.695 ns, but not at 7.692 ns. The testbench is
locked for the grade, so that run cannot be changed, and why the shorter
period misses the case was not traced. The pending row of the grade
gives 22 of 30.
