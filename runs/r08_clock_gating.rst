.. ----------------------------------------------------------------------
.. r08_clock_gating.rst
.. Run R08: root and leaf clock gates for the power ratios
.. ----------------------------------------------------------------------

================================================
R08 Clock gating for the idle and partial ratios
================================================

The power check on the R05 layout, rebuilt from commit a331bf7 with
the breakdown of commit bb16950, gave idle standard-cell power at 28.5%
of full load against 15%, and partial-load core power at 61.5% against
60%. Of the 11.1 mW at idle, 10.2 mW lay on the ungated core clock: 6.6
mW in the register clock pins and 3.6 mW in the tree, almost all of it
in the host link (3.9 mW), the sequencer (3.7 mW), the shared trunk (1.6
mW), the capture read side and the read registers of the sample banks.
The data pins of those registers drew next to nothing.

The RTL was changed for that report (commit ef9182d): a root gate beside
the clock pad for each branch that ran at idle, each opened one cycle
ahead of its first needed edge by a wake-up condition of its unit, leaf
gates on the FIFO words, the frame assembly register, the token queue
and the frame word at the bank ports, and lane gates that close while a
single stream waits for its error. Commit 17d7f45 makes the link wait
for the decision of a BIST start before it takes the next packet, as the
interface specification's section 7 now asks. The chip was rebuilt from
synthesis to the routed database in build/pwr (``make finish``, under 2
minutes) and measured with ``make power`` (29 minutes).

1 Figures
=========

The figures before and after are given below.

==============================  ===============  ===============
Figure                          Before           After
==============================  ===============  ===============
Idle standard cells             11.13 mW         1.14 mW
Full-load standard cells        38.98 mW         34.17 mW
Idle ratio (limit 15%)          28.5%            3.3%
Partial ratio (limit 60%)       61.5%            51.9%
Full-load total                 52.07 mW         47.26 mW
Synthesized cells               42,632           42,887
Clock gates, lockup latches     4, 6             19, 21
Setup slack at route            +1.136 ns        +0.980 ns
Hold slack at route             +0.097 ns        +0.075 ns
Global route overflow           18 tracks        9 tracks
core_clk insertion, skew        --               2.39, 0.37 ns
Pass cycles, 2 and 3 lanes      33,972, 25,780   33,972, 25,780
==============================  ===============  ===============

2 Report
========

The summary lines of the power check were these:

.. code-block:: text

   Run                 Window (ns)   Length    Total Std cells Clock net     SRAM     Pads     Core
   workload      498924-2862004     2363080   47.256    34.166     7.130   12.579    0.511   46.745
   partial       498924-1880724     1381800   41.079    31.777     6.925    8.858    0.444   40.635
   idle           21457-779267       757811    1.188     1.140     0.687    0.017    0.032    1.156

   PASS idle           standard cells 3.3% of full load (1.140 of 34.166 mW), limit 15%
   PASS partial        core with SRAMs 51.9% of full load (24.241 of 46.745 mW), limit 60%, busy window alone 86.9%

At idle 0.72 mW stays on the ungated core clock, 0.53 mW of it in the
trunk to the 13 root gates, the 50 free-running flip-flops and the
clock pins of the sample banks. The gate enables meet setup at the slow
corner with the route's parasitics by 6.1 ns at the gates and 3.3 ns
into their flip-flops.

The partial-load figure splits as below, in the busy window of the
partial run and at the full-load block rate (the partial run then idles
for the rest of the workload's window).

=====================  ==============  ==============
Part                   Busy window     At block rate
=====================  ==============  ==============
Lanes, standard cells  20.87 mW        12.21 mW
SRAMs                  8.86 mW         5.19 mW
Rest of the core       10.91 mW        6.84 mW
Core                   40.64 mW        24.24 mW
=====================  ==============  ==============

With one stream the lanes sweep only that stream's taps, so a pass ends
sooner and the block waits for the next one at the same rate. The lane
gates now close 14 cycles after each sweep, which stops the lanes for
about 7% of each partial-load symbol, and the macros are deselected
whenever they are not accessed. The ratio passes mainly because the
gated chip draws 1.2 mW in the gap between blocks.

3 Checks
========

Every testbench run passed in Verilator at two and three lanes, and the
sign-off command's bench passed (``--only lock,design,bench``, 16 of 16
items). On the routed netlist the scan shift (8 chains, every clock gate
on test_mode), the memory BIST (5,141 cycles), the four-state reset
check, equivalence of the placed netlist, the floorplan check and the
clock check passed. A scratch simulation that queued a STATUS read
behind a refused BIST start gave STATUS 0x0001 with the old parser and
0x2001 with the new one; no testbench run checks that yet. Coverage,
mutants, the early sign-off and a whole sign-off were not run.

Note that this layout predates the placement keep-outs, narrower via
stacks and ECO stage of R07 (overflow 9 tracks here). The whole run R09
measures both together.
