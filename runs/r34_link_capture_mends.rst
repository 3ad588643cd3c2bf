.. ----------------------------------------------------------------------
.. r34_link_capture_mends.rst
.. Run R34: link and capture mends, every configuration laid out anew
.. ----------------------------------------------------------------------

==============================================================
R34 Link and capture mends, every configuration laid out anew
==============================================================

Three faults of the RTL were seen at the pins, in every configuration,
since the modules involved are the same in all four. Commit bd2fa7c
mends them, and the testbench gained one test for each (section 2).
Every configuration was then laid out anew from synthesis with
``make [REVISION=1 | GRADE=130 | LANES=3] gds handoff THREADS=8`` and
checked with the project's own checks. Sign-off of the new layouts is
run R35.

1 Faults and mends
==================

**Reads ahead of the a priori packet of a waiting pass.** With two or
more register reads in the receive FIFO ahead of the a priori packet of
pass 2, ``host_rx_ready`` fell after 8 bytes of the packet and stayed
low. The parser held the second read until the builder had sent the
first reply, the builder held that reply while the extrinsic packet of
pass 2 was open, and that packet waited for the a priori words behind
the read. A pass after the first now starts, and sends its header, only
once every word of its a priori packet has been written (interface
specification, section 4.3), so an open extrinsic packet never waits
for the host. The per-symbol wait of the sweep on its a priori word
went with it, since no running pass can lack a word.

**Read replies held after a header-only packet.** With no stream
enabled, a header with no words set the builder's ``in_packet``, which
only the last word or an abort clears, so every later reply waited for
good. The header token now carries whether its packet has words, and
only such a header opens a packet. Every packet with words ends with
its last word or with the abort of a datapath reset, which is never in
the cycle of the header.

**Frames taken while the core is in reset.** At power-up with
``core_clk`` stopped, the ``smp_clk`` side of the capture left reset
two edges after ``rst_n`` and filled the capture FIFO with four frames
that became symbols 0 to 3 of the first block, spliced to frames taken
after the core started. The ``smp_clk`` reset synchronizer now takes the
core domain's reset in place of ``rst_n``, so the capture unit leaves
reset two or three ``smp_clk`` edges after the core domain (interface
specification, section 6.1). The new reset crossing is listed in
``signoff/arosa_setup.toml`` with its reason. In test mode the core
reset is ``rst_n`` itself, as before.

The bench of release 1.0 passed all twelve runs on the mended RTL before
the new tests were added, with 33,940 cycles a pass against 33,972 and
19,839 at partial load against 19,866.

2 Tests
=======

The three tests went into existing runs, so the bench keeps its twelve
runs. Each failed on the RTL before the mends and passes on the mended
RTL in Verilator, as sign-off runs it, and in the four-state simulator.
Verilator stops at the first error, so the ``packets`` run on the old RTL
shows only the first of its two new cases. Each case was therefore also
run in the four-state simulator on copies of the mended RTL with one of
the three files put back, and each copy failed its own test alone.

+------------------------------+----------------------------------------------------------+
| Test                         | Failing line on the RTL before the mends                 |
+==============================+==========================================================+
| ``packets``: two and then    | ``packets: 12 of 519 host bytes taken and 0 of 2 read    |
| four reads ahead of the a    | replies in 50000 ns, with the reads ahead of the a       |
| priori packet of pass 2      | priori packet of tag 2 pass 2``                          |
| (CTRL 0x000F)                |                                                          |
+------------------------------+----------------------------------------------------------+
| ``packets``: reads after     | ``packets: no reply 3798 ns after a read of 10 behind    |
| header-only packets (CTRL    | tag 4 pass 1, a packet without words``                   |
| 0x0001, then 0x0009)         |                                                          |
+------------------------------+----------------------------------------------------------+
| ``chip_reset``: power-ups    | ``chip_reset: extrinsic packet with tag 0, which names   |
| with frames from the release | no complete block waiting`` (Verilator); ``STATUS 0400   |
| and ``core_clk`` started     | after a power-up with 6 frames before core_clk started`` |
| after 5, 6 and 35 frames     | and ``tag 0 pass 1: 256 of 256 words differ from the     |
|                              | model`` (four states)                                    |
+------------------------------+----------------------------------------------------------+

In the first case every host byte and both replies must arrive within
50 us, the replies in order with STATUS 0x0001, and pass 2 must then end
equal to the model. In the second each reply must come within 400 core
cycles and 16 ``host_clk`` cycles, and STATUS reads exactly 0 once the
link is quiet. The bench now counts no words for a block with no stream
enabled, which it had never run before. In the third the core leaves
reset 4, 2 and 24 ``smp_clk`` edges before the next frame's word 0, so
no frame falls on the uncertain third edge, and STATUS must read 0 and
the first block must equal the model of the frames from the first one
taken, without history.

The runs took 59.0 s together against 52.9 s before, about 3.4 s of it
for the new cases once load noise is taken out.

Weaknesses of the new cases, not mended:

- The bounds are loose: 50 us for the link against about 10 us seen,
  3.8 us for a reply against 200 ns, and 80,000 core cycles for pass 2
  against about 34,000. They catch a hang, and the workload run still
  holds the pass figure.
- The order of the replies before the header of pass 2 is checked only
  through the parse of the bytes that follow.
- The BLOCK reply while pass 2 waits for its words is taken with pass 1
  or pass 2. The mended RTL gives 2, as section 4.3 now states.
- The first STATUS read after a header-only packet ignores BUSY, whose
  time to fall after a pass without sweeps the specification does not
  give. The last STATUS read is exact.
- A bound missed in the first two cases ends the run, so the rest of the
  ``packets`` run does not run then.
- The third case never places a frame on the uncertain third edge, has
  three start points with one placement each, and judges the first two
  trials on 32 words and one STATUS read. Power-up is imitated by
  stopping ``core_clk`` in the middle of the run.

3 Layouts
=========

Every configuration reached GDS at the first attempt but the
derivative. Its first global route overflowed by 2 Metal3 tracks in two
gcells at the north-east corner of lane 1's tap bank, where every
overflow of run R29 stood. The rows kept free of cells above and below
that bank were widened from 20 um to 30 um (``flow/settings_lanes3.tcl``),
and the route then had no overflow. No other setting changed.

Metal revision 1's change was a stage on release 1.0's routed database
that named cells of the release 1.0 netlist. The mended RTL builds
another netlist, so the revision is now laid out anew from its patched
sources (``make REVISION=1``) with release 1.0's flow and settings. The
change's scripts (``flow/metal_eco.tcl``, ``eco/arosa_eco1.tcl``) stay in
the tree outside the build, and run at commit 6fd0513.

The table gives the flow's own figures after the ECO stage (setup at the
slow corner, hold at the fast corner, func mode) and the project's
checks on each database.

==========================  ===========  ===========  ===========  ===========
Figure                      Release 1.0  Release 1.1  Release 1.2  Release 2.0
==========================  ===========  ===========  ===========  ===========
Cells of synthesis          42,815       42,834       43,039       55,644
Setup (ns)                  +1.069       +1.174       +0.026       +0.979
Hold (ns)                   +0.149       +0.133       +0.153       +0.145
Global route overflow       0            0            0            0
Insertion delay (ns)        2.095        2.234        2.164        2.137
Skew (ns)                   0.271        0.359        0.450        0.304
Utilization, floorplan      0.518        0.518        0.519        0.519
==========================  ===========  ===========  ===========  ===========

Every project check passed on every database (``make clock-check
check-floorplan scan-sim xcheck bist-sim``, the timed scan and BIST
runs at both corners and ``handoff-check``) after two changes to the
timed runs:

- Release 1.0's new layout has one fast-corner arc of -0.001 ns, which
  the simulator clamped, so its fast-corner runs failed as not applied
  in full. Every configuration's timed runs now read the SDF copy that
  writes such arcs as 0, which only the grade and the derivative read
  before.
- In the derivative's new layout a lockup latch passes BIST data from
  ``core_clk`` to the SCD pin of the host link's ``tx_valid`` flop,
  whose cell model checks SCD against ``host_clk`` whatever ``scan_en``
  is. Every timed BIST run failed 22 such setup checks, 0.013 to 0.077
  ns short. With ``scan_en`` at 0 SCD reaches nothing, so the BIST runs
  now read a copy without the 28,040 checks on SCD. The scan runs keep
  them. Every timed BIST run of every configuration then passed.

The pictures in ``doc/img`` are of these layouts.

4 Command latencies
===================

The interface specification now gives the core cycles from the
``host_clk`` edge that takes a command's last byte to its effect.
``make command-latency`` counts them on the RTL over 40 phases of
``host_clk`` against ``core_clk``: the register write on the fifth
``core_clk`` edge, the capture and datapath resets raised on the
seventh, and ``bist_done`` on the 5,142nd, as section 7 already gave.
The simulator resolves the receive synchronizer a cycle late only where
a ``host_clk`` and a ``core_clk`` edge fall at the same time, so the
later figure of each (6, 8 and 5,143) was seen once, for the capture
reset, in a sweep of 78 clock phases made by hand before the testbench
was written, and is otherwise stated from the design. The run fails when a count leaves its range, and it was
seen to fail with the write's range narrowed to 4.

