.. ----------------------------------------------------------------------
.. r41_control_mutant_103.rst
.. Run R41: trace of the derivative's control mutant 103
.. ----------------------------------------------------------------------

================================================
R41 Trace of the derivative's control mutant 103
================================================

Control mutant 103 of the derivative has escaped since R35. It holds
one of the ring's ``tail == j`` comparisons in ``lead_next`` at 0. The
mutated netlist of R40 shows which one: the select bit of mutant 103
gates the comparison of ``tail`` with 2. So only a lost frame that
comes while two earlier losses are still held gets no count of the
pops ahead of it.

The drops run's last part sends a burst of 24 frames at the full frame
rate, 2,600 ns after a pass header, so that the first frame of tag k + 1
is the third loss held at once. The run prints whether that frame was
lost. In R40 the derivative printed ``tag 5 processed``: the frame was
taken, and the case never arose.

1 Probe
=======

The derivative's bench was built from R40's mutated netlist with a copy
of the testbench that takes the burst's delay from a plusarg. This copy
is not committed. The drops run was made with mutant 103 at 13 delays
from 1,400 to 3,800 ns in steps of 200 ns.

.. code-block:: text

   1400: tag 5 processed BENCH PASS
   2600: tag 5 processed BENCH PASS
   3800: tag 5 processed BENCH PASS

All 13 runs passed with the same line, so the delay cannot place the
case at three lanes. By reasoning only, the cause is the sweep's rate.

- At the full frame rate a frame comes every 1.30 us.
- The sweep takes one frame a symbol, every 2.31 us at two lanes and
  every 1.75 us at three.
- So in a burst a frame is lost about every 3.0 us at two lanes and
  about every 5.1 us at three.
- A loss is held for three or four pops, 7 to 9 us at two lanes and 5 to
  7 us at three.
- At three lanes about one loss is held at a time, and a third is never
  held.

2 Not done
==========

- No test reaches the case at three lanes. A burst during which the
  sweep stops, for example with the host holding ``host_tx_ready`` low,
  would hold more losses at once. It was not written, and the drops run
  is unchanged.
- The grade's control mutant 102 was not traced in the same way. Its
  symbol takes 2.04 us, between the two figures above.
