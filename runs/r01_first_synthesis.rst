.. ----------------------------------------------------------------------
.. r01_first_synthesis.rst
.. Run R01: first synthesis at both lane counts
.. ----------------------------------------------------------------------

========================================
R01 First synthesis, two and three lanes
========================================

The whole chip was synthesized at the slow corner with the 8.695 ns clock,
once with ``LANES = 2`` and once from a copy of the package with ``LANES =
3`` (``make synth-units`` and ``make synth-units LANES=3``). Cells are
counted by unit without the buffers that synthesis adds for wire load.

1 Counts
========

The counts by unit are given below against the plan.

==================  ==========  ==========  ==========
Unit                LANES = 2   LANES = 3   Plan
==================  ==========  ==========  ==========
Lanes, all          21,668      32,607      18,000
Capture             3,686       3,674       1,500
Adder tree          1,884       2,600       500
Canceller           2,836       2,820       1,000
Soft mapper         3,648       3,622       3,500
Host link           3,509       3,528       3,500
Sequencer           2,714       3,256       1,500
Memory BIST         249         253         2,000
Clocking            41          43          500
Wrappers and glue   618         627         --
Total               40,853      53,030      32,000
Buffers             1,778       2,056       --
==================  ==========  ==========  ==========

2 Decision
==========

``LANES = 2`` comes nearest the planned 32,000 cells and is kept. It is
8,853 cells (28%) over the estimate. Nothing was padded or cut to move
the count.

The excess has three causes. Each lane holds nine multipliers at the full
widths of the arithmetic (four for the filter, three for the update
correlation, one for the proportionate gain and two squarers for the
energy), and a 16 x 12 multiplier alone takes about 710 cells in this
library, so a lane comes to about 10,900 cells against 9,000. The
capture unit keeps its four-frame FIFO (768 bits) and its frame assembly
register (192 bits) in flip-flops, which the plan did not count. The
adder tree and the canceller sum and scale 38-bit values exactly, and the
canceller needs two complex multiply-adds to stay inside the 9-cycle loop.
The BIST controller is smaller than planned because the collars sit in
the memory wrappers and are counted there.

3 Checks
========

Both netlists are well under the size ceiling of the limits (1.5 times
64,000). The counts come from commit 70196c5, in build folders of their
own (``make synth-units BUILD=build/r02`` and the same with ``LANES=3``).
The whole netlist at two lanes has 42,698 cells with its buffers, 5,749 of
them registers.
