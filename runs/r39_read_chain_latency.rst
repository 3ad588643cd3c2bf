.. ----------------------------------------------------------------------
.. r39_read_chain_latency.rst
.. Run R39: latency of a packet held behind a chain of reads
.. ----------------------------------------------------------------------

====================================================
R39 Latency of a packet held behind a chain of reads
====================================================

Section 5 of the interface specification counted a packet held behind a
read from the last byte of the reply ahead of that read. Behind three
reads that sentence gives one bound for each read, and the bound taken
from the second read is false when an extrinsic header goes out between
the first two replies. A reply is sent between packets only. When the
first reply has gone, the parser takes the second read and raises its
reply two core cycles later, and by then the header of the next pass
has begun. The second reply waits for that whole packet, and the
command behind the third read waits with it. Nothing is lost and nothing
hangs, so the design was left as it is. Section 5 now counts a held
packet from the reply ahead of the last read and says that this reply
can itself wait for an extrinsic packet begun after the reply before it
(commit 59c60af).

1 Measurement
=============

``make command-latency`` gained a third part at commit 9fd074e. It
writes CTRL = 0x000F (both streams, two passes) and runs eight trials of
one block each, 128 frames at the minimum spacing. At the extrinsic
header of pass 1 the host sends the block's pass 2 a priori packet, and
2,500 to 6,000 core cycles after that header, in steps of 500, a STATUS
read, a BLOCK read, a STATUS read and a datapath reset. The host takes
every byte at once. The reset is counted from the ``host_clk`` edge that
takes the last byte of the second reply, as in R36, and judged in the
range -20 to 0.

.. code-block:: text

   chain trial 0: reads 2500 edges after the pass 1 header, datapath reset on edge -8 after the second reply's last byte and 33937 after the first's, extrinsic headers between them: 1
   chain trial 6: reads 5500 edges after the pass 1 header, datapath reset on edge -7 after the second reply's last byte and 33935 after the first's, extrinsic headers between them: 1
   CTRL write on edges 5 to 5, capture reset 7 to 7, datapath reset 7 to 7, bist_done 5142 to 5142, held datapath reset -9 to -7, held bist_done 5127 to 5127, chain datapath reset -9 to -7 with 8 headers between the first two replies
   COMMAND LATENCY PASS

In every trial pass 2's header went out between the first two replies,
and the reset came 33,935 to 33,937 edges (295 us) after the first
reply's last byte, a whole pass later than the old sentence allowed.
Against the second reply it came 7 to 9 edges early, as for a single
waiting reply. The first two parts gave their R36 figures again. The
third part was seen to fail, in all eight trials, with the upper bound
narrowed to -10.

2 Configurations
================

The table gives the chain part on each RTL that the command builds.

=================================  ===========================  ======================
RTL                                Reset against second reply   After the first reply
=================================  ===========================  ======================
Release 1.0                        -9 to -7 edges               33,935 to 33,937 edges
Metal revision 1 (REVISION=1)      -9 to -7 edges               33,935 to 33,937 edges
Three lanes (LANES=3)              -8 to -7 edges               25,743 to 25,745 edges
=================================  ===========================  ======================

The run takes about 57 s, against 25 s before, and is still not part of
CI. The speed grade runs release 1.0's RTL and was not run at 130 MHz.

3 Not covered
=============

- Each trial sends one block, so no block is queued when the reset is
  raised. With blocks back to back the reset would also abandon the
  next block, whose extrinsic packet can end early (section 6.3), which
  the bench's byte count does not follow.
- The host takes every byte at once, and chains of two and three reads
  were run, not longer ones.
- The case of a command whose last byte arrives while the waiting reply
  is already going out was not run.
