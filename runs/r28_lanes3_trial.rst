.. ----------------------------------------------------------------------
.. r28_lanes3_trial.rst
.. Run R28: first synthesis and trial placement of the derivative
.. ----------------------------------------------------------------------

====================================================================
R28 First synthesis and trial placement of the three-lane derivative
====================================================================

The derivative's sources (release 1.0's RTL with metal revision 1's
patch, ``LANES`` = 3 and ID 0xAE03) were synthesized at 8.695 ns and
taken through floorplan, scan flip-flop swap, power grid and placement,
with chain stitching and repair, by ``make LANES=3 place THREADS=8``.
The build was that of commit 53ccfc5 with the derivative's settings
still empty, so release 1.0's floorplan rule placed the third tap bank
in the middle of the core and the LLR bank at 0.62 of the core height.
Timing is at the slow corner with ideal clocks, placement parasitics,
5% derate and 0.26 ns of setup uncertainty, with the scan flip-flops
and clock gates in.

1 Synthesis
===========

The count by unit comes from ``make LANES=3 synth-units``. The three
lanes come to 32,676 cells, 10,892 a lane, against the estimate of
9,000, as at two lanes (R01), and the rest to 20,601 with the third tap
bank's collar and delay cells. The total lies under the plan's estimate
and well under the ceiling.

===============================  ==============  ==============  ==============
Item                             Release 1.0     Estimate        Derivative
===============================  ==============  ==============  ==============
Cells of synthesis               42,750          about 55,000    55,627
Cells by unit, buffers apart     --              --              53,277 and 1,848
Registers                        5,764           --              6,956
Cell ceiling                     64,000          --              82,000
Standard cell area               0.627 mm2       0.83-0.86 mm2   0.796 mm2
Macro area                       0.850 mm2       0.947 mm2       0.947 mm2
Synthesis estimate               0.15 ns spare   --              0.20 ns spare
===============================  ==============  ==============  ==============

2 Outline
=========

The core is sized by release 1.0's rule, 52% of the synthesized cells
and the macros, and rounded up to whole rows and sites. It is centred on
release 1.0's 2,700 um die and pad ring. The pads' inner edge stands 320
um inside the die (140 um of bond pad offset and 180 um of pad), so the
gap from core to pads is 113 um. The core ring takes 65 um of it (40 um
offset, two 10 um rings 5 um apart), which leaves 48 um for the pad
straps, against the 20 um that they need. The ring's offset can stay at
40 um.

===============================  ====================  ====================
Item                             Release 1.0           Derivative (R28)
===============================  ====================  ====================
Core                             1,686.2 x 1,685.9 um  1,833.6 x 1,833.3 um
Start utilization                0.520                 0.518
Utilization after placement      0.57                  0.57
Gap from core to pads            187 um                113 um
Ring and its offset              65 um                 65 um
Left for the pad straps          122 um                48 um
===============================  ====================  ====================

3 Groups
========

Every group is met at placement. The table gives each group's worst
path, from ``make LANES=3 group-paths``. The sample forward is split at
the lane input register in the sequencer, which every bank reaches
through the bank select of each lane.

==========================  ==========  ===================================================
Group                       Slack (ns)  Worst path
==========================  ==========  ===================================================
Sample bank read            +1.333      ``u_sample_bank_1.u_macro/A_DOUT[21]`` to ``read_q[21]``
Sample to lane 0 input      +5.296      ``u_sample_bank_2.read_q[28]`` to ``lane_smp_word[28]``
Sample to lane 1 input      +5.385      ``u_sample_bank_2.read_q[28]`` to ``lane_smp_word[76]``
Sample to lane 2 input      +5.328      ``u_sample_bank_2.read_q[28]`` to ``lane_smp_word[124]``
Lane 0 input forward        +6.600      ``lane_smp_word[38]`` to ``g_lane[0].x_next[38]``
Lane 1 input forward        +7.318      ``lane_smp_word[53]`` to ``g_lane[1].x_next[5]``
Lane 2 input forward        +7.341      ``lane_smp_word[106]`` to ``g_lane[2].x_next[10]``
Adder tree output           +1.275      ``u_adder_tree.held[1]`` to ``y_re[37]``
Lane accumulate             +1.212      ``g_lane[1].first_q[7]`` to ``psum_energy[31]``
Canceller correction        +1.244      ``z_stream`` to ``correction1_im[15]``
Mapper step scale           +1.243      ``slot[2]`` to ``step_scale[12]``
Tap bank read               +1.654      ``g_lane[1]`` tap bank ``A_DOUT[14]`` to ``read_q[14]``
LLR bank read               +1.569      ``u_llr_bank.u_macro/B_DOUT[7]`` to ``read_q[7]``
==========================  ==========  ===================================================

The adder tree sums three lane results in its two cycles, and its worst
path from a lane's partial sum keeps more than 1.1 ns in every layout
of this derivative, so the cross-stream loop keeps its 9 cycles and no
RTL change was needed. The sweep is the released one, and the bench
gives 25,780 cycles a pass (section 14 of the specification).

4 Global route
==============

The same build taken on through the clock tree stopped at the first
global route, with 193 tracks of overflow on 77 gcells. All of it lay in
one band at 1,418 to 1,433 um, east of 1,836 um: the LLR bank's lower
edge stood 11 um above the upper edge of lane 1's tap bank, and the
east-west buses to the host link and mapper were squeezed into that
gap. Run R29 records the floorplan that followed.

5 Not run
=========

The clock tree, routing, extraction and the fast corner are not in this
run, so its hold figures are not a verdict.
