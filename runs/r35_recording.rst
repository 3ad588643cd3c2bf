.. ----------------------------------------------------------------------
.. r35_recording.rst
.. Run R35: recording runs of the four new layouts
.. ----------------------------------------------------------------------

=================================================
R35 Recording runs of the four new layouts
=================================================

The layouts of run R34 were signed off one configuration at a time with
``signoff run signoff/NAME.toml -j 8 --record`` with the configurations, views
and testbench of commit b501390, in the order release 1.0, metal revision 1, the speed grade
and the derivative. Each run renewed its configuration's rows of
``runs/signoff.csv``. The runs of release 1.0 and metal revision 1
started before the tests of R34 were merged, so their bench, coverage
and mutants were run again on the merged testbench with ``--only
lock,design,bench,coverage,mutants --record``, and the table gives
those figures. ``make power`` ran beside the runs, and the project's
own checks had passed on every database in R34. The kit's extra DRC
rules are part of a run without ``--release``, so they ran here on
every GDS.

1 Verdicts
==========

Each run printed the line below. The mutant score is the one open item
of each, with the survivors of release 1.0 under the same numbers (the
derivative's under its own), and every other check passed.

::

    SIGNOFF OPEN arosa (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, record
    SIGNOFF OPEN arosa_eco1 (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN arosa_130 (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN arosa_lanes3 (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, record

2 Figures
=========

The table gives the main figures of each run, with power and the ratios
from ``make power``.

==========================  ===========  ===========  ===========  ===========
Figure                      Release 1.0  Release 1.1  Release 1.2  Release 2.0
==========================  ===========  ===========  ===========  ===========
Cells of synthesis          42,792       42,811       43,016       55,620
Pass over a block (cycles)  33,940       33,940       33,940       25,748
Setup (ns)                  +1.052       +1.151       +0.025       +0.965
Hold (ns)                   +0.135       +0.119       +0.140       +0.129
Power, sign-off (mW)        46.0         46.3         51.8         63.0
Full load, make power (mW)  45.4         45.7         51.2         62.2
Idle, of full load          3.3%         3.5%         3.3%         2.4%
Partial, of full load       52.0%        52.1%        52.0%        51.8%
IR drop, worst rail         0.33%        0.33%        0.40%        0.44%
Lines covered               97.6%        97.6%        97.8%        98.1%
Branches covered            96.6%        96.6%        96.8%        97.0%
Mutants, all                23 of 30     23 of 30     23 of 30     23 of 30
Mutants, control            17 of 20     17 of 20     16 of 20     16 of 20
==========================  ===========  ===========  ===========  ===========

Against the figures that the runs replaced (R21 for releases 1.0 and
1.1, R26 for the grade, R31 for the derivative), setup moved by +0.10,
+0.20, -0.09 and +0.18 ns, hold stayed within 0.02 ns, and the
derivative's control score fell from 17 to 16 of 20. Its new control
survivor, 103, is the ring's ``tail == j`` term of ``lead_next``, the
term whose mutant 102 the grade has missed since R26. It was not traced.
The grade's sample bank read keeps +0.025 ns, against +0.119 ns in R25,
and is its worst path.

Full-load power fell by about 4% in every configuration, because the
full-load window is 2.6% to 3.4% longer with the same work: each
pass after the first now waits for its whole a priori packet before it
starts (R34). The pass itself is 32 cycles shorter, since no sweep waits
for a word in the middle of a pass.

3 Not run
=========

No release run of a clean clone was made of these layouts, so the
record check has not yet compared a rebuild with the rows written here.
The hand-off views committed in R34 passed the ``rebuilt`` check of each
run.
