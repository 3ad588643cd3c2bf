.. ----------------------------------------------------------------------
.. r31_lanes3_recording.rst
.. Run R31: power and the recording run of the derivative
.. ----------------------------------------------------------------------

======================================================
R31 Power and the recording run of the derivative
======================================================

``make LANES=3 power`` ran on the routed database of run R30, and the
whole sign-off of the derivative ran once with ``--record`` at commit
b0622d3 (``signoff run signoff/arosa_lanes3.toml -j 8 --record``),
which wrote the derivative's rows of ``runs/signoff.csv``. The kit's
extra DRC rules are part of a run without ``--release``, so they ran
here on the derivative's GDS.

1 Power
=======

The routed netlist ran each workload of the bench in its window, and the
timer read the activity with the extracted parasitics at the slow
corner. Both ratios pass.

==============  =====================  =========  =========  =========  =========
Run             Window (ns)            Total mW   Cells mW   SRAMs mW   Core mW
==============  =====================  =========  =========  =========  =========
Full load       498,924 to 2,292,084   64.468     45.801     18.010     63.810
Partial, busy   498,924 to 1,595,764   53.494     41.362     11.586     52.948
Idle            21,457 to 779,267      1.199      1.155      0.018      1.173
==============  =====================  =========  =========  =========  =========

::

    PASS idle     standard cells 2.5% of full load (1.155 of 45.801 mW), limit 15%
    PASS partial  core with SRAMs 51.5% of full load (32.843 of 63.810 mW), limit 60%

The three lanes take 32.7 mW of the cells and 13.1 mW of the SRAMs at
full load. Lane 2, with two hydrophones, draws 78% of the cell power of
each of the others and 45% of their tap bank power. Sign-off's own power run gave 65.4 mW on the same
workload, and the static IR drop at that power is 4.46 mV, 0.41% of the
worst rail, against 1.6%.

2 Recording run
===============

The run printed::

    SIGNOFF OPEN arosa_lanes3 (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, record

======================  ==============================================
Check                   Result
======================  ==============================================
bench                   12 runs, 25,780 cycles a pass, 50 s together
coverage                passed
mutants                 23 of 30 (76.7%), control 17 of 20, 3 proved
                        equivalent; 1,997 s
gatesim                 24 of 24 runs on both netlists
drc                     clean, extra rules included; 2,729 s
lvs                     clean
slack                   setup +0.788 ns, hold +0.124 ns
power, ir               65.4 mW, 0.41% of the worst rail
goals                   the pass figure under 26,667
faults                  both of the derivative's faults caught
======================  ==============================================

The survivors are the seven of release 1.0, under the derivative's own
numbers: 1 (``token_pipe`` never reset), 10 (``in_reset`` with
``rst_core_n`` stuck at 0), 11 (``open_words[2]`` in ``active``), 21
(``meta`` of the receive FIFO's write pointer synchronizer), 26
(``sweep_d``), 28 (``queued[1]`` in ``wake``) and 32 (``sweep_cycle``).
The control survivors are 93 (``inputs_moved``), 103 (``lead_next`` of
the ring) and 107 (the parser's ``active``). The row
``arosa_lanes3:mutants:all`` of ``signoff/pending`` holds the figure.

3 Not run
=========

The testbench's better reset runs came after this run, so its mutant
figure is that of the earlier testbench. The release run R33 takes the
later one.
