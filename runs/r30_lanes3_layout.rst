.. ----------------------------------------------------------------------
.. r30_lanes3_layout.rst
.. Run R30: the derivative laid out, closed and checked
.. ----------------------------------------------------------------------

===================================================
R30 The three-lane derivative laid out and checked
===================================================

The floorplan of run R29 was taken to GDS and the hand-off views with
``make LANES=3 gds handoff THREAD   S=8`` at commit 2a104be, whose layout
equals that of 53ccfc5 (the change between them is a comment). The
stages took 1 min 10 s from synthesis to the final database, and the
GDS merge, seal ring and fill 4 min. Sign-off's checks ran in two parts,
``--only drc,lvs`` and every layout, timing and logic check, and the
project's own checks ran on the routed database.

1 Closure
=========

No attempt beyond the floorplan was needed. The flow's repairs, the tree
and the ECO stage met every target at the first route, and the ECO
stage only raised hold at the fast corner from +0.057 ns to +0.141 ns
with its delay cells.

==============================  ===============  ===============  ==========
Scene (flow's own timing)       Setup (ns)       Hold (ns)        TNS (ns)
==============================  ===============  ===============  ==========
func and bist, slow corner      +0.849           +0.346           0
func and bist, fast corner      +4.043           +0.148           0
shift, slow corner              +16.886          +0.346           0
shift, fast corner              +18.585          +0.141           0
==============================  ===============  ===============  ==========

Global route overflow was 0 at the first route, after repair and in the
ECO stage. The router left no marker. The design area is 1.944 mm2 with
the pads' share of the core, 58% of the core placed.

2 Sign-off checks
=================

Sign-off passed 21 checks of the layout, timing and logic groups, and
failed only ``goals``, because that run had not run the bench that
gives the pass figure::

    PASS  slack        57 of 57 items passed
    PASS  clocks       21 of 21 items passed
    PASS  electrical   28 of 28 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          26 of 26 items passed
    figures: synth_cells=55603 power_mw=65.356 setup_slack_ns=0.78808 hold_slack_ns=0.12382

Its worst setup is +0.788 ns and its worst hold +0.124 ns. Its power on
the full-load workload is 65.4 mW, a little above the plan's expected
60 to 65 mW, and the static IR drop at that power is 4.46 mV, 0.41% of
the worst rail, against 1.6%. The bench alone then passed all twelve
runs with 25,780 cycles a pass, 15,770 at partial load and a BIST of
5,142 cycles (the runs took 50 s together).

3 Project checks
================

Every project check passed on the routed database:

==================================  ========================================================
Check                               Result
==================================  ========================================================
``make LANES=3 clock-check``        5,886 sinks, 24 of them macro clock pins, insertion 2.172
                                    ns, skew 0.387 ns
``make LANES=3 check-floorplan``    utilization 0.518 at the floorplan, 0.571 placed; macros
                                    facing their logic; 8 chains of 869 or 870 flops
``make LANES=3 scan-sim``           8 chains flushed, 6,956 scan flops, 22 lockup latches
``make LANES=3 xcheck``             no unknown control output after reset; ID read 0xAE03
``make LANES=3 bist-sim``           good macros, and a stuck cell in each of the 8 macros,
                                    ``bist_bank`` 0 to 7 as placed
timed scan and BIST runs            slow and fast SDF, the same 9 BIST runs each
``make LANES=3 equiv``              placed netlist equal to the RTL (EQUIVALENT, 38 s)
``make LANES=3 handoff-check``      155 arcs at each corner, largest difference 6.72 ps
==================================  ========================================================

The fast corner's timed runs first failed because one ``sg13g2_xor2_1``
arc has a fastest delay of -0.002 ns, which the SDF copy of the grade
stopped on. The copy now writes delays down to -2 ps as 0 and still
stops on -3 ps (commit 353ce68), and all 20 timed runs passed.

4 Groups after routing
======================

The worst path of each datapath group, from ``make LANES=3
group-paths`` on the final database with its extraction, is given in
section 14.3 of the specification. The lane accumulate of lane 1 is the
worst path of the chip at +0.849 ns.

5 Not run
=========

``make LANES=3 power`` and the re   cording run are in run R31.
