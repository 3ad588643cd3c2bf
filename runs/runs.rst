.. ----------------------------------------------------------------------
.. runs.rst
.. Table of layout runs
.. ----------------------------------------------------------------------

==========
Runs table
==========

Each run of the flow that decided something is listed below, with the
stage it reached and its figures at the slow corner. Runs with a record
have an ``.rst`` file of the same number in this folder.

===  =======  ===============  ========  ========  ========  ========  =====  ===========
Run  Commit   Stage            WNS (ns)  TNS (ns)  Hold (ns) Overflow  DRC    Area (mm2)
===  =======  ===============  ========  ========  ========  ========  =====  ===========
R01  70196c5  synthesis        --        --        --        --        --     0.626 cells
R02  70196c5  global place     +0.466    0         +0.100    --        --     1.610
===  =======  ===============  ========  ========  ========  ========  =====  ===========
