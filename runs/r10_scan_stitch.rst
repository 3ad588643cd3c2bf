.. ----------------------------------------------------------------------
.. r10_scan_stitch.rst
.. Run R10: whole sign-off after the test-mode reset mask
.. ----------------------------------------------------------------------

=====================================================
R10 Whole sign-off after the test-mode reset mask
=====================================================

A clean clone of commit aed01fb was built and signed off with ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record``, with an empty home folder.
It is the first layout of the RTL in which the sequencer masks both soft
reset commands in test mode (commit 3e572a6), and it holds the netlist
BIST runs on faulty macros.

1 Verdict
=========

The run took 38 minutes and ended SIGNOFF FAIL: 29 checks passed, the
mutant score stayed open, and the crossings check failed. Every project
check passed.

.. code-block:: text

   FAIL  crossings    11 of 12 items passed, 106 s
         fail synchroniser/u_core.u_capture.u_frame_fifo.wr_gray:
         u_core.u_capture.u_frame_fifo.rd_gray[1] to
         u_core.u_capture.u_frame_fifo.u_rd_gray_sync.meta[1]: stage 1 of 2
         must feed one flip-flop of its own clock and nothing else, and feeds
         scan_lockup_1_1, u_core.u_capture.u_frame_fifo.u_rd_gray_sync.q[1]
   OPEN  mutants      1 of 2 items passed, 1361 s
   SIGNOFF FAIL arosa (not signed off): 29 passed; failed: crossings; open: mutants

2 Cause and fix
===============

The scan stitch orders the flops of each clock tree along a serpentine
and joins two trees through a lockup latch. It kept the first stage of a
synchronizer from ending a chain, but not from ending a run of its tree.
In the new placement the first stage of the capture FIFO's read pointer
synchronizer was the last flop of its tree in chain 1, so it drove the
lockup latch, whose data input is not behind ``scan_en``.

The stitch now trades such a flop for the nearest flop of the same run
that is no first stage, wherever it would end a run or a chain, and
stops the flow where none exists (commit 41f216f). On the new layout the
crossings check passes 12 of 12, and the slack and electrical checks
pass (setup +0.999 ns after the ECO). The views were rebuilt from it
(commit 72bb216).

3 Figures
=========

The figures of R10 are given below beside those of R09.

==========================  =============  =============
Figure                      R09            R10
==========================  =============  =============
Synthesized cells           42,864         42,727
Setup slack (sign-off)      +0.922 ns      +0.988 ns
Hold slack (sign-off)       +0.065 ns      +0.136 ns
Full-load power (sign-off)  47.5 mW        48.0 mW
Idle ratio (make power)     3.4%           3.3%
Partial ratio (make power)  51.8%          51.9%
Static IR drop              0.36%          0.34%
core_clk insertion, skew    2.03, 0.29 ns  2.39, 0.31 ns
Mutants caught              20 of 30       20 of 30
==========================  =============  =============

The mutant score is unchanged, since the run used the testbench of
R09 with the ``resets`` run. The bench work on the survivors was not yet
in this commit.
