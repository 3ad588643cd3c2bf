.. ----------------------------------------------------------------------
.. r19_bist_walk.rst
.. Run R19: faulty-macro BIST walk in the testbench
.. ----------------------------------------------------------------------

==================================
R19 Faulty-macro BIST walk
==================================

Mutant 15 leaves the tap bank of lane 1 out of the march
(``bist_addr[8]`` stuck at 1 in its collar's range test). The march of
all seven macros runs in parallel, so its length does not change, and
the kit's behavioural models never fail, so the BIST passed and the
mutant survived every release run. Only the netlist simulation ``make
bist-fault-sim`` caught it.

1 Change
========

The three macros now take the project's own top models in
``tb/sram_models/``. Each instantiates the kit's behavioural core as the
kit's top does. With ``+stuck_walk=S`` each model works out its place in
a walk from its instance name (sample banks 0 to 3, the LLR bank 4, the
tap bank of lane L 5 + L) and holds one cell at 1 during BIST session S
plus its place. The testbench's ``bist`` run, now ``+test=bist
+stuck_walk=3``, keeps its earlier checks and then runs one BIST per
macro. Each must end at the specified latency with ``bist_fail`` high,
``bist_bank``, STATUS and the BIST register naming that macro. ``rst_n``
must clear a failing result, a block after a failing BIST must come out
as specified, and a passing BIST must clear the result. Interface
section 7 now states the outcome of a failing BIST.

2 Runs
======

Each run below was made at commit ba43459, or on its content before the
commit.

====================================================  ===========================================================
Run                                                   Result
====================================================  ===========================================================
``--only design,bench``, release 1.0                  pass, 12 runs in 48 s
``--only design,bench``, metal revision 1             pass, 12 runs in 49 s
the same, a copy with mutant 15 made by hand          fail in the bist run alone, the other 11 pass
``--only gatesim``, release 1.0                       pass, 24 of 24 (synthesized and final netlists, four starts)
``make bench-lanes3``                                 pass, 12 of 12 at LANES = 3 (eight macros)
``--only lock,design,bench,coverage,mutants``, 1.0    mutants 23 of 30 (open), control 17 of 20
the same, metal revision 1                            mutants 23 of 30 (open), control 17 of 20
====================================================  ===========================================================

In the copy, lane 1's collar takes bit 8 of the BIST address as 1, which
is mutant 15. The bist run failed with:

.. code-block:: text

   [2121886 ns] bist: bist_fail 0 bist_bank 0 with a stuck cell in the tap bank of lane 1, expected 1 and 5

The mutants check of release 1.0 printed:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 651 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

Mutant 15 was caught by ``test=bist,stuck_walk=3`` in both
configurations, and metal revision 1 printed the same figure in 848 s.
Coverage rose to 97.4% of lines and 96.0% of branches (96.2% in the
revision). The seven other survivors and the
three of the control draw are those of R14, with the proofs of R17.

3 Mutant table
==============

The table compares release 1.0's draw before (R14) and after (R19).

===========================  ===========  ===========
Verdict                      R14          R19
===========================  ===========  ===========
All: caught                  22 of 30     23 of 30
All: proved equal            2            2
Control: caught              17 of 20     17 of 20
Control: proved equal        2            2
Set aside                    0            0
Survivors                    8 and 3      7 and 3
===========================  ===========  ===========

The survivors of the main draw by module and signal are
arosa_sequencer token_pipe, sweep_d and sweep_cycle (never reset),
arosa_sync u_rx_fifo.u_wr_gray_sync.meta (never reset), arosa_clocking
in_reset (rst_core_n stuck at 0), arosa_packet_builder open_words[2]
(stuck at 0 in active) and arosa_ring queued[1] (stuck at 0 in wake).

4 Not run
=========

The recording runs of both configurations and a release run of a clean
clone were not made in this round. The benches were not shortened: they
take 43 to 57 s for their twelve runs with the machine loaded, against
the 40 s advised. The walk fixes one cell per macro (word 0x2C, bit 5),
so a collar fault that skips only part of a macro's range away from that
word is not seen.
