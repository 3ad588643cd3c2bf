.. ----------------------------------------------------------------------
.. interface.rst
.. Ports, packets, registers and ordering rules
.. ----------------------------------------------------------------------

==================================
Arosa-TEQ interface specification
==================================

Arosa-TEQ separates two QPSK streams received on eight hydrophones. It
takes one complex sample per hydrophone per symbol on the sample port,
equalizes each 128-symbol block in up to four passes, and exchanges LLRs
with a channel decoder on the host over a byte link. This document gives
what is seen at the pins and in the registers, with every number that a
testbench needs. Section numbers are referred to as "section N".

1 Pins
======

The chip has the signal pins below. Every input is sampled on the rising
edge of the clock named in the table, and every output changes after it.

=====================  ====  ==========  =====================================
Pin                    Dir   Clock       Function
=====================  ====  ==========  =====================================
``core_clk``           in    --          core clock, 115 MHz (scan clock in shift)
``rst_n``              in    async       chip reset, active low
``test_mode``          in    static      1 selects scan and test clocking
``scan_en``            in    core_clk    scan shift enable (test mode only)
``bist_done``          out   core_clk    memory BIST finished
``bist_fail``          out   core_clk    memory BIST found a fault
``bist_bank[2:0]``     out   core_clk    index of the first failing macro
``smp_clk``            in    --          sample clock from the ADC board, 12.288 MHz
``smp_frame``          in    smp_clk     first word of a frame
``smp_data[11:0]``     in    smp_clk     sample word, two's complement
``host_clk``           in    --          host link clock, 50 MHz
``host_rx_data[7:0]``  in    host_clk    byte from the host (scan input i in test mode)
``host_rx_valid``      in    host_clk    byte valid
``host_rx_ready``      out   host_clk    chip accepts a byte
``host_tx_data[7:0]``  out   host_clk    byte to the host (scan output i in test mode)
``host_tx_valid``      out   host_clk    byte valid
``host_tx_ready``      in    host_clk    host accepts a byte
=====================  ====  ==========  =====================================

The three clocks are asynchronous to each other. Pin timing is given in
the integration notes.

2 Sample port
=============

2.1 Frames
----------

One frame carries the samples of one symbol for all eight hydrophones in
16 words on 16 consecutive ``smp_clk`` cycles. ``smp_frame`` is high with
word 0 only. The words are ordered I0, Q0, I1, Q1, ... I7, Q7, where Ih
and Qh are the in-phase and quadrature samples of hydrophone h, each a
12-bit two's complement number. Between frames the port is idle and
``smp_data`` is ignored.

The following rules apply to framing.

===============================  ===============================================
Case                             Outcome
===============================  ===============================================
16 words after ``smp_frame``     frame accepted
``smp_frame`` within words 1-15  the open frame is discarded (STATUS.SHORT), is
                                 not counted in the block and does not end the
                                 history, and a new frame starts
words after the 16th             ignored until the next ``smp_frame``
accepted frames that start       not allowed; the capture FIFO can overflow, see
closer than 48 ``smp_clk``       section 2.3
cycles apart
===============================  ===============================================

The minimum frame spacing is 48 ``smp_clk`` cycles from one ``smp_frame``
to the next (3.9 us, a frame rate of 256 kHz). The design keeps up with
this rate in capture, but not with four passes over every block at it, so
blocks are dropped as section 2.3 describes.

2.2 Sample ring and blocks
--------------------------

Accepted frames are written in arrival order into a ring of 512 symbols
held in four sample banks. The ring is divided into four slots of 128
symbols, and every block starts at the first word of a slot. Symbol n of
the block in slot b is ring word 128b + n. A block is complete when its
128th frame is written.

The filter of a block reaches 31 symbols back (taps k = 0 to 31). These
history samples come from the last
symbols of the previous slot. They are valid only when the previous slot
holds the block captured immediately before, with no frame lost in
between. Otherwise every sample before symbol 0 reads as zero. History is
invalid for the first block after ``rst_n``, after a capture reset, after
the memory BIST, and after a dropped block.

2.3 Block admission
-------------------

With CTRL.RUN = 0 no block is queued, and the ring is written
continuously over the slots that no block holds. Clearing RUN stops
admission only: the block in process and the queued blocks are finished,
their slots stay protected, and a block that would enter them is dropped
as with RUN = 1.

With CTRL.RUN = 1, a block that completes its capture joins the block
queue, which the sequencer serves in order. At most two blocks wait in the
queue. The slot of the block in process, the slot before it (its
history), and the slots of queued blocks are protected. When the first
frame of a new block would be written to a protected slot, the whole
block is dropped: its 128 frames are received and discarded, the write
slot does not advance, and the next block written has invalid history. A
block is never partly written. STATUS.DROP is set and DROPS is
incremented when the last frame of the dropped block has been received,
together with the tag gap.

Each block whose 128 frames have been received gets a tag, an 8-bit
count that starts at 0 after ``rst_n`` and wraps. Dropped blocks consume a
tag, so the host sees the gap. A block cut short by a capture reset or the
BIST gets no tag.

The capture FIFO holds four frames. A frame that arrives while it is full
is lost, STATUS.OVERRUN is set, and the block that it belongs to is
dropped as above. A lost frame still counts as one of the 128 frames of
its block, so the blocks after it keep their boundaries. A lost first
frame therefore drops the block that it starts, not the block before it.
Overrun cannot happen at the minimum frame spacing with ``core_clk`` at its
rated frequency.

3 Equalizer
===========

3.1 Processing of a block
-------------------------

A block is processed in P passes, where P = CTRL.PASSES + 1. Each pass
runs over symbols n = 0 to 127, and for each symbol over the enabled
streams in order, stream 0 before stream 1. The taps persist from pass to
pass and from block to block. The arithmetic below is exact. Every
quantity is a two's complement integer unless stated, ``>>`` is an
arithmetic shift, and ``sat_N(v)`` clamps v to the N-bit signed range.
``rnd(v, s)`` is ``(v + 2^(s-1)) >> s`` for s > 0 and v for s = 0.

============  ==========  =================================================
Quantity      Width       Meaning
============  ==========  =================================================
x_h(t)        12+12       sample of hydrophone h at symbol t (I, Q)
w_s,h,k       16+16       tap k of hydrophone h for stream s
y_s(n)        38+38       filter output, full precision
c_s           16+16       canceller coefficient (CANCELs), 1.0 = 2^14
z_s(n)        16+16       equalizer output after cancellation
La, Le, Lp    8 (I, Q)    a priori, extrinsic and a posteriori LLRs
r_s(n)        12+12       soft symbol (reference and canceller input)
e_s(n)        16+16       error
E(n)          32          regressor energy, unsigned
u_s(n)        16+16       scaled error for the tap update
============  ==========  =================================================

For stream s at symbol n of a pass the equalizer computes, in order:

1. Tap update, for every h and k, when n > 0::

      g      = min(GAMMA + ((|wr| + |wi|) >> 10), 127)
      dr     = ur * xr' + ui * xi'            (x' = x_h(n-1-k), u = u_s(n-1))
      di     = ui * xr' - ur * xi'
      wr    <= sat16(wr + rnd(dr * g, 22))
      wi    <= sat16(wi + rnd(di * g, 22))

   At n = 0 the taps are not updated. A stream's first sweep after
   ``rst_n``, a datapath reset or the BIST replaces every read tap by the
   initial value before the update: INITs at k = 0 and zero elsewhere, for
   every hydrophone.

2. Filter::

      y_s(n) = sum over h = 0..7, k = 0..31 of w_s,h,k * x_h(n-k)

   with the complex product (wr xr - wi xi, wr xi + wi xr), summed exactly.

3. Cancellation::

      y16 = sat16(rnd(y_s(n), 14))
      z_s(n) = sat16(y16 - rnd(c_s * q, 14))

   where q is the newest soft symbol of the other stream: r_1(n-1) for
   stream 0, r_0(n) for stream 1. q is zero at n = 0 for stream 0, and
   always zero when the other stream is disabled.

4. Soft mapping, for the I part and likewise for Q::

      La = a priori LLR of (n, s) for this pass; 0 in pass 1
      Le = sat8'(rnd(z * LLR_GAIN, 16))
      Lp = sat8'(La + Le)
      r  = sign(Lp) * T[|Lp| >> 2]
      e  = sat16(r - z)

   sat8' clamps to -127..127, and sign(0) is 0, so Lp = 0 gives r = 0.
   The complex product c_s * q is rounded once per part. T has 32 entries,
   T[i] = round(1024 * tanh((4i + 2) / 16)), rounded half away from zero.

5. Step, once per symbol::

      E(n) = sum over h, k = 0..31 of (xr^2 + xi^2) of x_h(n-k)
      v    = E(n) + (DELTA << 8), taken to 32 bits unsigned (saturating)
      m    = index of the leading one of v (v = 0 counts as m = 0)
      f    = bits m-1 .. m-8 of v, zero-filled below bit 0
      R    = floor((2^24 - 1) / (256 + f))
      s1   = (MU * R) >> 16
      sh   = max(m - 16, 0)
      u_s(n) = sat16(rnd(e * s1, sh))        for I and for Q

Samples before symbol 0 come from the history, or are zero (section 2.2).
The update at symbol n uses the u of symbol n-1 of the same stream in the
same pass. Le is sent to the host (section 4.4).

3.2 Throughput
--------------

With two lanes a symbol of both streams takes 265 core cycles and a pass
over a block about 34,000, under the bound of 40,000. With one stream
enabled a symbol takes about 160 cycles, since the next sweep of that
stream waits for its error. A pass after the first starts only once its
a priori packet is written (section 4.3), so the time between passes
also depends on the host.

4 Host link
===========

4.1 Byte transfer
-----------------

Each direction is a byte channel with valid and ready. A byte moves on a
rising ``host_clk`` edge where valid and ready are both high. The sender
holds data and valid until the byte moves. ``host_rx_ready`` is low while
``rst_n`` is low and until both the host and core domains have left reset.
``host_tx_valid`` is low in reset.

4.2 Packets from the host
-------------------------

Every packet starts with a header byte. Multi-byte values are sent high
byte first.

=================  ===================================  ==========================
Packet             Bytes                                Action
=================  ===================================  ==========================
Register write     0x10, ADDR, DATA[15:8], DATA[7:0]    writes a register
Register read      0x20, ADDR                           chip sends a read reply
A priori LLRs      0x30, TAG, PASS, then 2W bytes       LLRs for one pass
=================  ===================================  ==========================

Any other header byte is discarded and sets STATUS.PKTERR. A write to a
read-only or unused address does nothing and sets STATUS.PKTERR. A read
of an unused address returns 0 and sets no flag.

An a priori packet carries W words, one per symbol and enabled stream:
W = 256 with both streams enabled, in the order (n, s) = (0,0), (0,1),
(1,0) ..., W = 128 with one, and W = 0 with none. With no stream enabled
a block runs its passes with no sweep, every extrinsic packet has no
words, and every a priori packet is rejected. Each word is two bytes, LLR I then LLR
Q. The packets of a block come in pass order. A packet is accepted when TAG
is the tag of the block in process, PASS is 2 for the block's first
packet and one more than the last accepted pass after that, and PASS is
not beyond P. Whether the pass before it is still running does not
matter. Otherwise all 3 + 2W bytes are read and discarded, and
STATUS.LLRREJ is set.

4.3 LLR bank order
------------------

The LLR bank holds one word for each symbol and stream. The words of
pass p + 1 overwrite those of pass p. Pass 1 reads no LLRs, so the words
of pass 2 are written as they arrive. For p of 2 or more, the word of
symbol n for pass p + 1 is written only after pass p has read symbol n. Until then the link stops
taking bytes, and ``host_rx_ready`` falls when its FIFO is full. The host
may therefore send the packet of pass p + 1 at any time after the packet
of pass p, and its bytes are taken as fast as pass p frees the words. A
register packet behind a stalled a priori packet waits with it.

A pass after the first, with a stream enabled, starts only when the pass
before it has ended and every word of its own a priori packet has been
written. Until then it sends no header and sweeps no symbol, and BLOCK
already shows its pass number. A running pass therefore never waits for
the host.

4.4 Packets to the host
-----------------------

==============  =====================================  =========================
Packet          Bytes                                  Sent
==============  =====================================  =========================
Read reply      0xA0, ADDR, DATA[15:8], DATA[7:0]      after a register read
Extrinsic LLRs  0xB0, TAG, PASS, then 2W bytes         during every pass
==============  =====================================  =========================

The extrinsic packet of a pass has the same W and word order as the a
priori packet. Its header is sent when the pass starts (section 4.3) and
each word when its symbol has been mapped. A packet with no words ends
with its header. A read reply is sent between packets only, so it can
wait for the end of a running extrinsic packet. That packet needs no
more bytes from the host, so a host may wait for a read reply at any
time, also before it sends the a priori packet of the next pass,
provided that it keeps taking bytes. While a reply waits, a second read
stops the link. That read and every packet behind it are taken only as
the first reply goes out, and ``host_rx_ready`` falls when the receive
FIFO is full. When the host holds ``host_tx_ready`` low, the equalizer
stalls before the next stream sweep; no LLR is lost.

5 Registers
===========

The registers are 16 bits wide. Reset values apply after ``rst_n``.

=======  ===========  ====  =========  ==========================================
Address  Name         Type  Reset      Fields
=======  ===========  ====  =========  ==========================================
0x00     ID           RO    by part    chip and revision, 0xAE02, 0xAE12 or 0xAE03 (section 5.1)
0x01     CTRL         RW    0x001E     [0] RUN, [1] STREAM0, [2] STREAM1, [4:3] PASSES
0x02     CMD          WO    --         [0] capture reset, [1] datapath reset, [2] BIST start, [3] clear flags (section 5.1), reads as 0
0x03     MU           RW    0x1000     step size, unsigned
0x04     DELTA        RW    0x0100     regularization, unsigned
0x05     GAMMA        RW    0x0010     [5:0] proportionate gain floor
0x06     LLR_GAIN     RW    0x1000     extrinsic LLR scale, unsigned
0x08     CANCEL0_RE   RW    0x0000     c_0, real part
0x09     CANCEL0_IM   RW    0x0000     c_0, imaginary part
0x0A     CANCEL1_RE   RW    0x0000     c_1, real part
0x0B     CANCEL1_IM   RW    0x0000     c_1, imaginary part
0x0C     INIT0_RE     RW    0x0800     initial tap k = 0 of stream 0, real
0x0D     INIT0_IM     RW    0x0000     initial tap k = 0 of stream 0, imaginary
0x0E     INIT1_RE     RW    0x0800     initial tap k = 0 of stream 1, real
0x0F     INIT1_IM     RW    0x0000     initial tap k = 0 of stream 1, imaginary
0x10     STATUS       RO    0x0000     flags, table below
0x11     BLOCK        RO    0x0000     [7:0] tag, [10:8] pass, [12:11] blocks waiting in the queue, 0 to 2, not counting the block in process
0x12     BIST         RO    0x0000     [7:0] failing macros, [10:8] first failing index
0x13     DROPS        RO    0x0000     dropped blocks, saturating (section 5.1)
=======  ===========  ====  =========  ==========================================

Bits outside the listed fields are ignored on write and read as 0.

STATUS holds live flags in its low byte and sticky flags in its high
byte. A sticky flag is set by its event and cleared by CMD bit 3 or
``rst_n``.

=====  ========  ======  =====================================================
Bit    Name      Kind    Set when
=====  ========  ======  =====================================================
0      BUSY      live    a block is in process
1      BISTRUN   live    the memory BIST is running
2      BISTDONE  live    the BIST has finished (cleared by the next start)
3      BISTFAIL  live    the last BIST found a fault
4      SMPSTALL  live    a capture reset waits for ``smp_clk`` (section 6.2)
8      DROP      sticky  a block was dropped
9      SHORT     sticky  a frame was cut short
10     OVERRUN   sticky  a frame was lost to a full capture FIFO
11     PKTERR    sticky  a header was not valid, or a write named a read-only or unused address
12     LLRREJ    sticky  an a priori packet was rejected
13     BISTREF   sticky  a BIST start was refused
=====  ========  ======  =====================================================

MU, DELTA, GAMMA, LLR_GAIN, CANCEL and INIT are read at every symbol;
CTRL.STREAM and CTRL.PASSES are read when a block starts. Write them only
while STATUS.BUSY is 0: a write during a block takes effect at a symbol
that is not specified. CTRL.RUN can be changed at any time. BLOCK gives
the block in process, or the last one when idle, with pass 0 before the
first block.

A register write is made on the fifth ``core_clk`` edge after the rising
``host_clk`` edge that takes the last byte of the write packet, or on the
sixth when the receive synchronizer resolves a cycle late. The command
latencies of sections 6 and 7 are counted from the same ``host_clk``
edge. These figures hold for a packet that does not wait behind another
(sections 4.3 and 4.4). A packet held behind reads, with its last byte
taken before the first byte of the reply ahead of the last of those
reads, is taken as that reply goes out. That reply can itself wait for
an extrinsic packet that began after the reply before it (section 4.4).
The held packet's write is then made, and a capture or datapath reset
raised, before the rising ``host_clk`` edge that takes the last byte of
that reply, and ``bist_done`` rises no later than 5,137 ``core_clk``
edges after that edge.

5.1 Revisions and flag clear
----------------------------

ID holds the chip code 0xAE in bits [15:8], the metal revision in bits
[7:4] and the base-layer revision in bits [3:0]. Release 1.0 reads
0xAE02. Metal revision 1 reads 0xAE12 and differs from it only as the
table below shows. The three-lane derivative, on base layers of its
own, reads 0xAE03 and behaves at the registers as metal revision 1
does. Its lane count shows in its throughput (section 3.2) and in its
BIST, which covers eight macros (section 7).

==========================  ========================  ===========================  ===========================
Behaviour                   0xAE02 (release 1.0)      0xAE12 (metal revision 1)    0xAE03 (three lanes)
==========================  ========================  ===========================  ===========================
CMD bit 3                   clears the sticky flags   clears the sticky flags and  clears the sticky flags and
                                                      DROPS                        DROPS
DROPS returns to 0          on ``rst_n``              on ``rst_n`` and CMD bit 3   on ``rst_n`` and CMD bit 3
Lanes, macros               2, 7                      2, 7                         3, 8
==========================  ========================  ===========================  ===========================

The clear takes effect on the ``core_clk`` edge on which the register
write is made (section 5), on an idle chip as in a block. An
event in that cycle is kept in its sticky flag. DROPS counts a drop one
cycle before STATUS.DROP is set, so a clear can meet a drop in two ways,
and in both DROPS reads 1 after the clear with STATUS.DROP set. The
outcomes below hold for 0xAE12 and 0xAE03.

=====================================  =============================================
Drop counted                           Outcome of the clear
=====================================  =============================================
on the edge before the clear's edge    STATUS.DROP is kept set, DROPS is set to 1
on the clear's edge                    DROPS is set to 1, STATUS.DROP is set on the
                                       next edge
earlier, or not at all                 STATUS.DROP and DROPS read 0
=====================================  =============================================

From the second ``core_clk`` edge after a clear, DROPS is 0 exactly when
STATUS.DROP is 0. DROPS still stops at 0xFFFF. In release 1.0 only
``rst_n`` clears DROPS, so after CMD bit 3 STATUS.DROP can read 0 while
DROPS does not.

6 Resets
========

6.1 Chip reset
--------------

``rst_n`` is asserted asynchronously and released through one
synchronizer in each clock domain. It must be held low for at least 330
ns (four ``smp_clk`` periods) with all three clocks running. At power-up
it may instead fall and rise while ``core_clk`` is still stopped, with the
other two clocks running. Every register with a reset is then cleared
without a clock edge, and the core domain leaves reset on the second
``core_clk`` edge after the clock starts. The reset returns
every unit and every register to its reset value, and clears both FIFOs
of the host link, the capture FIFO and the block queue. It does not clear the
memories: the taps take their initial values at the first sweep, and
history is invalid for the first block. The core is ready 4 core cycles
after release. ``host_rx_ready`` rises no earlier than both the host and
core domains are out of reset. A domain whose clock is stopped stays in
reset.

The capture unit stays in reset while the core domain is, and leaves it
through its own synchronizer two or three ``smp_clk`` edges after the
core domain does. No frame is taken before then, and none is counted as
lost or short. Symbol 0 of the first block is the first frame taken. A
frame whose ``smp_frame`` is sampled on the fourth rising ``smp_clk``
edge after the core domain leaves reset, or on a later one, is taken. One
sampled on the second edge or earlier is not, and one on the third edge
may or may not be.

6.2 Capture reset
-----------------

CMD bit 0 resets the capture unit alone. The core side raises the reset
on the seventh ``core_clk`` edge after the ``host_clk`` edge that takes
the last byte of the command, or on the eighth when the receive
synchronizer resolves a cycle late (section 5),
the ``smp_clk`` side takes it through its synchronizer and acknowledges,
and the core side releases both FIFO pointers together after the
acknowledge. This takes at most 8 ``smp_clk`` periods and 8 core cycles.
The frame in progress and the frames in the FIFO are lost, the block being
captured is discarded without a tag, and its slot is written again from
its first word by the first complete frame after the reset, which is
symbol 0 of the next block with invalid history. Blocks in process or in
the queue are not affected. If ``smp_clk`` is stopped the acknowledge never
comes, STATUS.SMPSTALL is set after 1024 core cycles, and the capture unit
stays in reset until the clock returns.

6.3 Datapath reset
------------------

CMD bit 1 resets the equalizer alone: the lanes, the adder tree, the
canceller, the soft mapper and the block state of the sequencer. The reset
is raised on the seventh ``core_clk`` edge after the ``host_clk`` edge
that takes the last byte of the command, or on the eighth when the receive
synchronizer resolves a cycle late (section 5). The block in process and
the queue are abandoned, and an extrinsic packet whose header has been
sent ends early without the missing words. BLOCK keeps the tag and pass
of the abandoned block and shows no queued block. Every stream's next
sweep uses the initial taps. Capture and the host link go on. The reset
lasts 4 core cycles, and the next register write or packet is taken
normally.

6.4 Test mode
-------------

With ``test_mode`` = 1 every domain takes its reset straight from
``rst_n`` and the soft resets are masked.

7 Memory BIST
=============

CMD bit 2 starts a March C- test of all seven macros, each through its
BIST port. It is refused (STATUS.BISTREF) while a block is in process or
queued. While it runs, every root clock gate is open, the capture unit is
held in reset and STATUS.BISTRUN is 1. The start is decided before the
link takes the next packet, so a STATUS read in any later packet shows
either BISTRUN (or BISTDONE, once the test has ended) or the sticky
BISTREF of a refused start, never neither. ``bist_done`` rises 5,142 or
5,143 core cycles after the rising ``host_clk`` edge that takes the last
byte of the command, the later figure when the receive synchronizer
resolves a cycle late (section 5). At the end ``bist_done`` and STATUS.BISTDONE
rise, ``bist_fail`` shows whether any macro failed and ``bist_bank``
gives the lowest failing index, from the table below. Then the datapath is reset, the
ring is empty with the write slot at 0 and history invalid, and capture
starts again at the next frame. The BIST destroys the contents of every
macro. ``bist_done`` stays high until the next start or ``rst_n``. A
refused start leaves the result of the last BIST as it was.

The macros are indexed as below, in the order of the BIST register's
bits. At three lanes the third tap bank takes index 6 and the LLR bank
moves to 7.

=====  ==========================  ======================
Index  Two lanes (0xAE02, 0xAE12)  Three lanes (0xAE03)
=====  ==========================  ======================
0-3    sample banks 0 to 3         sample banks 0 to 3
4      tap bank of lane 0          tap bank of lane 0
5      tap bank of lane 1          tap bank of lane 1
6      LLR bank                    tap bank of lane 2
7      --                          LLR bank
=====  ==========================  ======================

A BIST that finds a fault ends in the same way, with the datapath reset
and the ring empty, and the chip processes blocks as before. Its result
is held until the next start or ``rst_n`` clears it. The table below
gives the result after the BIST has ended.

====================  ======================  ===========================
Result                No macro failed         Macros failed
====================  ======================  ===========================
``bist_done``         1                       1
``bist_fail``         0                       1
``bist_bank``         0                       lowest failing index
STATUS[3:2]           BISTFAIL 0, BISTDONE 1  BISTFAIL 1, BISTDONE 1
BIST register         0x0000                  [7:0] one bit per failing
                                              macro, [10:8] lowest index
====================  ======================  ===========================

8 Ordering on shared resources
==============================

Wherever two requests can meet on one address or resource, the outcome is
given below.

=======================================  ====================================================
Resource and requests                    Outcome
=======================================  ====================================================
Sample bank: capture write and sweep     The sweep leaves one cycle free in every symbol and
read                                     the capture writes then, or in any cycle while no
                                         block is in process. A write never waits more than
                                         one symbol period.
Sample bank: capture write to a slot in  Never: the block is dropped (section 2.3).
use
Tap bank: read and write of one tap      The write trails the read of the same tap by the
                                         update pipeline, fewer cycles than one sweep, and
                                         the next read of that tap is one symbol later. A
                                         read and a write never meet on one address.
LLR bank: host write and mapper read     A word is written only after the running pass has
                                         read it (section 4.3). The order is fixed.
BIST start and block in process          Refused, STATUS.BISTREF set.
CMD bits 1 and 2 in one write with a      The start is decided against the state before the
block in process                         write, so the BIST is refused (STATUS.BISTREF) and
                                         the datapath reset is made.
BIST start while the BIST runs           Refused, STATUS.BISTREF set.
Capture or datapath reset while the      Adds nothing to what the BIST does at its end
BIST runs                                (section 7).
Capture FIFO full                        Frame lost, STATUS.OVERRUN, block dropped.
Capture FIFO empty                       No write.
Host receive FIFO full                   ``host_rx_ready`` low; no byte is lost.
Host transmit FIFO empty                 ``host_tx_valid`` low.
Extrinsic words and a full transmit      The next stream sweep waits; no word is lost.
FIFO
Read reply and extrinsic packet          The reply waits for the packet's end.
Second read while a reply waits          It and every packet behind it wait until that
                                         reply has been sent (section 4.4).
Read reply and a pass waiting for its    The reply goes out at once, since the pass has sent
a priori words                           no header (section 4.3).
CMD bit 3 and a drop (metal revision 1)  DROPS reads 1 and STATUS.DROP stays or becomes
                                         set (section 5.1).
Two lanes on one sample bank (three      Each lane takes the shared bank in its own part of
lanes)                                   the sweep (section 9). They never meet.
=======================================  ====================================================

9 Lane count
============

Releases 1.0 to 1.2 have two lanes. The derivative (ID 0xAE03) has
three, and the hydrophones split 3, 3 and 2 over lanes 0, 1 and 2. The
chip then has a third tap bank (BIST index 6, the LLR bank becomes 7),
and a symbol of both streams takes 201 cycles, about 25,800 a pass. The
results of section 3 do not depend on the lane count.

Each lane sweeps a stream in segments, one for each sample bank that it
reads: a pair segment of 66 cycles for both hydrophones of a bank, a
single segment of 34 cycles for one. Bank 1 is the only bank that two
lanes read. The table gives the order of each stream sweep, in cycles
from the sweep's start.

====  ===========  ====================================  =====================================
Lane  Hydrophones  First segment                         Second segment
====  ===========  ====================================  =====================================
0     0, 1, 2      bank 0, pair, cycles 0 to 65          bank 1, hydrophone 2, cycles 66 to 99
1     3, 4, 5      bank 1, hydrophone 3, cycles 0 to 33  bank 2, pair, cycles 34 to 99
2     6, 7         bank 3, pair, cycles 0 to 65          none, idle from cycle 66
====  ===========  ====================================  =====================================

Lane 1 reads bank 1 in cycles 0 to 33 and lane 0 in cycles 66 to 99 of
every stream sweep, so the two never meet on the bank and neither waits.
The capture write keeps its free cycle at the start of each symbol in
every bank.
