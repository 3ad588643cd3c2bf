.. ----------------------------------------------------------------------
.. r25_grade_closure.rst
.. Run R25: the grade closed with its clock offset
.. ----------------------------------------------------------------------

==========================================
R25 The grade closed with its clock offset
==========================================

The grade was built again from the tree of run R24 with its own stage
behind the tree (``flow/offsets.tcl``, commits 2d7bce8 and 2d8abce):
the 256 read registers of the four sample banks were moved behind one
``sg13g2_buf_1`` on each of their 61 leaf nets, timing was repaired
again, and the database was routed, repaired by the ECO stage, filled
and written out (``make GRADE=130 gds handoff views THREADS=8``). The
project's checks then ran on the final database with the grade's period.

1 Timing
========

The offset moved the read's slack at the tree from +0.152 to +0.267 ns.
Repair behind it left the worst path of the core at +0.254 ns, a lane
product stage. After routing the read was again the worst path.

========================  =========  =========  =========
Group                     R24 route  R25 route  Sign-off
========================  =========  =========  =========
Sample bank read          +0.017     +0.124     +0.119
Mapper step scale         +0.324     +0.305     --
Adder tree output         +0.518     +0.550     --
Lane accumulate           +0.828     +0.593     --
Canceller correction      +0.696     +0.575     --
Tap bank read             +1.253     +1.255     --
Sample bank forward       +2.941     +2.742     --
========================  =========  =========  =========

The route and sign-off columns are setup slack in ns at the slow corner
with 5% derate and 0.26 ns uncertainty. Sign-off's slack, timing and
electrical checks passed in every mode and corner (``--only
slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics,rebuilt``):
setup +0.119 ns in func and bist, on ``u_sample_bank_0.u_macro`` to
``read_q[0]``, and hold +0.135 ns at the fast corner. Global route had
no overflow, the router left no marker and no antenna violation, and
the ECO stage added 181 hold buffers for 6 endpoints.

2 The BIST clock pin
====================

The first build of this run stopped in the hand-off SDF: ``A_BIST_CLK``
of sample bank 1 was not on the net of ``A_CLK``. The tree builder had
given the two pins leaves of their own, while the SDF copies the read
rows of ``A_CLK`` onto the BIST clock, which holds only where both share
one net. The offsets stage now joins each BIST clock pin to its port's
clock leaf and removes the buffer left without a load (one, in this
layout). The figures above are from the build with that change.

3 Project checks
================

Every check of the project passed on the final database.

==============================  ===================================================
Check                           Result
==============================  ===================================================
``make clock-check``            insertion 2.237 ns (limit 3.5), skew 0.393 ns (limit
                                0.6), 4,689 sinks; macro clock pins 1.907 to 2.053 ns
``make check-floorplan``        utilization 0.519 at the floorplan and 0.569 placed,
                                macros, halos, pins, chains of 720 and 721, spares
``make scan-sim``, ``xcheck``   8 chains flushed; no unknown control output after
                                reset, at 7.692 ns
``make bist-sim``               good macros and stuck cells in macros 2 and 5, at
                                7.692 ns
timed scan and BIST             slow and fast corner, BIST at 7.692 ns, no failed
                                timing check outside the synchronizer stages
``make handoff-check``          models within 1% of the routed timing at each corner
``make equiv``                  placed netlist equivalent to the RTL
``make power``                  idle 3.3%, partial load 51.8%, full load 53.3 mW
==============================  ===================================================

The clock tree's latest sinks are now the offset read registers
(2.237 ns, bank 2), and the skew grew from 0.223 to 0.393 ns, inside
the 0.6 ns target.

The timed runs at the fast corner first failed, because the simulator
clamped three arcs whose fastest delay in the SDF is -0.001 ns (a
``B`` to ``X`` arc of three small cells, extrapolated from the Liberty
tables at light load), and the runs count a clamped delay as not
applied. The grade's timed runs now read a copy of each corner's SDF
with those delays at 0, written by ``scripts/sdf_floor.py``, which
stops on any delay below -1 ps (seen to fail on a row of -0.005 ns).

4 Power
=======

``make GRADE=130 power`` ran the testbench's three workloads on the
routed netlist at 7.692 ns. The windows are those that the testbench
printed.

=============  ====================  ===========  =========  =========  =========
Workload       Window (ns)           Core cycles  Cells      SRAMs      Core
=============  ====================  ===========  =========  =========  =========
Full load      498,904 to 2,589,344  271,768      38.561     14.215     52.776
Partial load   498,904 to 1,721,264  158,913      35.864     10.010     45.874
Idle           21,457 to 779,267     98,519       1.257      0.017      1.274
=============  ====================  ===========  =========  =========  =========

Power is in mW at the slow corner. Partial load is taken at the
full-load block rate, so its busy window is followed by 112,855 idle
cycles, which gives 27.353 mW of core power, 51.8% of full load
(limit 60%). Idle standard-cell power is 3.3% of full load (limit
15%). Full load with the pads is 53.3 mW, 12.8% over release 1.0's
47.3 mW, as the shorter window of the same work predicts.
