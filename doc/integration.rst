.. ----------------------------------------------------------------------
.. integration.rst
.. Notes for board and system integration
.. ----------------------------------------------------------------------

==============================
Arosa-TEQ integration notes
==============================

Arosa-TEQ is delivered as one padded die with a 60-pad ring. This
document gives what the board and the host need beyond the interface
specification: pin timing, supplies, clocks, reset and the delivered
views.

1 Pin timing
============

Port timing is stated at the pads against the clock of each interface.
The host link is system-synchronous: the host and the chip take the same
50 MHz ``host_clk`` from the board.

=============================  =========  ==========  ==========  =========
Pins                           Clock      Min (ns)    Max (ns)    Load
=============================  =========  ==========  ==========  =========
``host_rx_*`` inputs           host_clk   2.0 hold    9.0         --
``host_tx_*``, ``host_rx_ready``  host_clk   0.0         12.0 clock  10 pF
                                                      to out
``smp_frame``, ``smp_data``    smp_clk    2.0 hold    35.0        --
``bist_*`` outputs             core_clk   --          12.0 clock  10 pF
                                                      to out
=============================  =========  ==========  ==========  =========

The output figure of 12 ns clock-to-out includes the output pad, which
takes about 4.2 ns into 10 pF, so the core is constrained to 8 ns from
``host_clk`` at the pad. ``smp_clk`` is forwarded by the ADC board with
its data, so the input delay is counted from that clock at the pad. The
BIST pins change once, at the end of a BIST, with ``bist_fail`` and
``bist_bank`` set in the cycle in which ``bist_done`` rises. They are
read by a tester after ``bist_done``, so they are bounded at 12 ns from
the ``core_clk`` edge at its pad rather than timed against the next
edge.

2 Clocks
========

The chip needs three free-running clocks. They need no phase relation.

==========  ===========  ======================================
Pin         Frequency    Note
==========  ===========  ======================================
core_clk    115 MHz      25 MHz scan clock in test mode
smp_clk     12.288 MHz   from the ADC board
host_clk    50 MHz       shared with the host
==========  ===========  ======================================

A stopped ``smp_clk`` holds the capture unit in reset and is reported in
STATUS.SMPSTALL after a capture reset. A stopped ``host_clk`` holds the
host side of the link in reset.

3 Reset
=======

``rst_n`` must be held low for at least 330 ns with all three clocks
running. It is released through one synchronizer per clock domain, and
the host link raises ``host_rx_ready`` once the host and core domains
are both out of reset.

4 Supplies
==========

The core runs from 1.2 V (1.08 V at the slow corner) on four VDD and four
VSS pads, one of each per edge. The I/O ring runs from its own IOVDD and
IOVSS pads, one of each per edge. The core grid joins all four core pads
of each rail through a ring in the gap between core and pads.

5 Test pins
===========

``test_mode`` must be tied low in the application. With ``test_mode``
high, ``host_rx_data[i]`` is the input of scan chain i and
``host_tx_data[i]`` its output, shifted at 25 MHz on ``core_clk`` with
``scan_en`` high. ``bist_done``, ``bist_fail`` and ``bist_bank[2:0]``
show the result of the memory BIST, which the host starts by a
configuration packet.

6 Delivered views
=================

The views below are handed over. The Makefile target ``handoff``
builds them from a clean checkout once the layout reaches GDS; the
README says which of them exist at present.

=============================  =========================================
View                           File
=============================  =========================================
Layout with seal ring and fill ``build/handoff/arosa_chip.gds``
Abstract                       ``build/handoff/arosa_chip.lef``
Timing views                   ``build/handoff/arosa_chip_<corner>.lib``
Scan-inserted netlist          ``build/handoff/arosa_chip.v``
Parasitics                     ``build/handoff/arosa_chip_<corner>.spef``
Constraints by mode            ``constraints/arosa_<mode>.sdc``
=============================  =========================================
