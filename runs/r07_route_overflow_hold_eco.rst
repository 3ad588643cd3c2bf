.. ----------------------------------------------------------------------
.. r07_route_overflow_hold_eco.rst
.. Run R07: global route overflow, hold margin and the ECO stage
.. ----------------------------------------------------------------------

==================================================
R07 Global route overflow, hold margin and the ECO
==================================================

The layout of the frozen RTL was rebuilt in a build folder of its own,
where it reproduced R05 exactly (18 tracks over on 17 gcell edges at the
first global route, 22 on 21 after repair, setup +1.136 ns). Each change
below was judged at global route and then taken through the ECO stage.
The commits are f67c098, ca8395d, 675dbf3 and 76540c9.

1 Global route overflow
=======================

The overflow lay in two places, both on the upright layers where buses
turn around a macro end. At the north-east corner of sample bank 2 the
bank buses leave the south channel and turn north around the inner strip
towards the sequencer's bank multiplexer, and seven gcell columns there
ran at 16 or 17 of 17 tracks. Beside the west side of the LLR bank, just
above its pin edge, 143 of the lane 0 buses from the mapper passed about
600 cells of the mapper's reciprocal cone and the LLR write logic. In
both places the worst gcells lay under a TopMetal1 strap, whose via
stacks of 12 cuts a layer closed 10 upright tracks on Metal2 and Metal4,
so those gcells had 4 to 8 tracks in place of 17.

The experiments are given below as overflow in tracks and edges.

===  ==============================================  ========  ========  ========
Run  Change                                          First     Repaired  WNS (ns)
===  ==============================================  ========  ========  ========
0    flow of R05                                     18/17     22/21     +1.136
1    partial blockages at the strip ends             10/10     11/11     +1.198
2    routability-driven global placement             61/47     61/48     +1.167
3    keep-outs of 50 um at the inner strip ends       2/2       4/4      +0.909
     and beside the LLR bank
5    3, with the LLR keep-out 100 um wide and        1/1       1/1       +1.350
     40 um below its pin edge
6    via stacks of 4 cuts a layer alone              6/6       11/11     +1.105
9    5 and 6 together (committed)                    0/0       0/0       +1.348
===  ==============================================  ========  ========  ========

The router's placer treats a partial blockage as a full one, so run 1
was dropped. All three fixes are needed (runs 6 to 9), and placement
seeds 2 and 3 also routed with no overflow with them. The narrower via
stacks raise the static IR drop from 0.32% to 0.435%, against a limit of
1.6%. The route stage now reads the overflow from the gcell grid after the
first global route and before detailed routing, and fails on any (seen to
fail on the R05 placement with 18 tracks on 17 gcells).

2 Hold margin
=============

The worst hold ends of R05 at the fast corner were scan shift paths,
not SRAM inputs. The two worst ran from one root gate's enable
flip-flop to the next one's scan input (+0.035 ns), with 0.19 ns of skew
between their leaf clocks and no delay cell, because the flow repaired
hold in the func mode only, whose constraints disable the scan path. The
first SRAM inputs (BIST data pins of a tap bank, met by delay cells)
followed at +0.088 ns.

The repair margin behind the tree was raised from 0.03 to 0.1 ns, and the
ECO stage below repairs every mode. The sign-off timing check of this
layout (``--only slack,electrical``) then gave setup +1.328 ns and hold
+0.134 ns, with the worst hold ends at SRAM data and address inputs of
sample banks 3 and 0 fed through buffers, then scan shift paths at +0.137
ns.

3 ECO stage
===========

``flow/eco.tcl`` runs on the routed database between route and finish. It
times the func, bist and shift modes at both corners on the route stage's
extraction, repairs only what misses (setup, hold under the 0.1 ns
margin, slew, load and fanout), puts a delay cell in front of each hold
end that repair leaves where setup has 1.5 ns to spare, legalizes only new
and resized cells, and routes again only the nets whose pins changed or
moved, with the overflow check and antenna repair. It fills, connects the
supplies, extracts again and fails if any mode still misses.

On this layout the ECO added 187 hold buffers and routed 323 nets again in
about 40 s, with no router DRC marker, antenna violation or overflow. Run
on its own output it found nothing to repair. With a hold miss of -0.254
ns forced on a scratch copy it placed 5 delay cells and ended at +0.024
ns; limited to one round it ended at -0.007 ns and failed, as intended.

4 Checks
========

The floorplan check, the checks of the three modes, the early sign-off,
equivalence of the placed and final netlists, scan shift, BIST and the
four-state reset check passed on this layout. The kit's density deck
found no marker, and the lowest 800 um window was Metal2 at 29.6% over
the LLR bank and the host link. The whole sign-off, DRC, LVS and the power
ratios were not run on this layout, which the clock gating of R08
replaced.
