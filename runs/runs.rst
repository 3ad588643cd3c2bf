.. ----------------------------------------------------------------------
.. runs.rst
.. Table of layout runs
.. ----------------------------------------------------------------------

==========
Runs table
==========

Each run of the flow that decided something is listed below, with the
stage it reached and its figures at the slow corner (hold at the fast
corner for sign-off runs). Runs R23 to R26 are of the 130 MHz speed
grade, timed at 7.692 ns, and runs R28 to R31 of the three-lane
derivative. The figures of a release run are those of its newest
configuration, and those of runs R34 and R35, which cover all four
configurations, are release 1.0's. DRC counts the router's markers. Runs with a record
have an ``.rst`` file of the same number in this folder.

===  =======  ================  ========  ========  =========  ==========  ===  ===========
Run  Commit   Stage             WNS (ns)  TNS (ns)  Hold (ns)  Overflow    DRC  Area (mm2)
===  =======  ================  ========  ========  =========  ==========  ===  ===========
R01  70196c5  synthesis         --        --        --         --          --   0.626 cells
R02  70196c5  global place      +0.466    0         +0.100     --          --   1.610
R03  40216a6  sign-off          +0.871    0         +0.085     3 edges     0    1.629
R04  23b38c6  sign-off          +1.045    0         +0.065     18 edges    0    1.629
R05  59c0f45  sign-off          +1.106    0         +0.035     17 edges    0    1.629
R06  a331bf7  DRC of the fill   --        --        --         --          0    1.629
R07  76540c9  ECO, sign-off     +1.328    0         +0.134     0 edges     0    1.630
R08  ef9182d  route, power      +0.980    0         +0.075     9 tracks    0    --
R09  87f8422  sign-off          +0.922    0         +0.065     0           0    1.630
R10  aed01fb  sign-off          +0.988    0         +0.136     0           0    1.634
R11  9b8679a  sign-off          +0.949    0         +0.135     0           0    1.633
R12  3e220f9  timed netlist     --        --        --         --          --   --
R13  d38de4a  release run       +0.952    0         +0.134     0           0    1.644
R14  8ca8385  release run       +0.952    0         +0.134     0           0    1.644
R15  ee2b5bf  metal ECO         +0.952    0         +0.134     0           0    1.644
R16  da1737e  release run 1.1   +0.952    0         +0.134     0           0    1.644
R17  fe3459c  mutant proofs     --        --        --         --          --   --
R18  fe3459c  extra DRC rules   --        --        --         --          0    --
R19  ba43459  function checks   --        --        --         --          --   --
R20  31a8f4e  recording runs    +0.952    0         +0.134     0           0    1.644
R21  f0e97b4  release run       +0.952    0         +0.134     0           0    1.644
R22  1d27c03  mutant proofs     --        --        --         --          --   --
R23  e41ce11  grade, place      +0.341    0         --         --          --   1.625
R24  e41ce11  grade, route      +0.017    0         +0.074     0           0    --
R25  2d8abce  grade, closure    +0.119    0         +0.135     0           0    1.641
R26  fd245ea  grade, record     +0.119    0         +0.135     0           0    1.641
R27  c9e9931  release run 1.2   +0.119    0         +0.135     0           0    1.641
R28  53ccfc5  lanes 3, place    +1.202    0         --         193 tracks  --   1.920
R29  53ccfc5  lanes 3, route    +0.849    0         +0.141     0           0    --
R30  2a104be  lanes 3, checks   +0.788    0         +0.124     0           0    1.944
R31  b0622d3  lanes 3, record   +0.788    0         +0.124     0           0    1.944
R32  88121cb  reset runs        --        --        --         --          --   --
R33  88121cb  release run 2.0   +0.788    0         +0.124     0           0    1.944
R34  539fcb2  mends, 4 layouts  +1.069    0         +0.149     0           0    1.641
R35  b501390  recordings, 4     +1.052    0         +0.135     0           0    1.641
R36  900064a  held latency      --        --        --         --          --   --
R37  ebc0d12  mutant proofs     --        --        --         --          --   --
R38  02ee974  release run       +0.025    0         +0.140     0           0    1.641
R39  9fd074e  read chain        --        --        --         --          --   --
R40  6914a4e  release run 2.0   +0.965    0         +0.129     0           0    1.958
R41  6914a4e  mutant 103 trace  --        --        --         --          --   --
===  =======  ================  ========  ========  =========  ==========  ===  ===========
