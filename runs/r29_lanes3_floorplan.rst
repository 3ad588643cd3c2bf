.. ----------------------------------------------------------------------
.. r29_lanes3_floorplan.rst
.. Run R29: the derivative's floorplan to a clean global route
.. ----------------------------------------------------------------------

==========================================================
R29 The derivative's floorplan to a clean global route
==========================================================

Each attempt below was taken from synthesis to the first global route
of the routing stage (``make LANES=3 route THREADS=8``), which stops on
any overflow, and judged there on the overflow report and on the
router's congestion map (``make LANES=3 congestion``). The settings and
scripts of the last row are those of commit 53ccfc5 and after.

1 Cause
=======

With lane 1's tap bank in the middle of the core, all traffic between
the north and the south halves of the core passes one of its two ends,
and the east end also borders the column that holds the host link, the
mapper, the canceller and the adder tree. The congestion map showed
that column full beside the bank's east end. Every overflow after the
first attempt stood within one or two gcells of the bank's east corners,
partly inside its halo.

.. image:: ../doc/img/arosa_lanes3_congestion.png
   :width: 480
   :alt: Global-route congestion of the final floorplan

2 Attempts
==========

The table gives each attempt in order, with the overflow of the first
global route and where it lay. Attempts that were taken back are
marked so.

====  ================================================  =================  ========================================
No.   Change                                            Overflow           Where, and what followed
====  ================================================  =================  ========================================
1     LLR bank raised from 0.62 to 0.70 of the core     5 tracks, 5        Metal2 at the middle bank's south-east
      height                                                               and north-west corners
2     Hard keep-outs of 50 um beside both bank ends     1 track            Metal2 at the south-east corner
3     Bank moved west to the strip ends (x 785 um),     2 tracks           Metal3 and Metal4 at both east corners
      widening the east column from 253 to 348 um,
      without the keep-outs of 2
4     Attempt 3 with the keep-outs of 2                 4 tracks           the same corners
5     Bank's east edge on a gcell boundary (7.2 um)     5 tracks           below the south-east corner; kept, so
                                                                           that no gcell stays mostly covered
6     Placement density 0.55 in place of 0.60           5 tracks           unchanged; taken back
7     Global-route adjustments 0.6 on Metal2 and        2 tracks           Metal3 at both east corners
      0.45 on Metal3
8     100 rounds of congestion repair in place of 50    2 tracks           the router stopped at round 20 on its
                                                                           own; taken back
9     Bank 100 um further west                          1 track            Metal2 at the south-east corner; taken
                                                                           back
10    Region for the registers of the adder tree,       116 tracks, 80     the region's west edge, which all lane
      canceller and mapper in the east column                              traffic crossed; taken back
11    Rows of 20 um kept free of cells above and        0                  repaired route 0, detailed route 0
      below the bank, beyond its halo                                      markers
12    Attempt 11 without the adjustments of 7           0, then 2 after    Metal2 at both east corners; the
                                                        repair             adjustments stay
====  ================================================  =================  ========================================

Attempt 10 followed the plan's wording, which puts the mapper group
east of lane 1 beside the LLR bank and host link. Held there by their
registers, the three units formed a dense block against which every
lane's partial sums and every returning error and step ran, and the
overflow grew twentyfold. Placed freely, they sit south-east of the
middle bank and east of lane 2, which R30 routes with margin. The
specification's floorplan section gives the arrangement as built.

3 Result
========

The floorplan that routes clean is release 1.0's arrangement with the
derivative's own settings (``flow/settings_lanes3.tcl``) and additions
(``flow/floorplan_lanes3.tcl``):

- Lane 1's tap bank at the east end of the sample strips, at mid height,
  pins down, with its east edge on a gcell boundary.
- Hard keep-outs of 50 um beside both its ends and rows of 20 um free of
  cells above and below it, outside its 10 um halo.
- The LLR bank's top at 0.70 of the core height.
- Global-route adjustments of 0.6 on Metal2 and 0.45 on Metal3, against
  release 1.0's 0.65 and 0.5.

========================  ===================  ===================
Figure                    Trial (R28)          Attempt 11
========================  ===================  ===================
First global route        193 tracks, 77       0
Route after repair        not reached          0
Detailed route markers    not reached          0
Worst setup after route   not reached          +0.849 ns
========================  ===================  ===================
