.. ----------------------------------------------------------------------
.. r20_recording.rst
.. Run R20: recording runs of releases 1.0 and 1.1
.. ----------------------------------------------------------------------

=======================================
R20 Recording runs of releases 1.0, 1.1
=======================================

Both configurations now include the chip's setup from
``signoff/arosa_setup.toml``, and the testbench has the faulty-macro
BIST walk of run R19. Neither had been through a whole sign-off. The
working build of commit 31a8f4e was signed off by ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` in 5,762 s. The layouts were current,
so no stage was run again.

1 Verdicts
==========

The sign-off command printed the lines below.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1871 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN arosa (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, record

   OPEN  mutants      1 of 2 items passed, 2197 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN arosa_eco1 (not signed off): 31 passed; open: mutants; not applicable: levels, record

Every other check passed in both, the kit's extra DRC rules included,
which non-release runs add above 10,000 cells (drc 3 of 3 items). The 40
recorded figures were written back to ``runs/signoff.csv`` unchanged, to
the last digit, so the shared setup file moved no figure. The mutant
draws and their survivors are those of R19 in both configurations. Every
proof still ran under a 20 s CPU limit, as in R17, so the fault of the
command listed in ``signoff/pending`` stands.

The bench passed its 17 items in both. Its twelve runs took 63 s
(release 1.0) and 68 s (metal revision 1), with the power runs beside
them on the machine.

2 Failure of the power runs
===========================

The make target ended with ``release 1.0: exit 2, metal revision 1:
exit 2``, and each half listed ``power`` as its only failed step. The
power bench stopped at its compile:

.. code-block:: text

   %Error: tb/arosa_tb.sv:1753:21: Package/class for ':: reference' not found: 'arosa_pkg'

Since the BIST walk (commit ba43459) the testbench reads LANES from the
RTL package, which the flat netlist does not hold. The sign-off
command's netlist simulations compile the package, so only ``make
power`` failed, and R19 did not run it. The power bench now compiles the
RTL package ahead of the testbench (commit f0e97b4). ``make power`` and
``make eco-check-power`` were then run on the same databases, with the
results below.

Both passed, with the figures of R14 and R15 to the last digit.

=============================  ===================================  ===================================
Figure (slow corner)           Release 1.0                          Metal revision 1
=============================  ===================================  ===================================
Full load, core                46.836 mW                            46.839 mW
Idle / full load, std. cells   3.4% (1.159 of 34.257 mW)            3.4% (1.159 of 34.260 mW)
Partial / full load, core      51.9% (24.300 of 46.836 mW)          51.9% (24.302 of 46.839 mW)
=============================  ===================================  ===================================

3 Project checks
================

Every other project check passed on both databases, those of the
revision with the list of its 38 used spares.

=============================  ===================================  ===================================
Check                          Release 1.0                          Metal revision 1
=============================  ===================================  ===================================
Insertion delay, skew          2.333, 0.295 ns                      2.334, 0.295 ns
Utilization                    0.520 at the floorplan               0.520 at the floorplan
Chains, spares                 5,764 scan flops, 49 spare flops     the same, 38 spares listed as used
Scan, xcheck, BIST             pass                                 pass, ID read 0xAE12
Timed scan and BIST            pass at slow and fast                pass at slow and fast
Timing models                  pass                                 pass
=============================  ===================================  ===================================

4 Not run
=========

Nothing was left out of the two sign-offs. The benches were not made
shorter. The drops run alone needs 256 blocks of 128 frames to take the
8-bit block tag once round, 42.7 ms at the specified sample clock
(16 words of 12.288 MHz a frame), which is 20 to 34 s of simulation.
The twelve runs therefore stay above the 40 s advised without leaving
the specified clock or dropping the tag wrap's checks.
