.. ----------------------------------------------------------------------
.. r22_proof_limit.rst
.. Run R22: the mutant proofs again under signoff 1.6d
.. ----------------------------------------------------------------------

========================================
R22 Mutant proofs under signoff 1.6d
========================================

Run R17 found that the sign-off command stops every proof of a surviving
mutant after 20 s of CPU time, whatever its ``patience`` setting, and
``signoff/pending`` lists that as a fault of the command. The mutants
check was run again with the installed signoff 1.6d at commit 1d27c03,
to see whether the limit or the verdicts had moved. RTL, testbench and
configurations are those of R21.

Three runs were made, each with its own ``--out``:

- ``signoff run signoff/arosa.toml --only mutants -j 8``, 427 s;
- the same with a configuration that includes ``signoff/arosa.toml`` and
  sets ``patience = 10``, ``-j 6``, 533 s;
- ``signoff run signoff/arosa_eco1.toml --only mutants -j 6`` on the
  patched copies from ``make eco-sources``, 579 s.

1 Result
========

The figure and the survivors are those of R19 and R21 in every run:
23 of 30 caught, survivors 0, 10, 11, 21, 25, 26 and 31, and control
survivors 92, 106 and 109 (110 in metal revision 1's draw, the same
``step_load``).

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 427 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

Each proof still runs under ``prlimit --cpu=20``. All 54 proof commands
of each run, the one at patience 10 included, carry the same 20 s
limit. For the two survivors that R17 proved equal by hand (26,
``queued[1]`` stuck at 0 in the ring's wake term, and 31,
``sweep_cycle`` never reset), the log ends after a bounded check of 8 frames with no verdict,
about 15 s after the proof started:

.. code-block:: text

   No output failed in 7 frames.  Time =     0.01 sec
   Reached limit on the number of timeframes (8).

Mutant 10 still ends with a counterexample in frame 1, and mutant 15,
which the proofs cut off from its macro, is caught by the bist run's
stuck-cell walk as since R19.

2 Outcome
=========

The fault listed in ``signoff/pending`` stands under signoff 1.6d: the
help says that patience multiplies every tool's time-out, and the proof's
CPU limit does not move. The hand proofs of R17 (300 s for mutant 31)
were not repeated with the new script, because the command no longer
keeps each mutant's proof model after the run. The pending rows now name
this run, and neither configuration sets a patience.
