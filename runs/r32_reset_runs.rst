.. ----------------------------------------------------------------------
.. r32_reset_runs.rst
.. Run R32: reset runs through every cycle of each crossing
.. ----------------------------------------------------------------------

=========================================================
R32 Reset runs through every cycle of each crossing
=========================================================

The testbench is the project's own again, so the reset runs were
rewritten to reach each cycle of a transfer between clocks at every
period that the chip is built for, and two survivors were traced by
hand. The mutants were applied in scratch copies of the RTL outside the
repository and run with the bench at 8.695 and 7.692 ns. The mutant
checks of release 1.0 and of the speed grade then ran before and after
the change (``--only mutants``, signoff 1.6d). The changes are commits
e6a6436, 1cb25b4 and 36b4dab, merged at 88121cb.

1 Mutant 24 of the speed grade
==============================

Mutant 24 holds the ring's ``count == 2'd1 && take`` term of
``entry_history`` at 0. The ``capture_reset`` run meets a frame with the
sequencer's take of a block, at a time that it estimates from one test
block sent to an idle chip. At 7.692 ns that frame's start fell inside
the 48-cycle spacing after the frame before it, so the sample port
started it 4 ``smp_clk`` periods (325.5 ns) late. The idle latency then
read 687.5 ns instead of about 351 ns, every trial's last frame reached
the ring about 23 core cycles before the take, and the case with one
entry and a take never arose. At 8.695 ns the start happened not to
clash.

The trials now place frames only where the port will start them, and a
frame held back fails the run. They span one ``host_clk`` period and one
core cycle either side (9 trials in place of 5), and each capture reset
waits two symbols, because a late frame is written only in the free
cycle of the next sweep. On the mutated copy the run now fails at 8.695
ns (tag 10) and at 7.692 ns (tag 13), and the unchanged RTL passes at
both.

2 Reset sweeps
==============

Every sweep steps ``rst_n``, of the specified minimum length of 330 ns,
by one ``core_clk`` period of the run's ``+period_ns``, so that a reset
lands once in every core cycle of the transfer and at least once in
every cycle of the slower clock. Before each reset three registers take
random values and, at random, a bad header sets STATUS.PKTERR. After it,
a STATUS read must move in the first cycle of ``host_rx_ready``, and
every register written must read its reset value.

==============================================  ==================  =============
Sweep                                           Trials at 8.695 ns  Trials before
==============================================  ==================  =============
``reset_sweep``: register write                 22                  16
``reset_sweep``: read reply                     34                  24
``reset_sweep``: frame into the FIFO            64                  20
``reset_sweep``: capture reset handshake        91                  --
``resets``: capture reset over a frame          30                  8
``resets``: ``rst_n`` behind a datapath reset   17                  8
==============================================  ==================  =============

The capture resets of the ``resets`` run come alone or, in every third
trial, together with a datapath reset. At 7.692 ns the ``reset_sweep``
run takes 230 trials. In the ``resets`` run the block after each
capture reset is checked against the model for 16 words, then cut by a
datapath reset stepped across the next word's crossing to the host. The change also found a fault of the bench's own
bookkeeping: where the question whether the first frame after a reset
was taken was settled after the next block had started, the bench
dropped that block's first frame.

The runs take about 3 s more in all: ``capture_reset`` 6.6 to 6.9 s in
place of 4.7, ``resets`` 6.8 to 6.9 s in place of 5.7 to 6.1 and
``reset_sweep`` 0.95 s in place of 0.55 (CPU time). Every figure that
the bench prints is unchanged in all four configurations.

3 Mutant 10
===========

Mutant 10 holds ``rst_core_n`` at 0 in the term of ``in_reset`` that
keeps every root clock gate open. The pins of the mutant and of the RTL
were compared over all twelve runs. The values and their order are
the same, and the mutant's responses come 0 to 9 core cycles earlier,
never later, because an open gate skips the wake-up of its enable
flip-flop in front of each packet. The workload starts 20 ns earlier,
and the pass (33,972 cycles) and the BIST (5,142 cycles) are unchanged.

No test at the pins can catch it without a latency that the
specification does not give. The only exact figure there, the BIST's
5,142 or 5,143 cycles, counts from the command's last byte, when the
link is awake in both designs, and every other timing is an upper bound,
which the mutant meets sooner. Its real effect is on power, which the
power ratios of the routed chip measure. The proof does not replace it,
because the extra clock edges move when outputs appear.

4 Scores
========

The table gives the mutant checks on this machine before and after the
change.

=============  ===========================  ===========================
Configuration  Before                       After
=============  ===========================  ===========================
arosa          23 of 30, control 17 of 20   23 of 30, control 17 of 20
arosa_130      22 of 30, control 16 of 20   23 of 30, control 16 of 20
=============  ===========================  ===========================

The survivors of both are 0, 10, 11, 21, 25, 26 and 31, and the control
survivors 92, 106 and 109. The grade also keeps control survivor 102,
before and after, which the drops run misses at 7.692 ns; run R26 had
given the grade 17 of 20 in control, which did not recur here with the
same bench. Release 1.1 and the derivative have the draw and survivors
of release 1.0 (run R31 for the derivative). The release run R33 gives
the scores of all four configurations with this bench.

5 Weaknesses left
=================

- Control mutant 102 of the grade: the drops run places its overrun
  burst a fixed 2,600 ns after the pass header, which misses it at
  7.692 ns. The drops run was not changed, since only the reset runs
  were to change behaviour.
- The start state of each trial is random in its registers only. Flip-
  flop states at random come from sign-off's gate-level runs, which run
  every bench run from three random starts and from all ones.
- A plain Verilator build of the RTL started with every bit at 1 fails
  the second BIST of the ``bist`` run (sample bank 0 reported failing on
  a good chip), with the earlier bench as well. Sign-off's own runs from
  all ones pass, so this was not traced.
- The capture sweep's follow-on frames come at full rate (16 words
  apart), under the specification's least spacing of 48 cycles, as in
  the drops run.
- The datapath reset is stepped against word arrival times that the
  bench knows to one ``host_clk`` period, so that crossing is not covered
  one trial a cycle, and each ``rst_n`` trial checks the registers and
  STATUS only, with a full checked block once at the end of the sweep.
