.. ----------------------------------------------------------------------
.. r37_proof_limit_again.rst
.. Run R37: the mutant proofs tried again
.. ----------------------------------------------------------------------

=============================
R37 Mutant proofs tried again
=============================

The pending rows of all four configurations list a fault of the
sign-off command: it stops the proof of a surviving mutant after 20 s of
CPU time, whatever ``patience`` says, so two survivors that were proved
equal to the design by hand (R17) stay survivors. The check was run
again at commit ebc0d12 with the installed signoff 1.6d, to see whether
that had changed:
``signoff run signoff/arosa.toml --only mutants -j 8``, 602 s.

The verdict and the draw are those of R35:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 602 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

The survivors are 0, 10, 11, 21, 25, 26 and 31, and the control
survivors 92, 106 and 109. All 54 proof commands still run under
``prlimit --cpu=20`` and the 18 later searches under ``prlimit
--cpu=14``. For survivors 26 (``queued[1]`` stuck at 0 in the ring's
wake term) and 31 (``sweep_cycle`` never reset), the first proof ends
with ``Reached limit on the number of timeframes (8)`` and the later
search reaches frame 13 or 14 in about 10 s before it is cut off, with
no verdict. The fault listed in ``signoff/pending`` stands. Metal
revision 1, the speed grade and the derivative were not run again,
since the command and its limit are the same for them.
