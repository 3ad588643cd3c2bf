.. ----------------------------------------------------------------------
.. r24_grade_first_route.rst
.. Run R24: the grade routed with release 1.0's flow
.. ----------------------------------------------------------------------

==============================================
R24 The grade routed with release 1.0's flow
==============================================

The trial database of run R23 went on through release 1.0's clock tree,
repair, global and detailed route at commit e41ce11 (``make GRADE=130
route THREADS=8``), with no setting of the grade's own. Figures are at
the slow corner with 5% derate and 0.26 ns of uncertainty, hold at the
fast corner, from the flow's reports and ``make GRADE=130 group-paths``
on each database.

1 Result
========

Every path met, but the sample bank read kept only 0.017 ns after
detailed routing and extraction. Release 1.0 lost 0.057 ns between
its routed database and sign-off (1.009 against 0.952 ns), so the read
would have missed at sign-off.

========================  =========  ==========  ===================
Group                     Tree (ns)  Route (ns)  Release 1.0 (ns)
========================  =========  ==========  ===================
Sample bank read          +0.152     +0.017      +0.952 at 8.695 ns
Mapper step scale         +0.519     +0.324      --
Adder tree output         +0.364     +0.518      --
Canceller correction      +0.759     +0.696      --
Lane accumulate           +0.623     +0.828      --
Tap bank read             +1.106     +1.253      --
========================  =========  ==========  ===================

Global route had no overflow, the router left no marker and no antenna
violation, and hold was +0.074 ns. ``make GRADE=130 clock-check`` on
the routed database read 2.086 ns of insertion and 0.223 ns of skew.

2 Diagnosis
===========

The worst path runs from ``u_sample_bank_1.u_macro/A_DOUT[57]`` to
``read_q[57]`` at the macro's pins. The lines below are from the routed
report.

.. code-block:: text

   4.215 ^ u_core.u_sample_bank_1.u_macro/A_CLK
   6.775  10.991 ^ u_core.u_sample_bank_1.u_macro/A_DOUT[57]
  11.291 ^ u_core.u_sample_bank_1.read_q[57]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
  -0.260   clock uncertainty
   0.299   clock reconvergence pessimism
  -0.323   library setup time
   0.017   slack (MET)

The macro's clock pin hangs on a branch of eight balancing buffers and
takes the clock 0.6 ns after the read register (4.215 against 3.599 ns
from the clock edge, with the late and early derates), while the read
register sits behind its read clock gate on a shorter branch. The
macro's access (6.775 ns) and the scan flip-flop's setup (0.323 ns)
leave nothing for that difference. Wire and load on ``A_DOUT`` are
small (6 fF), so neither sizing nor placement can win it back.

3 Fix
=====

The read registers of the four sample banks are clocked one
``sg13g2_buf_1`` behind their leaves, in a stage of the grade's own
(``flow/offsets.tcl``) between the tree and routing, which repairs
timing again behind the offset. The offset and its reason stand in
``flow/settings_130.tcl``. The registers' next stage, toward the lanes,
had 2.9 ns to spare, and their hold comes from the macro's
clock-to-output. The skew target leaves room: the read registers were
at most 2.086 ns from the pad, against 1.863 ns for the earliest sink.
Run R25 is the routed result.
