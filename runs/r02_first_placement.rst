.. ----------------------------------------------------------------------
.. r02_first_placement.rst
.. Run R02: first placement on the designed floorplan
.. ----------------------------------------------------------------------

=============================================
R02 First placement on the designed floorplan
=============================================

The chip at two lanes was taken from synthesis through floorplan, scan
flip-flop swap, power grid and global placement with chain stitching, at
commit 70196c5 (``make place checks BUILD=build/r02 THREADS=4``, 23 s
in all). Timing is at the slow corner with ideal clocks, 5% derate and
0.26 ns of setup uncertainty, with the scan flip-flops and clock gates in.

1 Outline
=========

The outline follows the plan's derivation.

===============================  ====================================
Item                             Value
===============================  ====================================
Die                              2,700 x 2,700 um
Core                             1,686 x 1,686 um, centred
Standard cells of synthesis      0.626 mm2
Macros                           0.850 mm2
Start utilization                0.519
Utilization after placement      0.57 (cells, macros and repair)
===============================  ====================================

2 Timing
========

Setup is met with 0.466 ns to spare and no negative slack. The worst
paths are listed below.

======  =============================================  =====================================
Slack   From                                           To
======  =============================================  =====================================
0.466   ``u_mbist.bist_done``                          pin ``bist_done`` (2 ns, 10 pF)
0.591   ``g_lane[1].u_lane.first_q``                   ``g_lane[1].u_lane.psum_im`` (accumulate)
0.711   ``u_canceller.z_stream``                       ``u_canceller.correction0_re``
0.727   ``g_lane[0].u_lane.psum_valid``                ``u_adder_tree.y_re``
0.747   ``u_soft_mapper.slot``                         ``u_soft_mapper.step_scale``
======  =============================================  =====================================

Hold repair put 153 buffers on the SRAM inputs and elsewhere with a 0.1
ns margin. Clock tree, parasitics and the fast corner are not in this
run, so its hold figures are not a verdict.

3 Scan
======

The 5,749 flip-flops were swapped for scan flip-flops and stitched by
location into 8 chains of 718 or 719 flip-flops, with 6 lockup latches
where a chain changes clock tree. ``scan_en`` got a buffer tree of 823
buffers in 4 levels.

4 Checks
========

The flow's checks passed in all three modes: no unconstrained endpoint,
no constraint that matches nothing, the 7 macros legal and every supply
pin connected. The early sign-off run on ``build/arosa/place.def``
passed its constraint, exception and port checks.

5 Open
======

The pad output pins exceed the pads' own Liberty limits on slew (3.75 ns
against 1.2 ns) at the 10 pF board load, which the sign-off will need
listed as board pins. Logic clusters in the middle of the core, and
nothing yet holds each lane under its tap bank.
