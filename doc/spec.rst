.. ----------------------------------------------------------------------
.. spec.rst
.. Design plan, floorplan, clocking and budgets
.. ----------------------------------------------------------------------

=========================
Arosa-TEQ design plan
=========================

Arosa-TEQ is a 2x8 MIMO turbo equalizer for underwater acoustic array
modems. It is one chip in IHP SG13G2 with a 60-pad ring, clocked at 115
MHz. Two QPSK streams received on eight hydrophones are separated in
blocks of 128 symbols, in up to four passes per block, while a channel
decoder on the host returns a priori LLRs between passes. What is seen
at the pins and registers, and the exact arithmetic, are given in the
Arosa-TEQ interface specification. This document gives the
implementation: units, memories, schedule, clocks, floorplan and budgets.

1 Data flow
===========

Each stream has 8 x 32 complex taps, 32 for each hydrophone. The 512 taps
of both streams are split across the lanes by hydrophone, so with two
lanes each lane holds the taps of four hydrophones for both streams (256
words) in its own tap bank. In one sweep a lane reads a tap, updates it
with the scaled error of the previous symbol, writes it back and
multiplies it with the new sample. The lane partial sums meet in the
adder tree, the canceller subtracts the other stream's newest soft
symbol times a coefficient, and the soft mapper forms the extrinsic LLR,
the soft symbol, the error and the scaled error for the next sweep.

The units are listed below with their planned cell counts. The first
estimate was 32,000 cells, 18,000 of them in the lanes. The first synthesis
(run R01) came to 40,853 cells at two lanes without buffers, so the
planned size is now about 41,000 cells at ``LANES`` = 2, split by unit as
that run counted it. The excess of about 8,900 cells has three causes.
Each lane holds nine multipliers at the full widths of the arithmetic (a
16 x 12 multiplier alone is about 710 cells), the capture unit keeps its
four-frame FIFO and frame register in flip-flops, and the adder tree and
canceller sum and scale 38-bit values exactly. The BIST controller is
smaller than first estimated, because its collars are counted in the
memory wrappers.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Module
     - Cells
     - Function
   * - ``arosa_capture``
     - 3,700
     - Frame deserializer in ``smp_clk``, four-frame asynchronous FIFO
       to ``core_clk``, capture reset handshake
   * - ``arosa_lane`` (x2)
     - 10,800 each
     - Tap read, proportionate NLMS update, tap write, complex MAC,
       regressor energy
   * - ``arosa_adder_tree``
     - 1,900
     - Exact sum of the lane partial sums
   * - ``arosa_canceller``
     - 2,800
     - Scaling of the filter output and cross-stream cancellation
   * - ``arosa_soft_mapper``
     - 3,600
     - Extrinsic LLR, soft symbol, error, reciprocal of the energy,
       scaled error
   * - ``arosa_host_link``
     - 3,500
     - Byte link each way with asynchronous FIFOs, packet parser and
       builder, registers
   * - ``arosa_sequencer``
     - 2,700
     - Blocks, passes and symbols, sweep schedule, ring and queue, bank
       access, clock gate enables
   * - ``arosa_mbist``
     - 250
     - March C- controller and a collar at each macro
   * - ``arosa_clocking``
     - 50
     - Root clock gates, test clock muxes, reset synchronizers, scan
       output mux
   * - SRAM wrappers and glue
     - 600
     - BIST collars, read registers at the macro pins, top-level wiring

SRAMs, clock gates, clock muxes and synchronizers are used only through
the wrappers ``arosa_sram_sample``, ``arosa_sram_tap``,
``arosa_sram_llr``, ``arosa_clock_gate``, ``arosa_clock_mux`` and
``arosa_sync``. ``arosa_chip`` holds the pads and ``arosa_core``.

2 Memories
==========

The chip uses the seven kit macros below (two lanes).

.. list-table::
   :header-rows: 1
   :widths: 24 34 14 28

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - Sample banks 0 to 3
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.5 x 191.3
     - Bank b holds hydrophones 2b and 2b+1 (48 of 64 bits); ring of
       512 symbols
   * - Tap bank of each lane
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.8 x 137.0
     - Port A reads, port B writes
   * - LLR bank
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 420.0 x 137.0
     - Port A written by the host link, port B read by the mapper

The macros cover 0.851 mm2. Every macro output goes straight into a
flip-flop in its wrapper, because a read takes 6.4 to 6.7 ns at the slow
corner. A read therefore has a latency of two cycles from the caller's
registered request. A macro is enabled only in a cycle in which it is
accessed. ``A_DLY`` and ``B_DLY`` are tied to 1.

The ring holds four slots of 128 symbols. The block in process, the 31
symbols of its history at the end of the slot before it and up to two
queued blocks fit without overlap, and capture drops a whole block
rather than enter a protected slot (interface specification, section
2.3).

3 Sweep schedule
================

The sequencer runs every lane in lock step. A symbol period starts with
one cycle in which a captured frame can be written into all four sample
banks at one address. Then each enabled stream is swept, stream 0
first. A lane sweeps a stream in segments, one per sample bank that it
reads. A pair segment covers two hydrophones of one bank in 66 cycles.

Within a pair segment the bank is read at words n, n-1, ... n-32. The
tap of hydrophone h and delay k needs x_h(n-k) for the filter and
x_h(n-k-1) for its update, so each read serves the two taps of one delay
and the update of the delay before it. The reads are issued at relative
cycles 0, 1, 3, 5 ... 63 and the taps at cycles 2k+2 and 2k+3, so that
both samples of a tap are in the lane's two sample registers when it is
processed. A single segment (three lanes) covers one hydrophone in 34
cycles.

The symbol period and the pass length follow from this.

============================  ==========  ==========  ===========
Case                          Stream      Symbol      Pass
============================  ==========  ==========  ===========
Two lanes, two streams        132         265         about 34,000
Two lanes, one stream         132         about 160   about 20,500
Three lanes, two streams      100         201         about 26,000
============================  ==========  ==========  ===========

With one stream the next sweep of that stream waits for its scaled
error, which is ready about 25 cycles after its last tap (lane pipeline,
adder tree, canceller, mapper and the scaled error). With two streams the
other stream's sweep hides that wait. The bound of 40,000 cycles a pass
holds in every case.

At three lanes the hydrophones split 3, 3 and 2 (lanes 0, 1 and 2). Lane
0 sweeps the pair of bank 0 and then hydrophone 2 of bank 1; lane 1
sweeps hydrophone 3 of bank 1 first and then the pair of bank 2; lane 2
sweeps the pair of bank 3. Bank 1 is read by lane 1 in cycles 0 to 33 of
a stream and by lane 0 in cycles 66 to 99, so no two lanes meet on a
bank.

4 Cross-stream loop
===================

The soft symbol of one stream must be ready, multiplied by the other
stream's coefficient, within 9 cycles of that stream's last lane product.
The budget is spent as below.

=====================================  ======
Step                                   Cycles
=====================================  ======
Adder tree (latch and sum)             2
Scaling and cancellation               1
Extrinsic LLR, a posteriori, table     4
Coefficient times soft symbol          2
Total                                  9
=====================================  ======

The other stream's filter output arrives a whole stream sweep later (100
or more cycles), so the loop never stalls the schedule.

5 Clocks and resets
===================

The chip has the clocks below. The constraints use these names.

============  ===========================  =========  =====================================
Clock         Source                       Period     Domain
============  ===========================  =========  =====================================
core_clk      pad ``core_clk``, south      8.695 ns   everything but the two port stages
smp_clk       pad ``smp_clk``, west        81.38 ns   capture input stage and FIFO write side
host_clk      pad ``host_clk``, east       20.0 ns    host byte interface and FIFO sides
scan_clk      pad ``core_clk`` in shift    40.0 ns    every flip-flop through the test muxes
============  ===========================  =========  =====================================

The functional clocks are asynchronous to each other. They cross only
through the capture FIFO, the two host FIFOs, and two-flop synchronizers
of resets and single-bit events. FIFO pointers cross in Gray code, and a
FIFO word is read only behind a synchronized pointer.

``core_clk`` reaches every unit through a root clock gate near the
clock pad, an ``sg13g2_slgcp_1`` behind ``arosa_clock_gate`` with its
test enable on ``test_mode``. A root gate sees the clock about 2 ns
before the leaves, so its enable comes from one flip-flop placed beside
it, with no logic after it. That flip-flop takes the wake-up condition
of the branch, so the branch gets its first edge two cycles after the
condition rises, and each condition is raised early enough for that.
The enable flip-flops are placed beside their gates but hang on leaves of
the ungated tree, balanced with every other ``core_clk`` sink, so each
enable is launched at leaf time and latched by the gate's early clock of
the next cycle. That path met with 6.1 ns to spare at the slow corner in
run R08. The enable flip-flops are also set while the core is in reset
and while a BIST runs, so every branch is clocked then. They take the
core reset on their data input and have no reset pin, because a flop set
by reset would put an inverter between flop and gate. A reset asserted
just before an edge can leave one of them undecided for that cycle,
which is harmless, since every macro enable and every register of the
branch is already held by the same reset. In test mode every gate is
open through its test enable, so scan does not observe the enable
flip-flops through the gates. A gate stuck open shows only as idle
current. Only the enable
flip-flops, the reset synchronizers, the pointer and event synchronizers
of the capture and receive FIFOs, the host link's flag that the core is
out of reset, the sticky STATUS flags and the ring's count of cycles
since the last frame stay on the free-running clock, with the four
sample bank macros, whose clock pin draws no power while the macro is
deselected. The sticky flags stay there because their events are
single-cycle pulses from every unit.

The root gates are listed below. The latency is counted in core cycles
from the event to the first edge of the branch.

.. list-table::
   :header-rows: 1
   :widths: 16 20 24 14 26

   * - Gate
     - Branch
     - Open while
     - Latency
     - Why no transfer is lost
   * - ``u_lane_clock_gate``, one per lane
     - Lane and its tap bank
     - A sweep starts or runs, for 14 cycles after it, and in BIST
     - 2 from the sweep start
     - The first sample reaches the lane 6 cycles after the sweep
       start, and the last partial sum leaves it 12 cycles after the
       sweep
   * - ``u_map_clock_gate``
     - Adder tree, canceller, soft mapper
     - A block starts or is in process, for 64 cycles after it, and in
       BIST
     - 2 from the block start
     - The first sweep follows 5 cycles of warm-up and header
   * - ``u_bist_clock_gate``
     - BIST controller
     - A BIST is accepted or runs
     - 2 from the acceptance
     - The start pulse follows the acceptance by 4 cycles
   * - ``u_link_clock_gate``
     - Packet parser and builder, receive FIFO read side, transmit FIFO
       write side
     - A received byte waits, a packet is parsed or built, or the mapper
       group is open
     - 2 from the synchronized write pointer
     - Bytes wait in the receive FIFO. Extrinsic words come only while
       the mapper group is open. A transmit FIFO level that goes stale
       while the gate is closed errs only on the full side.
   * - ``u_register_clock_gate``
     - Configuration and command registers
     - The last byte of a register write is awaited, and until the
       write's command pulses have ended
     - 0 for the write
     - The parser waits for the last byte in a state of its own, one
       cycle ahead of the write pulse
   * - ``u_sequencer_clock_gate``
     - Sequencer with ring, sweeps and bank ports
     - A block, BIST, reset or queued block is in hand, the capture is
       awake, a register write or command arrives, or a registered input
       or gate enable has yet to settle
     - 2 from a frame, 0 for a command
     - The register write precedes its command pulse by one cycle. A
       frame is popped only in a cycle in which both the sequencer and
       the capture are clocked, because both wake on the frame's
       synchronized pointer.
   * - ``u_capture_clock_gate``
     - Capture read side, reset handshake, stall timer
     - A frame waits, an event toggle has crossed, a capture reset is
       requested or in progress, or a flag or timer has yet to return to
       rest
     - 2 from the synchronized pointer or toggle
     - Frames wait in the FIFO, and the event toggles stay until they
       are seen
   * - ``u_llr_clock_gate``
     - LLR bank with its read register and collar
     - The parser writes a priori words, the mapper group is open, or a
       BIST runs
     - 0 for a write
     - The parser's word states precede each write by a cycle, and the
       mapper reads only while its own gate, opened at the same time, is
       open
   * - ``u_read_clock_gate``, one per sample bank
     - Read register and collar of the bank
     - The bank was read in the cycle before, or a BIST runs
     - 0
     - The read data reaches the register one cycle after the request
       that opens the gate

Register banks that hold their value between writes have leaf gates of
the same cell, with the write enable as gate enable: the words of the
three asynchronous FIFOs, the capture's frame assembly register, the
token queue of the packet builder and the frame word at the sample bank
ports. A leaf gate sees its clock late, so
its enable may come from logic.

``rst_n`` is asserted asynchronously and released through one
synchronizer per domain. The capture reset and the datapath reset are
soft resets raised by configuration packets. In test mode every domain
takes ``rst_n`` directly and the soft resets are masked.

6 Modes
=======

Sign-off times the three modes below.

=====  ===============================  =========================================
Mode   Clocks                           Case analysis
=====  ===============================  =========================================
func   core_clk, smp_clk, host_clk      test_mode 0, scan_en 0
shift  scan_clk                         test_mode 1, rst_n 1, scan_en timed
bist   core_clk, smp_clk, host_clk      test_mode 0, scan_en 0, BIST pins timed
=====  ===============================  =========================================

7 Pad ring and die
==================

The ring holds 60 pads: 44 signal pads and four each of core VDD, core
VSS, IOVDD and IOVSS, one of each kind per edge.

=====  ==========================================================  =====
Edge   Signal pads                                                 Pads
=====  ==========================================================  =====
West   ``smp_clk``, ``smp_frame``, ``smp_data[11:0]``              18
East   ``host_clk``, ``host_rx_*``, ``host_tx_*``                  25
South  ``core_clk``, ``rst_n``, ``test_mode``, ``scan_en``,        13
       ``bist_done``, ``bist_fail``, ``bist_bank[2:0]``
North  none                                                        4
=====  ==========================================================  =====

The east edge sets the die. Its 25 pads of 80 um take 2,000 um, the two
corner cells 360 um, and the bond pad and seal ring offsets 140 um at
each end. A filler beside each of the four supply pads, which break the
kit's spacing rules where they abut another pad, brings the side to
about 2,700 um.

The core box is sized from a starting utilization of 52%: standard
cells of the first synthesis plus 0.851 mm2 of macros. With about 0.55
mm2 of cells that is a square core of about 1,640 um, centred, which
leaves about 210 um between the core and the pads for the core power
ring and the pad connections.

8 Floorplan
===========

Data flows from west to east. The macros are placed as below, by a
script that finds them by master and instance name.

=============================  =========================================  ==============
Block                          Place                                      Orientation
=============================  =========================================  ==============
Sample banks 0 and 1           north-west corner, a 70 um channel         bank 0 R0,
                               between them                               bank 1 MX
Sample banks 2 and 3           south-west corner, mirrored                pins face the
                                                                          channel
Capture, sequencer, BIST       west middle band between the two pairs
Tap bank of lane 0 and lane 0  north edge, east of the channel's mouth    R0
Tap bank of lane 1 and lane 1  south edge, mirrored                       MX
Adder tree, canceller, mapper  centre and east middle band
LLR bank                       east edge, just below lane 0               R0
Host link                      east edge, below the LLR bank
=============================  =========================================  ==============

A lane reads the banks of its hydrophones through the channel of that
pair, which opens east into the lane. The strips of sample banks block
Metal1 to Metal4 and Metal5 runs east and west only, so no signal
crosses a strip north to south. The capture writes reach the channels
around the east ends of the strips. Each macro keeps a halo, and the
channel mouths get soft placement blockages. The bank buses turn north
or south around the east end of each inner strip, and the lane 0 buses
pass the west side of the LLR bank beside its pin logic. Hard placement
blockages, 50 um wide at the strip ends and 100 um wide beside the LLR
bank, keep logic out of these turns. No macro is turned by 90
degrees, because its supply pins are upright Metal4 stripes that only
horizontal Metal5 straps can cross.

The grid is a TopMetal1 (vertical) and TopMetal2 (horizontal) mesh over
the core, joined to a core ring and to the four core VDD and VSS pads.
Standard cells take their rails on Metal1, tied to TopMetal1 by via
stacks of four cuts a layer, narrower than the strap, so that upright
tracks on Metal2 and Metal4 stay free under it. Over each macro, Metal5 straps
cross its supply pins and are tied to TopMetal1. Signals use Metal1 to
Metal5.

8.1 Spare cells
---------------

Spare cells are left in the standard-cell area for the metal-only
changes that follow a release. The place stage puts one group at each
point of a square grid of 180 um pitch over the core, wherever one row
holds the whole group clear of macros and placement blockages. That
gives 49 groups, so a change needs a wire of about 180 um at most to
the nearest group. Every group holds the cells below.

======================  =====  ===============================================
Cell                    Count  Use
======================  =====  ===============================================
``sg13g2_inv_2``        2      polarity fixes, small terms
``sg13g2_nand2_2``      2      any two-input function, gating terms
``sg13g2_nor2_2``       2      any two-input function, gating terms
``sg13g2_a21oi_1``      1      an added enable or term in an AND-OR path
``sg13g2_a21o_1``       1      the same without inversion
``sg13g2_mux2_1``       1      a select or a bypass
``sg13g2_buf_4``        2      drive for a longer new wire, or hold delay
``sg13g2_sdfrbpq_1``    1      an added state bit or pipeline stage, the
                               design's own scan flip-flop with reset
======================  =====  ===============================================

Every input is tied by a ``sg13g2_tielo`` or ``sg13g2_tiehi`` of the
group, each holding at most 8 pins (the kit's fan-out limit), and every
output is left open. Four low and one high tie cell make 17 cells a
group, 833 in all, and about 11,100 um\ :sup:`2` (0.4% of the core).
The spare flip-flop has its clock pin tied low and its reset tied high,
so it stays off the scan chains and out of the clock tree. A change that
uses it connects its clock to the nearest leaf clock net. The gates,
tie cells and tie nets are marked don't-touch in the database so that
repair leaves them alone, and a change clears the mark on what it
reconnects. The flip-flop is left unmarked, because the clock tree
builder stops at a marked flip-flop. Cells are named
``spare_COLUMN_ROW_CELL_INDEX`` after their grid point, and the
integration notes give each group's place.

8.2 Metal revision 1
--------------------

Metal revision 1 makes CMD bit 3 clear DROPS together with the sticky
flags and gives ID the value 0xAE12 (interface specification, section
5.1). Its RTL and benches are release 1.0's with the patches in
``eco/`` applied to copies, and it is laid out with release 1.0's flow
and settings (``make REVISION=1``), so its layout is not a metal-only
change of release 1.0's. The patch also makes the sequencer's root gate
open on the parser's last-byte state, as the register branch's does,
because its registered enable would otherwise give the ring its first
edge one cycle after the register write, when the clear has gone. The
drop count takes the clear on the same ``core_clk`` edge as the sticky
flags.

The revision was first made in metal alone on 38 spare cells of release
1.0, by a stage on the release's routed database (``flow/metal_eco.tcl``
with ``eco/arosa_eco1.tcl``). That stage names cells of the release 1.0
netlist that the RTL before the link and capture mends of run R34
built, so it is not part of the build. It runs at commit 6fd0513.

9 Timing budgets
================

The main budgets at the slow corner, with 5% derate and 0.26 ns of setup
uncertainty, are given below.

===========================  =============================================================
Path                         Budget
===========================  =============================================================
Sample bank read             6.7 ns access, 0.34 ns derate, 0.26 ns uncertainty, about
                             0.2 ns setup and wire: 1.2 ns left of 8.695 ns
SRAM input hold              up to 1.05 ns on DIN and BM, 1.38 ns on ADDR at large slews;
                             met by delay cells, about two ``sg13g2_dlygate4sd3_1`` a pin
Cross-stream loop            9 cycles (section 4)
Root clock gate enable       one flip-flop beside the gate on a leaf clock, no logic
Host output                  12 ns clock-to-out into 10 pF: output delay 8 ns
Host input                   9 ns maximum, 2 ns minimum against ``host_clk``
Sample input                 35 ns maximum, 2 ns minimum against ``smp_clk``
core_clk tree                insertion delay at most 3.5 ns, skew at most 0.6 ns over every
                             ``core_clk`` sink, SRAM clock pins included
===========================  =============================================================

10 Power
========

Full load runs two streams and four passes back to back with the host
streaming. Partial load runs one stream and four passes at the same
block rate. Idle keeps capture running with CTRL.RUN at 0 and the host
quiet. At the slow corner, idle standard-cell power must be at most 15%
of full-load standard-cell power, and partial-load core power with the
SRAMs at most 60% of full load. At idle the capture writes a frame into
the ring every symbol, and the root gates of section 5 keep every branch
of ``core_clk`` stopped between frames but for the few cycles that a
frame takes in the capture and the sequencer. At partial load the lanes
sweep only one stream, their gates close while the stream waits for its
error, and every macro is disabled when it is not accessed. Static IR
drop at 1.25 times full-load power must be at most 2% per core rail, so
at most 1.6% at full-load power.

11 Test
=======

Eight scan chains of equal length run from ``host_rx_data[i]`` to
``host_tx_data[i]`` under ``test_mode``, shifted by ``scan_clk`` at 25
MHz with ``scan_en``. Flip-flops are swapped for scan flip-flops after
the floorplan, and the chains are stitched by location after the first
global placement. A lockup latch separates flip-flops of different trees,
and no chain ends on the first stage of a synchronizer.

The memory BIST runs March C- on all seven macros through their BIST
ports, with a collar at each macro that makes the data and compares the
output locally. Only the address and a few control bits travel from the
controller in the west middle band.

12 RTL freeze
=============

The RTL is frozen with two lanes and the outline of the first routed
passes: a die of 2,700 x 2,700 um and a core of 1,686 x 1,686 um,
centred, sized from a starting utilization of 52% of 0.626 mm2 of
standard cells and 0.850 mm2 of macros. A later RTL change needs a
reason from a sign-off report, a review or a failing test, which its
commit and run record give.

13 Speed grades
===============

The chip is made in the grades below. Release 1.2 is release 1.0's RTL
and testbench laid out anew with ``core_clk`` at 130 MHz. Every other
clock, pin budget, uncertainty, derate and target of sections 5 to 11
applies to both. The table gives each grade's measured figures at the
slow corner, hold at the fast corner.

========================  ===================  ===================  ===================
Figure                    Release 1.0          Release 1.1          Release 1.2
========================  ===================  ===================  ===================
``core_clk``              115 MHz              115 MHz              130 MHz
Period                    8.695 ns             8.695 ns             7.692 ns
ID                        0xAE02               0xAE12               0xAE02
Pass over a block         33,940 cycles,       33,940 cycles,       33,940 cycles,
                          295 us               295 us               261 us
Setup, every mode         +1.052 ns            +1.151 ns            +0.025 ns
Hold, every mode          +0.135 ns            +0.119 ns            +0.140 ns
Insertion delay, skew     2.10 ns, 0.27 ns     2.23 ns, 0.36 ns     2.16 ns, 0.45 ns
Full-load power           45.4 mW              45.7 mW              51.2 mW
Idle cells, of full load  3.3%                 3.5%                 3.3%
Partial core, of full     52.0%                52.1%                52.0%
Static IR drop, worst     0.33%                0.33%                0.40%
Runs                      R34, R35             R34, R35             R34, R35
========================  ===================  ===================  ===================

13.1 Budgets at 7.692 ns
------------------------

The budgets of section 9 change only on the paths that ``core_clk``
times from register to register. At the slow corner a sample bank read
takes 6.775 ns to the read register's pin with the 5% derate, and the
register, a scan flip-flop, needs 0.323 ns of setup. With 0.26 ns of
uncertainty that leaves 0.334 ns of the period for the difference
between the macro's clock arrival and the register's. The tree builder
puts each macro's clock pin behind a chain of balancing buffers, which
took all of it in the grade's first routed layout (0.017 ns left, run
R24). The read registers of the four sample banks are therefore clocked
one ``sg13g2_buf_1`` (about 0.1 ns) behind their leaves. Their next
stage, toward the lanes, keeps 2.7 ns, and their hold is the macro's
clock-to-output. The offset stands in the grade's own layout settings
with its reason, and the skew over every ``core_clk`` sink stays within
its target (0.45 ns of 0.6 ns). The table gives the routed figures of
run R34 (``make GRADE=130 group-paths`` on the final database with its
extraction).

===========================  ===========================================  ==========
Path at 7.692 ns             Budget                                       Routed
===========================  ===========================================  ==========
Sample bank read             0.334 ns for the clock arrival difference;   +0.026 ns
                             read registers one buffer late
Mapper step scale            logic, no offset                             +0.311 ns
Adder tree output            logic, no offset                             +0.526 ns
Canceller correction         logic, no offset                             +0.342 ns
Lane accumulate              loop on one register, no offset              +0.663 ns
Tap and LLR bank reads       5.1 to 5.4 ns access                         +1.270 ns
Root clock gate enable       one flip-flop beside the gate, unchanged     --
SRAM input hold              delay cells, unchanged                       --
Host, sample port, scan      unchanged clocks and budgets                 --
===========================  ===========================================  ==========

The datapath groups close in implementation alone, since synthesis
toward 7.692 ns builds their adders and multipliers for that period.
The cross-stream loop keeps its 9 cycles and the pass its length in
cycles.

13.2 Power windows at 130 MHz
-----------------------------

The power of the grade is taken over the testbench's runs at 7.692 ns,
with the windows that the testbench prints. Full load runs four passes
back to back, so its window shortens with the clock and its power rises
with it, as does the idle clock trunk.

==============  ==============  ====================================
Workload        Core cycles     Window at 7.692 ns
==============  ==============  ====================================
Full load       279,693         2.151 ms
Partial load    162,891 busy,   1.253 ms busy, then idle to the
                116,802 idle    full-load block rate
Idle            98,519          0.758 ms
==============  ==============  ====================================

14 Three-lane derivative
========================

Release 2.0 is a derivative on new base layers with three lanes and
eight macros. Its RTL is release 1.0's with metal revision 1's change
(CMD bit 3 clears DROPS) and ``LANES`` = 3, and it reads ID 0xAE03. It
keeps release 1.0's pads, pad order, die and package, every clock and
pin budget, the uncertainties, the 5% derate and every target of
sections 5 to 11, so it drops into a board that holds release 1.0 or
1.1. ``make LANES=3`` builds it into ``build/arosa_lanes3/`` from
patched copies of the sources, and its flow reads the chip's settings
followed by ``flow/settings_lanes3.tcl``. The parts are compared below,
with measured figures at the slow corner and hold at the fast corner.

========================  ===================  ===================  ===================  ===================
Figure                    Release 1.0          Release 1.1          Release 1.2          Release 2.0
========================  ===================  ===================  ===================  ===================
Lanes, macros             2, 7                 2, 7                 2, 7                 3, 8
ID                        0xAE02               0xAE12               0xAE02               0xAE03
``core_clk``              115 MHz              115 MHz              130 MHz              115 MHz
Pass over a block         33,940 cycles        33,940 cycles        33,940 cycles        25,748 cycles
Cells of synthesis        42,792               42,811               43,016               55,620
Setup, every mode         +1.052 ns            +1.151 ns            +0.025 ns            +0.965 ns
Hold, every mode          +0.135 ns            +0.119 ns            +0.140 ns            +0.129 ns
Insertion delay, skew     2.10 ns, 0.27 ns     2.23 ns, 0.36 ns     2.16 ns, 0.45 ns     2.14 ns, 0.30 ns
Full-load power           45.4 mW              45.7 mW              51.2 mW              62.2 mW
Idle cells, of full load  3.3%                 3.5%                 3.3%                 2.4%
Partial core, of full     52.0%                52.1%                52.0%                51.8%
Static IR drop, worst     0.33%                0.33%                0.40%                0.44%
Runs                      R34, R35             R34, R35             R34, R35             R34, R35
========================  ===================  ===================  ===================  ===================

14.1 Bank order at three lanes
------------------------------

The hydrophones split 3, 3 and 2 over lanes 0, 1 and 2, so only bank 1
is read by two lanes: by lane 1 in cycles 0 to 33 of each stream sweep
and by lane 0 in cycles 66 to 99 (section 3). Each stream sweep takes
100 cycles, set by the lanes with 96 taps, and lane 2 is idle for its
last 34. A symbol of both streams then takes 201 cycles and a pass
25,748, against the goal of 26,667. Each cycle added to a stream's sweep
would cost 256 cycles a pass, so no register stage was added to close
timing. The adder tree sums the three lane results in its two cycles,
and the cross-stream loop keeps its 9 cycles.

14.2 Outline and floorplan
--------------------------

The core is sized by release 1.0's rule from the first synthesis:
0.796 mm2 of standard cells and 0.947 mm2 of macros at 52% give a core
of 1,833.6 x 1,833.3 um, 0.518 of it filled at the start. Centred on the
2,700 um die it leaves 113 um to the pads, whose inner edge stands 320
um inside the die. The core ring takes 65 um of the gap (40 um offset,
two 10 um rings 5 um apart) and 48 um remain for the pad straps. The
ring would stop fitting at a core of about 1,930 um, and its offset
would then come down toward 20 um before the die grew.

The sample pairs and lane 0 with its tap bank keep release 1.0's
places, and lane 2 with its tap bank takes the south edge that lane 1
has in release 1.0. The table gives what the derivative adds or moves.

=============================  ==========================================  ==============
Block                          Place                                       Orientation
=============================  ==========================================  ==============
Tap bank of lane 1             mid height, west end at the east end of     R0, pins down
                               the sample strips (x 785 um), east edge on
                               a gcell boundary
Lane 1                         mostly below its tap bank, between the
                               channel mouths
Tap bank of lane 2 and lane 2  south edge                                  MX
LLR bank                       east edge, top at 0.70 of the core height   R0
Adder tree, canceller, mapper  east of lane 2 and lane 1, placed freely
Host link                      east edge, below the LLR bank
=============================  ==========================================  ==============

The north channel serves lanes 0 and 1, the south one lanes 1 and 2.
All traffic between the north and south halves of the core passes an
end of lane 1's tap bank, so each end has a hard placement blockage 50
um wide, as the inner strip ends do, and rows of 30 um above and below
the bank are kept free of cells beyond its halo for the buses that run
along it. The LLR bank stands higher than in release 1.0, which leaves
a channel of about 160 um above lane 1's tap bank. The global router's
adjustments are 0.6 on Metal2 and 0.45 on Metal3. Run R29 records the
attempts behind each of these, and run R34 the widening of the free
rows from 20 um.

14.3 Budgets
------------

The budgets of section 9 hold unchanged, since the period is release
1.0's. The table gives the routed figures of each datapath group (run
R34, ``make LANES=3 group-paths`` on the final database with its
extraction).

=============================  ==========================================  ==========
Path                           Budget                                      Routed
=============================  ==========================================  ==========
Sample bank read               1.2 ns left of 8.695 ns                     +1.013 ns
Sample to a lane's input       bank select into the lane input register    +5.365 ns
Lane input forward             lane input register into the lane           +6.981 ns
Adder tree output              three lane sums in two cycles               +1.106 ns
Lane accumulate                loop on one register                        +0.979 ns
Canceller correction           complex multiply and subtract               +1.151 ns
Mapper step scale              reciprocal and scale                        +1.117 ns
Tap bank read                  5.1 to 5.4 ns access                        +2.438 ns
LLR bank read                  5.1 to 5.4 ns access                        +2.256 ns
=============================  ==========================================  ==========

Each lane and its tap bank has a root clock gate of its own, three in
all. The tree reaches every ``core_clk`` sink, the 24 macro clock pins
included, within 2.14 ns of the pad with 0.30 ns of skew.

14.4 Power windows
------------------

The power of the derivative is taken over its own bench runs at 8.695
ns, with the windows that the bench prints (``make LANES=3 power``, run
R34). Full load runs three lanes at once and passes over a block in
fewer cycles, so its window is shorter than release 1.0's and its
power higher.

==============  ==============  ====================================
Workload        Core cycles     Window at 8.695 ns
==============  ==============  ====================================
Full load       213,249         1.854 ms
Partial load    129,656 busy,   1.127 ms busy, then idle to the
                83,593 idle     full-load block rate
Idle            87,155          0.758 ms
==============  ==============  ====================================

At full load the chip draws 62.2 mW: 45.1 mW in the standard cells,
16.5 mW in the SRAMs and 0.6 mW in the pads. Idle standard-cell power is
1.09 mW, 2.4% of full load, and partial-load core power with the SRAMs
31.9 mW, 51.8% of full load.

