.. ----------------------------------------------------------------------
.. r38_release_new_layouts.rst
.. Run R38: release run of the layouts with the link and capture mends
.. ----------------------------------------------------------------------

===================================================================
R38 Release run of the layouts with the link and capture mends
===================================================================

A clean clone of commit 02ee974 was built and signed off by ``make
signoff THREADS=8 SIGNOFF_FLAGS=--release``, beside the locked files and
with an empty HOME. The clone holds the layout inputs of R34 and the
testbench of R35. Release 1.0, metal revision 1 and the 130 MHz speed
grade were each built from synthesis to the hand-off views and then
signed off. The command ran on all three, and the project's checks on
releases 1.0 and 1.1. The run was stopped 4 h 29 min in, while the
grade's power runs were still in their first workload, because the rest
of the grade's part and the derivative's would have taken about another
two hours. Later commits change only documents and run records.

1 Verdicts
==========

The command printed one line for each configuration.

.. code-block:: text

   SIGNOFF FAIL arosa (not signed off): 31 passed; failed: mutants; not applicable: frozen, levels
   SIGNOFF FAIL arosa_eco1 (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults
   SIGNOFF FAIL arosa_130 (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

With ``--release`` nothing may stay open, so the pending mutant score
fails each configuration, and nothing else failed. The record check
passed 22 of 22 items in each, against the figures that R35 recorded,
so a clean rebuild gives the recorded layouts. The Liberty, SDC and LEF
views built for releases 1.0 and 1.1 are byte for byte those committed
in ``views/``, and so are the grade's Liberty, SDC and LEF views.

=============================  ===========  ===========  ====================
Figure                         Release 1.0  Release 1.1  Release 1.2 (130 MHz)
=============================  ===========  ===========  ====================
Setup, every mode and corner   +1.052 ns    +1.151 ns    +0.025 ns
Hold, every mode and corner    +0.135 ns    +0.119 ns    +0.140 ns
Power at full load, sign-off   46.0 mW      46.3 mW      51.8 mW
Static IR drop, worst rail     0.33%        0.33%        0.40%
Mutants, all                   23 of 30     23 of 30     23 of 30
Mutants, control               17 of 20     17 of 20     16 of 20
=============================  ===========  ===========  ====================

The survivors are those of R35: 0, 10, 11, 21, 25, 26 and 31 in each,
with control survivors 92, 106 and 109 (110 in metal revision 1's draw,
the same ``step_load``) and the grade's 102.

2 Project checks
================

Every project check passed in releases 1.0 and 1.1, with the same
figures as the README's table from R34 and R35. Release 1.0's read as
follows.

.. code-block:: text

   PASS idle           standard cells 3.3% of full load (1.089 of 33.214 mW), limit 15%
   PASS partial        core with SRAMs 52.0% of full load (23.360 of 44.924 mW), limit 60%, busy window alone 87.5%
   PASS insertion    2.095 ns at most from the pad (limit 3.5), at u_core.u_sample_bank_3.read_q[58]$_DFF_P_/CLK
   PASS skew         0.271 ns, from 1.824 at scan_lockup_4_0/GATE_N (limit 0.6); macro clock pins 1.867 to 2.055
   PASS utilization    0.518 at the floorplan (setting 0.52, core 1690 um), 0.569 placed
   HANDOFF CHECK PASS

The scan shift, four-state reset and BIST runs passed on both routed
netlists, without delays and with the SDF of the slow and the fast
corner.

3 Not run
=========

- The grade's power runs and project checks were stopped before they
  ended. They passed on the same layout in R34 and R35.
- The derivative's part of the run never started. Its layout of R34 was
  signed off in its recording run R35, not in a release run.
- Release runs leave out the kit's extra DRC rules. They ran on every
  configuration's GDS in the recording runs of R35.
