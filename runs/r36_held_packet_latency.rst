.. ----------------------------------------------------------------------
.. r36_held_packet_latency.rst
.. Run R36: latency of a packet held behind a read
.. ----------------------------------------------------------------------

==========================================
R36 Latency of a packet held behind a read
==========================================

The interface specification gave the latency of a register write, of
the capture and datapath resets and of ``bist_done`` from the
``host_clk`` edge that takes the command's last byte. A command sent
behind two reads during an extrinsic packet does not meet those
figures. The first reply waits for the end of the packet, the parser
holds the second read until the builder has sent the first reply, and
the command stays in the receive FIFO behind it. The reset then came
190 to 260 us after its last byte, when the packet ended. The design
was left as it is, since no byte is lost and nothing hangs, and the
specification now states the rule (sections 4.4, 5 and 8).

1 Measurement
=============

``make command-latency`` gained a second part at commit 900064a. It
writes CTRL = 0x0007 (both streams, one pass), sends frames at the
minimum spacing and, 2,000 to 5,750 core cycles after each extrinsic
header, sends a STATUS read, a BLOCK read and a datapath reset. Sixteen
such trials, and one with a BIST start in place of the reset, count the
core_clk edges from the ``host_clk`` edge that takes the last byte of
the waiting STATUS reply. Each edge is stamped with the running count of
``core_clk`` edges, so a figure below 0 lies before that ``host_clk``
edge.

.. code-block:: text

   held trial 0: datapath reset on edge -8 after the waiting reply's last byte
   held trial 11: datapath reset on edge -7 after the waiting reply's last byte
   held BIST start: bist_done on edge 5127 after the waiting reply's last byte
   CTRL write on edges 5 to 5, capture reset 7 to 7, datapath reset 7 to 7, bist_done 5142 to 5142, held datapath reset -9 to -7, held bist_done 5127 to 5127
   COMMAND LATENCY PASS

The parser takes the held packet once the reply's last byte has entered
the transmit FIFO. That byte still has to cross to ``host_clk`` behind
the reply's first three bytes, so the reset is raised 7 to 9 edges, and
the write two edges earlier, before the host takes it. A host that
takes bytes slowly only widens that gap. ``bist_done`` follows the
write by 5,137 edges, as in the first part, and came 5,127 edges after
the reply's last byte.

The specification gives bounds with margin over these figures: the
write and the resets before the reply's last byte, and ``bist_done`` at
most 5,137 edges after it. The range checked is -20 to 0 for the reset
and 5,117 to 5,137 for ``bist_done``. The run was seen to fail with the
reset's upper bound narrowed to -10, and with its time limit cut to 3
ms.

2 Configurations
================

The run was made on release 1.0's RTL, on metal revision 1's patched
copy (``make REVISION=1 command-latency``) and on the derivative's
(``make LANES=3 command-latency``). All three passed with the reset on
edges -9 to -7, and ``bist_done`` on edge 5,127, 5,127 and 5,128. The
testbench runs at 115 MHz, so the speed grade was not measured at 130
MHz. Its RTL is release 1.0's, and at the shorter period the reply's
crossing spans more ``core_clk`` edges, so the bounds hold with more
margin there, by reasoning only.

3 Not covered
=============

- The host here takes every byte at once. A host that holds
  ``host_tx_ready`` low was not run.
- The trials hold the command behind one waiting reply. A chain of
  several reads, each held behind the one before, was not run.
- The case of a command whose last byte arrives while the waiting reply
  is already going out, which the specification leaves to section 5's
  own figures, was not run.
