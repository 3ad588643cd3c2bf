.. ----------------------------------------------------------------------
.. r23_grade_trial.rst
.. Run R23: trial placement of the 130 MHz speed grade
.. ----------------------------------------------------------------------

==============================================
R23 Trial placement of the 130 MHz speed grade
==============================================

Release 1.0's RTL was synthesized toward a core_clk period of 7.692 ns
and taken through floorplan, scan flip-flop swap, power grid and
placement with chain stitching and repair, at commit e41ce11 (``make
GRADE=130 place THREADS=8``). The grade's constraints are release 1.0's
with that period, and its flow is release 1.0's. Timing is at the slow
corner with ideal clocks, placement parasitics, 5% derate and 0.26 ns of
setup uncertainty, with the scan flip-flops and clock gates in. The
group table comes from ``make GRADE=130 group-paths``, whose sample bank
forward group was added after this run.

1 Outline
=========

The core is sized by release 1.0's rule, 52% of the synthesized cells
and the macros, on release 1.0's 2,700 um die. Synthesis toward the
shorter period gave 0.6% more cell area, so the core is 4 um wider.

===============================  ====================  ====================
Item                             Release 1.0           Grade (R23)
===============================  ====================  ====================
Cells of synthesis               42,750                43,091
Registers                        5,764                 5,764
Standard cell area               0.627 mm2             0.631 mm2
Core                             1,686.2 x 1,685.9 um  1,690.1 x 1,689.7 um
Start utilization                0.520                 0.519
Utilization after placement      0.57                  0.57
Synthesis estimate               met, 0.15 ns spare    met, 0.13 ns spare
===============================  ====================  ====================

2 Groups
========

Setup is met with 0.341 ns to spare and no negative slack. The table
gives each group's worst path at 7.692 ns, beside release 1.0's first
placement (R02) at 8.695 ns where that record names the group.

=======================  =========  ==========  ===================================================
Group                    R02 (ns)   R23 (ns)    Worst path of R23
=======================  =========  ==========  ===================================================
Sample bank read         --         +0.341      ``u_sample_bank_2.u_macro/A_DOUT[15]`` to ``read_q[15]``
Tap bank read            --         +1.160      ``g_lane[1]`` tap bank ``A_DOUT[0]`` to ``read_q[0]``
LLR bank read            --         +1.663      ``u_llr_bank.u_macro/B_DOUT[1]`` to ``read_q[1]``
Lane accumulate          +0.591     +0.528      ``g_lane[0].psum_im[0]`` to ``psum_im[37]``
Canceller correction     +0.711     +0.603      ``second_phase`` to ``correction1_im[13]``
Adder tree output        +0.727     +0.417      ``g_lane[0].psum_re[0]`` to ``u_adder_tree.y_re[37]``
Mapper step scale        +0.747     +0.475      ``slot[4]`` to ``step_scale[11]``
=======================  =========  ==========  ===================================================

The datapath groups lost only 0.06 to 0.31 ns against a period 1.003 ns
shorter, since synthesis toward 7.692 ns built their adders and
multipliers for the shorter period. The plan's review had expected them
0.25 to 0.41 ns short before repair, from release 1.0's netlist.

3 Decision
==========

The grade goes on, in implementation alone. What each group needs:

- Sample bank read. It has the least margin with ideal clocks, and the
  tree decides it: the macro's clock pin and its read registers sit on
  different branches, and 5% derate on about 2 ns of insertion on each
  side takes up to 0.2 ns. It needs the read registers clocked no
  earlier than the macro, within the skew target.
- Lane accumulate, canceller correction, adder tree output and mapper
  step scale. Synthesis toward the period and placement repair were
  enough. They need no offset, only to keep their margin through the
  tree and routing.
- Tap and LLR bank reads keep more than 1.1 ns.

4 Not run
=========

Clock tree, routing, extraction and the fast corner are not in this
run, so its hold figures are not a verdict.
