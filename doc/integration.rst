.. ----------------------------------------------------------------------
.. integration.rst
.. Notes for board and system integration
.. ----------------------------------------------------------------------

==============================
Arosa-TEQ integration notes
==============================

Arosa-TEQ is delivered as one padded die of 2,700 x 2,700 um in IHP
SG13G2, with a ring of 60 pads: 44 signal pads and 16 supply pads. The
core runs on three free-running clocks, one for each interface. These
notes give what the board, the host and the tester need beyond the
interface specification, and the views that are handed over with the
die.

1 Pads
======

Every pad has a bond pad of 70 x 70 um, opened on TopMetal2, whose
centre lies 105 um inside the die edge. Inputs use ``sg13g2_IOPadIn``
and outputs ``sg13g2_IOPadOut16mA``. The tables of this section are
written by ``make pads`` from the routed database.
Positions are the bond pad centres, with the origin at the lower left
corner of the die.

The west edge carries the sample port. Its pads are listed from the lower end.

===  ================  ======  =================  ======  ======
No.  Pad               Kind    Cell               x (um)  y (um)
===  ================  ======  =================  ======  ======
1    ``IOVSS``         supply  sg13g2_IOPadIOVss  105.0   392.0
2    ``smp_data[0]``   in      sg13g2_IOPadIn     105.0   504.0
3    ``smp_data[1]``   in      sg13g2_IOPadIn     105.0   616.0
4    ``smp_data[2]``   in      sg13g2_IOPadIn     105.0   728.0
5    ``smp_data[3]``   in      sg13g2_IOPadIn     105.0   840.0
6    ``smp_data[4]``   in      sg13g2_IOPadIn     105.0   952.0
7    ``smp_data[5]``   in      sg13g2_IOPadIn     105.0   1064.0
8    ``VSS``           supply  sg13g2_IOPadVss    105.0   1176.0
9    ``smp_clk``       in      sg13g2_IOPadIn     105.0   1288.0
10   ``smp_frame``     in      sg13g2_IOPadIn     105.0   1400.0
11   ``VDD``           supply  sg13g2_IOPadVdd    105.0   1512.0
12   ``smp_data[6]``   in      sg13g2_IOPadIn     105.0   1624.0
13   ``smp_data[7]``   in      sg13g2_IOPadIn     105.0   1736.0
14   ``smp_data[8]``   in      sg13g2_IOPadIn     105.0   1848.0
15   ``smp_data[9]``   in      sg13g2_IOPadIn     105.0   1960.0
16   ``smp_data[10]``  in      sg13g2_IOPadIn     105.0   2072.0
17   ``smp_data[11]``  in      sg13g2_IOPadIn     105.0   2184.0
18   ``IOVDD``         supply  sg13g2_IOPadIOVdd  105.0   2296.0
===  ================  ======  =================  ======  ======

The east edge carries the host link. Its pads are listed from the lower end.

===  ===================  ======  ===================  ======  ======
No.  Pad                  Kind    Cell                 x (um)  y (um)
===  ===================  ======  ===================  ======  ======
1    ``IOVSS``            supply  sg13g2_IOPadIOVss    2595.0  362.0
2    ``host_tx_ready``    in      sg13g2_IOPadIn       2595.0  444.0
3    ``host_tx_valid``    out     sg13g2_IOPadOut16mA  2595.0  526.0
4    ``host_tx_data[0]``  out     sg13g2_IOPadOut16mA  2595.0  608.0
5    ``host_tx_data[1]``  out     sg13g2_IOPadOut16mA  2595.0  690.0
6    ``host_tx_data[2]``  out     sg13g2_IOPadOut16mA  2595.0  772.0
7    ``host_tx_data[3]``  out     sg13g2_IOPadOut16mA  2595.0  854.0
8    ``host_tx_data[4]``  out     sg13g2_IOPadOut16mA  2595.0  936.0
9    ``host_tx_data[5]``  out     sg13g2_IOPadOut16mA  2595.0  1018.0
10   ``host_tx_data[6]``  out     sg13g2_IOPadOut16mA  2595.0  1100.0
11   ``host_tx_data[7]``  out     sg13g2_IOPadOut16mA  2595.0  1182.0
12   ``VSS``              supply  sg13g2_IOPadVss      2595.0  1264.0
13   ``host_clk``         in      sg13g2_IOPadIn       2595.0  1346.0
14   ``VDD``              supply  sg13g2_IOPadVdd      2595.0  1428.0
15   ``host_rx_data[0]``  in      sg13g2_IOPadIn       2595.0  1510.0
16   ``host_rx_data[1]``  in      sg13g2_IOPadIn       2595.0  1592.0
17   ``host_rx_data[2]``  in      sg13g2_IOPadIn       2595.0  1674.0
18   ``host_rx_data[3]``  in      sg13g2_IOPadIn       2595.0  1756.0
19   ``host_rx_data[4]``  in      sg13g2_IOPadIn       2595.0  1838.0
20   ``host_rx_data[5]``  in      sg13g2_IOPadIn       2595.0  1920.0
21   ``host_rx_data[6]``  in      sg13g2_IOPadIn       2595.0  2002.0
22   ``host_rx_data[7]``  in      sg13g2_IOPadIn       2595.0  2084.0
23   ``host_rx_valid``    in      sg13g2_IOPadIn       2595.0  2166.0
24   ``host_rx_ready``    out     sg13g2_IOPadOut16mA  2595.0  2248.0
25   ``IOVDD``            supply  sg13g2_IOPadIOVdd    2595.0  2330.0
===  ===================  ======  ===================  ======  ======

The south edge carries the core clock, the reset, the test pins and the BIST status pins. Its pads are listed from the left end.

===  ================  ======  ===================  ======  ======
No.  Pad               Kind    Cell                 x (um)  y (um)
===  ================  ======  ===================  ======  ======
1    ``IOVSS``         supply  sg13g2_IOPadIOVss    432.0   105.0
2    ``bist_done``     out     sg13g2_IOPadOut16mA  584.0   105.0
3    ``bist_fail``     out     sg13g2_IOPadOut16mA  736.0   105.0
4    ``bist_bank[0]``  out     sg13g2_IOPadOut16mA  888.0   105.0
5    ``bist_bank[1]``  out     sg13g2_IOPadOut16mA  1040.0  105.0
6    ``bist_bank[2]``  out     sg13g2_IOPadOut16mA  1192.0  105.0
7    ``VSS``           supply  sg13g2_IOPadVss      1344.0  105.0
8    ``core_clk``      in      sg13g2_IOPadIn       1496.0  105.0
9    ``VDD``           supply  sg13g2_IOPadVdd      1648.0  105.0
10   ``rst_n``         in      sg13g2_IOPadIn       1800.0  105.0
11   ``test_mode``     in      sg13g2_IOPadIn       1952.0  105.0
12   ``scan_en``       in      sg13g2_IOPadIn       2104.0  105.0
13   ``IOVDD``         supply  sg13g2_IOPadIOVdd    2256.0  105.0
===  ================  ======  ===================  ======  ======

The north edge carries supply pads only. Its pads are listed from the left end.

===  =========  ======  =================  ======  ======
No.  Pad        Kind    Cell               x (um)  y (um)
===  =========  ======  =================  ======  ======
1    ``IOVSS``  supply  sg13g2_IOPadIOVss  708.0   2595.0
2    ``VSS``    supply  sg13g2_IOPadVss    1136.0  2595.0
3    ``VDD``    supply  sg13g2_IOPadVdd    1564.0  2595.0
4    ``IOVDD``  supply  sg13g2_IOPadIOVdd  1992.0  2595.0
===  =========  ======  =================  ======  ======

2 Clocks and pin timing
=======================

2.1 Clocks
----------

The chip needs the three clocks below. They need no phase relation, and
each crosses to the others only through synchronizers.

==========  ===========  =======================================
Pin         Frequency    Source
==========  ===========  =======================================
core_clk    115 MHz      board oscillator, 25 MHz scan clock in test mode
            (130 MHz)    (release 1.2, the 130 MHz speed grade)
smp_clk     12.288 MHz   forwarded by the ADC board with its data
host_clk    50 MHz       board, shared with the host
==========  ===========  =======================================

The constraints time every clock with 0.26 ns of setup and 0.05 ns of
hold uncertainty. A stopped ``smp_clk`` holds the capture unit in
reset, and a stopped ``host_clk`` holds the host side of the link in
reset.

``core_clk`` may run below its rated frequency. Every pass then takes
longer in time, and frames at close spacing can be lost to overrun
(interface specification, section 2.3): the chip sets STATUS.OVERRUN
and STATUS.DROP, drops the whole blocks concerned and keeps the block
boundaries.

2.2 Pin timing
--------------

Port timing is stated at the pads against the clock of each interface,
at the clock's own pad. The host link is system-synchronous, so the host
and the chip take ``host_clk`` from one board net. ``smp_clk`` is
forwarded with the sample data, so the input delay counts from that
clock. The host inputs are ``host_rx_data``, ``host_rx_valid`` and
``host_tx_ready``, the host outputs ``host_tx_data``, ``host_tx_valid``
and ``host_rx_ready``, the sample inputs ``smp_frame`` and ``smp_data``,
and the BIST outputs ``bist_done``, ``bist_fail`` and ``bist_bank``.

The board budgets of the table below are those of the constraints. The
chip's figures are the worst over the pins of a row at the slow and the
fast corner, with no on-chip variation and no clock uncertainty, from
the timing run of ``make handoff-check`` on the routed database of run
R34. The Liberty views agree with them within 0.16%.

=============  ========  ==========================  ======================
Pins           Clock     Board budget                Chip, slow / fast
=============  ========  ==========================  ======================
Host inputs    host_clk  input delay 2.0 to 9.0      setup 4.43 / 1.79,
                                                     hold 0.00 / 0.03
Host outputs   host_clk  clock-to-out 0.0 to 12.0    late 6.68 / 2.78,
                         into 10 pF                  early 6.01 / 2.29
Sample inputs  smp_clk   input delay 2.0 to 35.0     setup 1.23 / 0.49,
                                                     hold -0.22 / -0.11
BIST outputs   core_clk  clock-to-out up to 12.0     late 7.62 / 3.09,
                         into 10 pF                  early 6.63 / 2.55
=============  ========  ==========================  ======================

All figures are in ns. The output budget of 12 ns includes the output
pad, which takes about 4.2 ns into 10 pF, so the core is held to 8 ns
from ``host_clk`` at its pad. The BIST pins change once, at the end of a
BIST, and are read after ``bist_done`` has risen. They are therefore
bounded at 12 ns from the ``core_clk`` edge rather than timed against
the next edge. ``rst_n`` is asynchronous and bounded at 8 ns from its
pad.

3 Reset
=======

The chip has one reset pin and two soft resets, which the host raises
through the CMD register. The table below gives their minimum lengths.
What each one clears, and how ports behave around it, is specified in
section 6 of the interface specification.

===============  ===========  ==============================  ==================================
Reset            Asserted by  Minimum length                  Clears
===============  ===========  ==============================  ==================================
``rst_n``        pin, low     330 ns, with all three clocks   every flip-flop and register, the
                              running                         three FIFOs and the block queue
capture reset    CMD bit 0    ends within 8 ``smp_clk``       the capture unit
                              periods and 8 core cycles
datapath reset   CMD bit 1    4 core cycles                   the lanes, adder tree, canceller,
                                                              soft mapper and block state
===============  ===========  ==============================  ==================================

No reset clears the memories. ``rst_n`` is asserted asynchronously and
released through one synchronizer in each clock domain. The core is
ready 4 core cycles after the release, and ``host_rx_ready`` rises once
both the host and the core domains are out of reset. With ``test_mode``
high, every domain takes its reset straight from ``rst_n`` and the soft
resets are masked.

4 Supplies
==========

The core and the I/O ring have supplies of their own, each on four pads,
one of each kind on every edge.

=========  =====  ==========  ====================
Pad        Count  Nominal     Slow / fast corner
=========  =====  ==========  ====================
VDD        4      1.2 V       1.08 / 1.32 V
VSS        4      0 V         --
IOVDD      4      3.3 V       3.0 / 3.6 V
IOVSS      4      0 V         --
=========  =====  ==========  ====================

Each core supply pad is tied to a ring of TopMetal1 and TopMetal2 in the
gap between the core and the pads, by two 30 um straps on each top
metal, and the ring feeds a mesh over the core. All four pads of a rail
must be bonded, because the drop figures below assume current through
each of them. At full load each core rail carries about 42 mA at 1.08 V,
or 11 mA a pad (R35).

5 Power and IR drop
===================

The figures below stand at the slow corner, on the routed chip with its
extracted parasitics and the activity of the testbench's workload runs.
The drop limit of 1.6% at full load is the 2% of the plan at 1.25 times
full-load power.

==================================  ====================  ===========  =====
Figure                              Limit                 Measured     Run
==================================  ====================  ===========  =====
Full-load power                     --                    45.4 mW      R35
Partial-load core power             60% of full load      52.0%        R35
Idle standard-cell power            15% of full load      3.3%         R35
Static IR drop on VDD, full load    1.6%                  0.33%        R35
Static IR drop on VSS, full load    1.6%                  0.32%        R35
==================================  ====================  ===========  =====

The power of each workload is given below by part, in mW, from
``make power`` on the routed database of run R34. Partial load is taken
at the full-load block rate, so its pass is followed by idle time until
the next block.

=============  ========  ========  ========  ========
Workload       Cells     SRAMs     Pads      Total
=============  ========  ========  ========  ========
Full load      33.21     11.71     0.50      45.42
Partial load   18.50     4.86      0.26      23.62
Idle           1.09      0.02      0.03      1.14
=============  ========  ========  ========  ========

The 130 MHz speed grade draws more for the same work, since its
windows are shorter. Its figures, from ``make GRADE=130 power`` on the
routed database of run R34, are below in mW, partial load at the
full-load block rate as above. Its static IR drop is
0.40% on VDD and 0.36% on VSS at full load, from the sign-off of run R35.

=============  ========  ========  ========  ========
Workload       Cells     SRAMs     Pads      Total
=============  ========  ========  ========  ========
Full load      37.52     13.11     0.56      51.19
Partial load   20.90     5.45      0.30      26.64
Idle           1.25      0.02      0.03      1.29
=============  ========  ========  ========  ========

The three-lane derivative runs three lanes at once and the whole
datapath more often, so it draws more at full load. Its figures, from
``make LANES=3 power`` on its routed database (run R34), are below in mW,
partial load at the full-load block rate as above. Its static IR drop at
full load is 0.44% on the worst rail, from the sign-off of run R35.

=============  ========  ========  ========  ========
Workload       Cells     SRAMs     Pads      Total
=============  ========  ========  ========  ========
Full load      45.06     16.47     0.64      62.18
Partial load   25.32     6.56      0.34      32.21
Idle           1.09      0.02      0.03      1.14
=============  ========  ========  ========  ========

6 Test modes
============

6.1 Scan shift
--------------

Eight scan chains of 720 or 721 flip-flops, 5,764 in all, run from
``host_rx_data[i]`` to ``host_tx_data[i]``. A chain crosses from one
clock tree to another through a lockup latch. A tester runs the chains
in three steps.

1. Hold ``rst_n`` high and set ``test_mode`` high, which takes
   ``core_clk`` to every domain and the chains to the host data pads.
2. Set ``scan_en`` high and clock ``core_clk`` at up to 25 MHz, 719
   cycles for a full load or unload.
3. Set ``scan_en`` low for capture cycles, at the same clock rate.

Shift mode is timed with the tester budgets below, against ``core_clk``
at its pad.

=========================================  ==============  ============
Pins                                       Input delay     Clock-to-out
=========================================  ==============  ============
``scan_en``, host inputs, sample inputs    2.0 to 10.0 ns  --
every output                               --              0.0 to 30.0 ns
=========================================  ==============  ============

6.2 Memory BIST
---------------

The memory BIST runs in functional mode, with ``test_mode`` low, and is
started by a register write of 0x0004 to CMD (packet 0x10, 0x02, 0x00,
0x04). It is refused while a block is in process or queued. The BIST
runs March C- on all seven macros and destroys their contents.
``bist_done`` rises a fixed number of core cycles after the command,
given in the interface specification, section 7. The host can follow it
in STATUS (section 5 of the interface specification), and a tester can
follow it on the status pins alone. ``make bist-sim`` runs it on the
routed netlist with good macros, and again with one cell stuck at 1 in
sample bank 2 and in the tap bank of lane 1, where the pins and the BIST
register must name that macro.

6.3 Status pins
---------------

The BIST pins below are valid from the cycle in which ``bist_done``
rises, and hold until the next BIST start or ``rst_n``.

====================  ==========================================================
Pin                   Meaning
====================  ==========================================================
``bist_done``         the BIST has ended
``bist_fail``         a macro failed
``bist_bank[2:0]``    the lowest failing macro: 0 to 3 the sample banks, 4 and
                      5 the tap banks of lanes 0 and 1, 6 the LLR bank
====================  ==========================================================

7 Hand-off views
================

``make handoff`` builds every view from the routed database into
``build/arosa/handoff/``, and runs the layout stages and ``make gds``
first where they are out of date. The text views are also committed in
``views/``. ``make views`` copies a new
build there, and sign-off fails where the committed and the built views
differ, Liberty figures by more than 1%.

=======================================  ==============================  =========
View                                     File                            Committed
=======================================  ==============================  =========
Layout with seal ring and fill           ``arosa_chip.gds``              no
Abstract                                 ``arosa_chip.lef``              yes
Timing model at each corner              ``arosa_chip_CORNER.lib``       yes
Scan-inserted netlist                    ``arosa_chip.v``                no
Parasitics at each corner                ``arosa_chip_CORNER.spef``      no
Constraints of each mode                 ``arosa_chip_MODE.sdc``         yes
Delays at the slow and fast corner       ``arosa_chip_CORNER.sdf``       no
=======================================  ==============================  =========

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``, and the modes ``func``, ``shift`` and ``bist``.

The views hold the following.

* The abstract gives the die outline, the 44 signal pins on Metal5
  inside their bond pads, the supply pins VDD, VSS, IOVDD and IOVSS on
  TopMetal2 with one port at each of their pads, and every layer in use
  blocked over the die.
* The netlist is the routed one without the cells that are layout alone
  (bond pads, pad corners and fillers, fill cells).
* The parasitics are extracted once with the flow's nominal rules. The
  slow corner's SPEF gives every capacitance 12% more in its header unit,
  and the fast corner's 12% less, as sign-off's corners do.
* The delays of each corner are written by the timer from the routed
  netlist with that corner's libraries and SPEF, in a session of its
  own. Every arc holds a delay, those under case analysis included.
* The constraints of each mode are written by the timer in one file,
  with clocks propagated and library cells named without their library,
  so that they read at every corner.
* Each timing model is written in a session of its own, from the
  functional constraints without the board's drivers, the derates and
  the clock uncertainty. It holds setup and hold at the host and sample
  inputs, the release of ``rst_n`` against each clock, early and late
  clock-to-output at every output, and the insertion delay of each
  clock. The early times stand in the timing groups that carry an
  ``sdf_cond``.

``make handoff-check`` compares the port timing of each corner's model
with a timing run of the routed database at that corner, with the same
parasitics and constraints: setup and hold at each input, and early and
late clock-to-output at each output, unloaded and at 10 pF. It fails
where one differs by more than 1% (or 0.5 ps), where an input or output
with a clocked budget has no arc, or where a model or the timing run is
missing or cannot be read. ``HANDOFF_CHECK_VIEWS=views`` checks the
committed models.

7.1 Metal revision 1
--------------------

``make eco-handoff`` builds the same views of metal revision 1 from its
database into ``build/arosa_eco1/handoff/``, and its text views are
committed in ``views/arosa_eco1/``. The revision is laid out with
release 1.0's floorplan, pins and flow, so its abstract is release
1.0's, and sign-off compares the built one with ``views/arosa_chip.lef``.
Its constraints equal release 1.0's, and its Liberty models are its
own. A die of the revision reads ID 0xAE12, and software
tells the revisions apart by ID bits [7:4] (interface specification,
section 5.1).

7.2 Speed grade 130 MHz
-----------------------

Release 1.2 is release 1.0's RTL laid out anew and signed off with
``core_clk`` at 130 MHz (specification, section 13). Its views are its
own. ``make GRADE=130 handoff`` builds them from the grade's database
into ``build/arosa_130/handoff/``, and its text views are committed in
``views/arosa_130/``. The table says which views belong to which part.

==================  ===================  ============================================
Part                core_clk             Views
==================  ===================  ============================================
Release 1.0         115 MHz, 8.695 ns    ``views/``, ``build/arosa/handoff/``
Release 1.1         115 MHz, 8.695 ns    ``views/arosa_eco1/``, with release 1.0's
                                         LEF, ``build/arosa_eco1/handoff/``
Release 1.2         130 MHz, 7.692 ns    ``views/arosa_130/``,
                                         ``build/arosa_130/handoff/``
==================  ===================  ============================================

The grade's SDC of func and bist gives ``core_clk`` a period of 7.692
ns, and its Liberty, SPEF, SDF, netlist and GDS are those of its own
layout, so no view of release 1.0 or 1.1 may be mixed with it. Its
abstract equals release 1.0's, since pads, die and pins are the same.
Every other clock, pin budget and pad is release 1.0's.

The grade has release 1.0's RTL. It reads ID 0xAE02, as release 1.0
does, and CMD bit 3 does not clear DROPS, which only metal revision 1
(ID 0xAE12) does. Software cannot tell a release 1.2 die from a release
1.0 die by ID, since both are the same logic. The speed grade is a
property of the part, which the system must take from its marking or
its order code and never from a register. Only a 130 MHz part may be
clocked above 115 MHz.

7.3 Three-lane derivative
-------------------------

Release 2.0 is a three-lane derivative on new base layers, with metal
revision 1's function (specification, section 14). It has release
1.0's pads, pad order, die and package, so it drops into a board that
holds release 1.0 or 1.1, with the same clocks, pin budgets and
supplies. ``make LANES=3 handoff`` builds its views from its own
database into ``build/arosa_lanes3/handoff/``, and its text views are
committed in ``views/arosa_lanes3/``. The table gives every part with
its views and its ID.

==================  =====  ======  ===================  ============================================
Part                Lanes  ID      core_clk             Views
==================  =====  ======  ===================  ============================================
Release 1.0         2      0xAE02  115 MHz, 8.695 ns    ``views/``, ``build/arosa/handoff/``
Release 1.1         2      0xAE12  115 MHz, 8.695 ns    ``views/arosa_eco1/``, with release 1.0's
                                                        LEF, ``build/arosa_eco1/handoff/``
Release 1.2         2      0xAE02  130 MHz, 7.692 ns    ``views/arosa_130/``,
                                                        ``build/arosa_130/handoff/``
Release 2.0         3      0xAE03  115 MHz, 8.695 ns    ``views/arosa_lanes3/``,
                                                        ``build/arosa_lanes3/handoff/``
==================  =====  ======  ===================  ============================================

The derivative's netlist, SPEF, SDF, GDS and Liberty are those of its
own layout, and no view of another part may be mixed with it. Its
abstract and its constraints of each mode equal release 1.0's, file for
file, since pads, die, pins and clocks are the same. Software tells it from the other parts by ID bits [3:0],
the base-layer revision, which reads 3. It behaves as release 1.1 at the
registers, and a pass over a block takes about three quarters of the
cycles. Its BIST covers eight macros, so ``bist_bank`` and the BIST
register's index reach 7 (interface specification, section 7). The
core draws more power at full load (section 5), which the board's
supply must allow.

8 Spare cells
=============

The layout holds 49 groups of spare cells for metal-only changes, each
of 12 gates and flip-flops with their tie cells (the mix is given in the
specification, section 8.1). The table below gives each group's box in
die coordinates, with the origin at the die's lower left corner, in
release 1.0. It is written by ``make spares`` from the routed database
of run R34. Every configuration is laid out with the same spare grid,
and no layout uses a spare cell, so every group is free.

============  ========  ========  ========  ========  =====  =====
Group          x0 (um)   y0 (um)   x1 (um)   y1 (um)  Cells  Flops
============  ========  ========  ========  ========  =====  =====
spare_00_03      560.6    1130.2     624.0    1141.6     12      1
spare_00_04      564.0    1311.7     624.5    1319.2     12      1
spare_00_05      562.6    1489.3     622.1    1496.9     12      1
spare_00_06      560.6    1670.8     625.9    1682.1     12      1
spare_01_03      745.4    1134.0     804.5    1141.6     12      1
spare_01_04      744.0    1311.7     804.0    1323.0     12      1
spare_01_05      740.6    1493.1     805.0    1500.7     12      1
spare_01_06      744.5    1670.8     805.9    1682.1     12      1
spare_02_03      924.0    1134.0     984.5    1141.6     12      1
spare_02_04      919.7    1311.7     988.8    1323.0     12      1
spare_02_05      922.1    1489.3     986.4    1496.9     12      1
spare_02_06      924.0    1674.5     984.0    1678.3     12      1
spare_03_03     1099.2    1130.2    1166.4    1141.6     12      1
spare_03_04     1101.1    1311.7    1165.9    1323.0     12      1
spare_03_05     1100.6    1489.3    1165.9    1500.7     12      1
spare_03_06     1103.5    1670.8    1164.0    1682.1     12      1
spare_04_03     1285.4    1130.2    1345.0    1141.6     12      1
spare_04_04     1284.0    1315.4    1344.0    1319.2     12      1
spare_04_05     1283.0    1489.3    1345.9    1500.7     12      1
spare_04_06     1283.0    1674.5    1343.5    1682.1     12      1
spare_05_01     1464.0     774.9    1524.0     778.7     12      1
spare_05_02     1463.5     952.6    1524.5     960.1     12      1
spare_05_03     1464.0    1134.0    1523.0    1141.6     12      1
spare_05_04     1461.1    1311.7    1524.5    1323.0     12      1
spare_05_05     1464.5    1489.3    1526.4    1500.7     12      1
spare_05_06     1462.6    1674.5    1524.5    1682.1     12      1
spare_05_07     1463.5    1852.2    1522.6    1863.5     12      1
spare_05_08     1464.0    2033.6    1524.0    2037.4     12      1
spare_06_01     1642.1     771.1    1704.5     782.5     12      1
spare_06_02     1641.1     948.8    1706.4     963.9     12      1
spare_06_03     1643.5    1130.2    1702.6    1141.6     12      1
spare_06_04     1643.0    1315.4    1704.0    1319.2     12      1
spare_06_06     1643.0    1670.8    1706.4    1682.1     12      1
spare_06_07     1641.6    1848.4    1704.5    1863.5     12      1
spare_06_08     1641.6    2029.9    1708.8    2041.2     12      1
spare_07_01     1824.0     774.9    1884.0     778.7     12      1
spare_07_02     1824.0     952.6    1885.0     960.1     12      1
spare_07_03     1824.0    1126.4    1882.1    1145.3     12      1
spare_07_04     1822.1    1311.7    1887.4    1323.0     12      1
spare_07_06     1821.1    1670.8    1883.0    1682.1     12      1
spare_07_07     1824.0    1852.2    1884.5    1863.5     12      1
spare_07_08     1823.5    2029.9    1886.4    2041.2     12      1
spare_08_01     2004.0     771.1    2066.4     782.5     12      1
spare_08_02     2004.0     952.6    2064.5     963.9     12      1
spare_08_03     2001.6    1130.2    2065.0    1141.6     12      1
spare_08_04     1999.2    1311.7    2064.0    1323.0     12      1
spare_08_06     2004.0    1674.5    2064.0    1678.3     12      1
spare_08_07     2004.0    1856.0    2064.0    1859.8     12      1
spare_08_08     2004.0    2033.6    2064.0    2037.4     12      1
============  ========  ========  ========  ========  =====  =====

9 Known limits
==============

* The chip is not signed off. The open items are listed in the README.
* The timing models describe functional mode alone. Shift and BIST
  timing are given by their constraints.
* The models hold no on-chip variation and no clock uncertainty. The
  design that places the chip applies the 5% derates and the
  uncertainties of section 2.1 itself.
* The models' voltage map gives IOVDD the core voltage of the corner,
  while the I/O ring runs from 3.3 V.
* Output tables run over the total load of a pin, starting from the
  pad's own 1.62 pF. The router's timer, which wrote the models, adds
  that capacitance to the board's load. Sign-off's timer does not, and
  reads a clock-to-output about 0.27 ns shorter at 10 pF.
* Capture cycles in test mode are timed in shift mode, but no capture
  pattern has been simulated.
* The scan flush and the memory BIST also run on the routed netlist
  with the SDF of the slow and of the fast corner (``make
  scan-sim-sdf-slow``, ``scan-sim-sdf-fast``, ``bist-sim-sdf-slow`` and
  ``bist-sim-sdf-fast``), at 25 MHz and 115 MHz, and fail on any failed
  timing check outside the listed synchronizer first stages. Only those
  two corners are simulated, and the BIST does not exercise the lane
  datapaths, whose functional timing rests on the static timing alone.
  The start from X (``make xcheck``) runs without delays.
* The kit's SRAM models time a read from the BIST clock pin at a fixed
  1 ns, and the SRAM Liberty has no arc from that pin. The SDF gives
  each BIST clock pin the read rows of its port's clock, which shares
  its net.
* The SPEF files hold the bond pad instances, which the netlist leaves
  out, so a reader warns about their pins.
* The fast corner's SRAM views are characterized at -55 C, against
  -40 C for the cells and pads.
* The speed grade's timed runs read a copy of each corner's SDF in
  which the three arcs of the fast corner whose fastest delay is -0.001
  ns, an extrapolation of the cells' Liberty tables at light load, are
  written as 0. The hand-off SDF keeps them as the timer wrote them.
