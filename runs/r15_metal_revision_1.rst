.. ----------------------------------------------------------------------
.. r15_metal_revision_1.rst
.. Run R15: metal revision 1 on spare cells
.. ----------------------------------------------------------------------

=============================
R15 Metal revision 1
=============================

Metal revision 1 makes CMD bit 3 clear DROPS with the sticky flags and
gives ID the value 0xAE12 (interface specification, section 5.1). It is
built by ``make eco-final`` from 38 spare cells of the release 1.0
database of run R14, and signed off by its own configuration
``signoff/arosa_eco1.toml``. This record covers the stage, the checks
on its database and the recording run of the configuration at commit
ee2b5bf, ``signoff run signoff/arosa_eco1.toml -j 8 --record``, which
wrote the revision's rows of ``runs/signoff.csv``.

1 The change
============

The RTL patch (``eco/arosa_eco1_rtl.patch``) adds one clear signal from
the register decode to the ring, gives the drop count the rule of the
specification, and wakes the sequencer's branch on the parser's
last-byte state. Equivalence of the changed database with the synthesis
of the revised RTL passed (6 of 6 items), and the comparison with the
revised RTL itself (``rtl``) passed too.

The stage took each function from the group nearest to the logic that
it joins. The drop count and the sticky flags sit together near the
host link, so five groups there serve the clear and the ID, and one
group near the old enable gate serves the wake.

============  =====  ========================================================
Group         Cells  Used for
============  =====  ========================================================
spare_04_04   2      sequencer branch wake (inv, nand2)
spare_06_03   4      DROPS bits
spare_06_04   10     clear buffers, drop met, DROPS bit 0 and other bits
spare_07_03   8      DROPS bits, address 0 decode
spare_07_04   8      DROPS bits
spare_08_03   6      address 0 decode, ID bit 4
============  =====  ========================================================

The first run of the stage drove all 16 drop-count loads from one spare
buffer. The revision's sign-off failed its electrical check on it:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst spare_06_04_buf_4_0/X 16 (at most 8)

The stage now takes both buffers of that group, eight loads each, and
the decode's own output drives the six sticky flags and the two
buffers, eight pins.

2 Frozen check and routing
==========================

The frozen check compares the signed-off database with release 1.0's.
Ports, pins, pin order, outline, placement, base layers with their
fill, the clock tree and the layers TopVia1 to TopMetal2 are unchanged.

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=86

The 86 nets are the 38 new ones and 48 whose pins changed: the old next
states that now feed a spare, the clear decode, the last-byte state, the
register read and address bits, and the tie nets of the spares. The
router's DRC count was 0, with no antenna violation and no global route
overflow. The kit's DRC and LVS decks passed on the new GDS, with the
fill of the metal layers made again and that of Activ and GatPoly
unchanged.

3 Timing and power
==================

Timing before and after the change is given below, from sign-off at the
slow corner (setup) and the fast corner (hold). The worst paths are
those of release 1.0: the read of sample bank 1 and the lane 1 shift
stage. The worst path through the new logic, into ``drops[15]``, has
+1.610 ns of setup slack at the slow corner in the stage's own timing.

===================================  ===================  ===================
Figure                               R14 (release 1.0)    R15 (revision 1)
===================================  ===================  ===================
Setup slack, every mode              +0.952 ns            +0.952 ns
Hold slack, every mode               +0.134 ns            +0.134 ns
Cell area                            793,796 um2          793,796 um2
Wire length                          2,775.7 mm           2,775.8 mm
Full-load core power (make power)    46.836 mW            46.839 mW
Idle standard cells / full load      3.4%                 3.4%
Partial load / full load             51.9%                51.9%
Static IR drop, worst rail           0.34% (3.7 mV)       0.34% (3.7 mV)
Insertion delay, skew                2.33, 0.30 ns        2.33, 0.30 ns
Mutants (all)                        22/30                22/30
===================================  ===================  ===================

4 Project checks on the revision
================================

The project's checks ran on the revision's database with ``make
eco-check-TARGET`` and all passed: the clock tree (insertion 2.333 ns,
skew 0.295 ns), the floorplan and scan targets with the list of used
spares (``PASS used spares 38 spare cells listed as used (0 flops)``),
the scan flush, the start from X, the BIST with good and faulty macros,
the timed scan and BIST runs with the revision's SDF at the slow and
fast corner, the timing-model check and the power ratios. Run with
release 1.0's start-from-X bench, the revision's netlist answered the ID
read with ``'{'ha0, 'h0, 'hae, 'h12}`` and failed, which shows the new
ID in the routed netlist. The revision's bench copy expects 0xAE12 and
passed.

Both checks that read the used-spare list were seen to fail with a used
spare left off the list, as planted faults of the configuration:

.. code-block:: text

   pass unlisted_spare_gate: the command exited with 2 and printed 'FAIL spares'
   pass unlisted_spare_in_netlist: the command exited with 2 and printed 'SCAN CHAINS FAIL'

5 Testbench
===========

The testbench patch passes all twelve runs on the revised RTL, on its
synthesis and on the changed netlist (gatesim, 24 of 24). Its ``drops``
run clears an idle chip with STATUS.DROP and DROPS set and reads both
at 0, and walks the clear across a drop in ``host_clk`` steps and third
steps. Every step kept the rule, and both meeting outcomes were seen:

.. code-block:: text

   clear walk at 159.2 ns after the last frame: STATUS 0101 DROPS 1
   clear walk at 179.6 ns after the last frame: STATUS 0001 DROPS 0
   clear walk: 7 steps with DROPS 1 and DROP set, 3 with both 0

On release 1.0's RTL the drops run fails with ``register 13: expected
0000 (mask ffff), observed 0003`` and the ID checks with ``register 00:
expected ae12 (mask ffff), observed ae02``. The twelve runs now take
84 s in the sign-off, against 48 s before and 40 s advised, mostly in
the walk, whose every step waits for two passes.

6 Verdict
=========

The recording run ended with the line below, in 3,300 s. Only the
mutant score, which ``signoff/pending`` lists with its figure, is open.
Coverage reached 96.9% of the lines and 95.6% of the branches of the
revised RTL.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2343 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN arosa_eco1 (not signed off): 31 passed; open: mutants; not applicable: levels, record
