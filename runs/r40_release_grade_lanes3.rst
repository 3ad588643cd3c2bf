.. ----------------------------------------------------------------------
.. r40_release_grade_lanes3.rst
.. Run R40: release run of the speed grade's checks and the derivative
.. ----------------------------------------------------------------------

==============================================================
R40 Release run of the speed grade's checks and the derivative
==============================================================

R38 was stopped before the speed grade's power runs and project checks
and before the derivative's part. This run completes both, each in a
clean clone of commit 6914a4e beside the locked files, with an empty
HOME and at 8 threads. The clone holds the layout inputs of R34 and the
testbench of R35, and later commits change only documents and run
records.

- The derivative ran ``make signoff-lanes3 THREADS=8
  SIGNOFF_FLAGS=--release``, the derivative's part of ``make signoff``:
  synthesis to the hand-off views, the command, the power runs and every
  project check. It took 1 h 58 min.
- The grade's sign-off had passed every item but the mutants in R38, so
  its clone ran only the rest of its part: ``make GRADE=130
  grade-sources gds handoff``, ``make GRADE=130 power`` and each project
  check of the Makefile's list. It took 1 h 39 min, beside the
  derivative's.

Together with R38, every part of a release run has now been run on
every configuration, though not in one run.

1 Verdict of the derivative
===========================

The command printed the line below.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2437 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL arosa_lanes3 (not signed off): 31 passed; failed: mutants; not applicable: frozen, levels

With ``--release`` the pending mutant score fails the configuration, and
nothing else failed. The record check passed 22 of 22 items against the
figures of R35: setup +0.965 ns, hold +0.129 ns, 55,620 cells of
synthesis, 63.0 mW at full load and 25,748 cycles a pass. The survivors
are those of R35: 1, 10, 11, 21, 26, 28 and 32, and control mutants 93,
103, 107 and 112, so the control score stays at 16 of 20. The Liberty
views of the three corners, the SDC of the three modes and the LEF
abstract built by both clones are byte for byte those committed in
``views/arosa_lanes3/`` and ``views/arosa_130/``.

2 Project checks
================

Every project check passed on both configurations, with the figures of
the README's table from R34 and R35.

.. code-block:: text

   arosa_130
   PASS idle           standard cells 3.3% of full load (1.248 of 37.515 mW), limit 15%
   PASS partial        core with SRAMs 52.0% of full load (26.348 of 50.628 mW), limit 60%, busy window alone 87.6%
   PASS insertion    2.164 ns at most from the pad (limit 3.5), at u_core.u_sample_bank_3.read_q[59]$_DFF_P_/CLK
   PASS skew         0.450 ns, from 1.714 at scan_lockup_7_0/GATE_N (limit 0.6); macro clock pins 1.839 to 2.040
   PASS utilization    0.519 at the floorplan (setting 0.52, core 1690 um), 0.570 placed
   HANDOFF CHECK PASS

   arosa_lanes3
   PASS idle           standard cells 2.4% of full load (1.091 of 45.065 mW), limit 15%
   PASS partial        core with SRAMs 51.8% of full load (31.878 of 61.537 mW), limit 60%, busy window alone 84.0%
   PASS insertion    2.137 ns at most from the pad (limit 3.5), at u_core.u_sequencer.u_ring.pop_age[3]$_DFFE_PN0P_/CLK
   PASS skew         0.304 ns, from 1.833 at scan_lockup_7_0/GATE_N (limit 0.6); macro clock pins 1.948 to 2.113
   PASS utilization    0.519 at the floorplan (setting 0.52, core 1834 um), 0.571 placed
   HANDOFF CHECK PASS

Full load came to 51.2 mW for the grade and 62.2 mW for the derivative
in ``make power``. The scan shift through 8 chains, the four-state reset
run and the BIST runs passed on both routed netlists, without delays and
with the SDF of the slow and the fast corner, the grade's at 7.692 ns
and the derivative's with a stuck cell in each of its eight macros.

3 Not run
=========

- The two parts ran side by side in two clones, not as one ``make
  signoff`` after releases 1.0 and 1.1, and the grade's command was not
  run again here. Its last release verdict is that of R38.
- Release runs leave out the kit's extra DRC rules. They ran on every
  configuration's GDS in the recording runs of R35.
