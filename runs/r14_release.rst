.. ----------------------------------------------------------------------
.. r14_release.rst
.. Run R14: release 1.0 against the renewed record
.. ----------------------------------------------------------------------

==================================
R14 Release 1.0, renewed record
==================================

A clean clone of commit 8ca8385 was built with an empty HOME by ``make
signoff THREADS=8 SIGNOFF_FLAGS=--release`` in 3,031 s. The commit holds
the RTL, scripts and layout of release 1.0 (run R13, commit d38de4a),
the record that a run of its own renewed after R13, and the locked
limits of metal revision 1. The release run repeats R13 against that
record.

1 Verdict
=========

The sign-off command printed the line below. With ``--release`` nothing
may stay open, so the pending mutant score counts as a failure. It is
the only one, and the record check passed with every figure of the
recording run.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1282 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL arosa (not signed off): 31 passed; failed: mutants; not applicable: frozen, levels

``make signoff`` then ran the project's checks on the same database, and
every one passed. Its only failed line was the command's verdict.

=============================  ==================================================================
Check                          Result
=============================  ==================================================================
``make power``                 idle 3.4% (1.159 of 34.257 mW), partial load 51.9% (24.300 of
                               46.836 mW)
``make clock-check``           insertion 2.333 ns, skew 0.295 ns, 4,688 sinks, 49 clock pins tied
                               low
``make check-floorplan``       utilization 0.520 and 0.572 placed, macros, halos, pins, chains
                               (720 and 721 flops), 49 spare groups
``make scan-sim``, ``xcheck``  8 chains flushed, no unknown control output after reset
``make bist-sim``              good macros, and stuck cells in macros 2 and 5 named at the pins
timed scan and BIST            slow and fast corner, no failed timing check outside the listed
                               synchronizer stages and the reset
``make handoff-check``         the models within 1% of the routed timing at each corner
=============================  ==================================================================

2 Worst paths
=============

The worst setup path at the slow corner is the read of sample bank 1 in
the functional and BIST modes, which the plan budgets with 1.2 ns of
margin. The worst hold paths at the fast corner are a shift register
stage of lane 1 in every mode and a Gray pointer into its synchronizer
in shift mode.

=====  =====  =====  ===================================================================================
Check  Mode   Slack  Path
=====  =====  =====  ===================================================================================
setup  func   0.952  ``u_core.u_sample_bank_1.u_macro`` to ``u_core.u_sample_bank_1.read_q[55]``
setup  bist   0.952  ``u_core.u_sample_bank_1.u_macro`` to ``u_core.u_sample_bank_1.read_q[57]``
hold   all    0.134  ``u_core.g_lane[1].u_lane.cur_im_q[2][11]`` to ``u_core.g_lane[1].u_lane.cur_im_q[3][11]``
hold   shift  0.134  ``u_core.u_host_link.u_tx_fifo.rd_gray[2]`` to ``u_core.u_host_link.u_tx_fifo.u_wr_gray_sync.q[2]``
=====  =====  =====  ===================================================================================

3 Figures
=========

The figures equal those of R13, since the layout is rebuilt exactly.

===================================  ===================  ===================
Figure                               R13                  R14
===================================  ===================  ===================
Setup slack                          +0.952 ns            +0.952 ns
Hold slack                           +0.134 ns            +0.134 ns
Cell area                            793,800 um2          793,796 um2
Full-load power (sign-off)           47.9 mW              47.9 mW
Static IR drop                       0.34% (3.7 mV)       0.34% (3.7 mV)
Idle standard cells / full load      3.4%                 3.4%
Partial load / full load             51.9%                51.9%
Insertion delay, skew                2.33, 0.30 ns        2.33, 0.30 ns
Excepted endpoints                   1,814                1,814
Mutants (all, control)               22/30, 17/20         22/30, 17/20
===================================  ===================  ===================

The mutant score stays the one listed miss of release 1.0, with the
same survivors as R13 (README and ``signoff/pending``).
