.. ----------------------------------------------------------------------
.. r17_mutant_proofs.rst
.. Run R17: proofs of the surviving mutants
.. ----------------------------------------------------------------------

====================================
R17 Proofs of the surviving mutants
====================================

Release 1.0 misses the mutant bar with 22 of 30 caught (run R14). The
command replaces a mutant when a proof shows that it changes no output,
and leaves it a survivor when the proof is undecided. In R14 none of the
eight survivors of the draw, nor the three of the control draw, was
decided. This run asked whether a longer proof decides them.

1 Patience
==========

The mutants check of release 1.0 ran at commit fe3459c with a
configuration that includes ``signoff/arosa.toml`` and sets ``patience =
10``, as ``signoff run CONFIG --only mutants -j 6 --out DIR``. It took
650 s and printed the same figure and survivors as R14.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 650 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)

The proof logs show why. Every proof ran under ``prlimit --cpu=20``, the
same limit as in R14 at a patience of 1, so patience does not reach the
proof's time limit, although the command's help says that it multiplies
every tool's time-out. The prover is killed after 20 s of CPU time and
the mutant stays a survivor. Because no patience lengthens the proofs,
neither configuration sets one.

2 Proofs run by hand
====================

To see which proofs end at all, the command's own proof script was run
again by hand on the miter model that R17 left in its folder
(``proof.blif`` with the mutant's switch tied to 1, against
``proof.aig``), with a CPU limit of 1,800 s in place of 20 s. The prover
stops a step by itself after 60 s without progress, so some proofs end
undecided well inside that limit. The table below gives the outcome of
each survivor.

===  =======  ===============================================  ===============  ========
No.  Draw     Mutant                                           Outcome          CPU (s)
===  =======  ===============================================  ===============  ========
0    all      sequencer token_pipe never reset                 undecided        1,618
10   all      clocking in_reset with rst_core_n stuck at 0     not equal, 1     26
11   all      packet builder open_words[2] stuck at 0          undecided        96
15   all      tap bank of lane 1 left out of the march         not equal, 27    326
21   all      rx FIFO write pointer synchronizer never reset   undecided        1,688
25   all      sequencer sweep_d never reset                    undecided        919
26   all      ring queued[1] stuck at 0 in the wake term       equal            204
31   all      sequencer sweep_cycle never reset                equal            299
92   control  sequencer inputs_moved inverted                  not equal, 1     29
106  control  parser active stuck in its symbol compare        undecided        266
109  control  soft mapper step_load never reset                undecided        982
===  =======  ===============================================  ===============  ========

"Not equal, N" is a counterexample in frame N of the proof. The
counterexamples were not traced to signal names, since the model's names
are enumerated. What they need follows from how the proof models the
design. It starts from zeros, with every input free, and cuts the
macros out, so their read data are free inputs in every cycle.

- Mutant 15 needs a macro whose read data differ from what the march
  wrote, which is a faulty macro. A faulty-macro run of the testbench is
  the answer to it.
- Mutants 10 and 92 differ in the first frame. Both keep a root clock
  gate open where the original keeps it closed (mutant 10 every gate,
  mutant 92 the sequencer's), so the registers of that branch take an
  edge that they do not take in the original. At that edge a register
  behind a cut macro loads free read data. A macro's read data do not
  change without a read, so this reading suggests that the difference
  needs a macro that a proof cuts out. It has not been shown at the
  pins or ruled out.
- Mutants 26 and 31 are equal to the design. With the limit of 300 s
  that their proofs need, 15 times the command's, the command would
  replace them and draw two more.

3 Outcome
=========

No patience lets a proof end in the command, so the mutant score stays
as the command measures it. The fixed proof limit is a fault of the
command against its own help, and is listed with the score in
``signoff/pending``. With mutant 15 caught by the testbench's
faulty-macro BIST walk, 23 of 30 are caught. If the command replaced
mutants 26 and 31 and both replacements were caught, the score would be
25 of 30, still under the bar of 26.

The hand runs were made outside the command and are not part of any
sign-off. Their commands were those in the command's ``proof*.log.cmd``
files with ``--cpu=1800``.
