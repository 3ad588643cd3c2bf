.. ----------------------------------------------------------------------
.. r18_extra_drc.rst
.. Run R18: the kit's extra DRC rules on both GDS
.. ----------------------------------------------------------------------

==================================
R18 Extra DRC rules of the kit
==================================

The kit's DRC deck has a main rule set and extra rules (seal ring, wells,
implants, devices, latch-up and further metal, fill and slit rules). A
release run of a design over 10,000 cells leaves the extra rules out, so
release runs R13, R14 and R16 checked the main rules alone. This run
checked the extra rules on the final GDS of both releases.

Each GDS was built by make at commit fe3459c. Its layout inputs are those
of the release run R16 (the commits after da1737e changed records and
documents only). The command ran with a configuration that includes the
release's own and adds ``extra_rules = true`` under ``[decks]``, as
``signoff run CONFIG --only drc -j 4 --out DIR``, both side by side.

1 Result
========

Both GDS passed with no marker. The command printed the lines below.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2264 s
   SIGNOFF PARTIAL arosa (not signed off): 1 passed; not run: ...

   PASS  drc          3 of 3 items passed, 2240 s
   SIGNOFF PARTIAL arosa_eco1 (not signed off): 1 passed; not run: ...

The extra rules ran in six decks beside the main ones. Each log ended
with ``Number of DRC errors for maximum rule set: 0``. The table below
gives the decks of release 1.0 with their run times. Those of metal
revision 1 took within 4% of the same times.

=======  ===================================  =====  ========
Deck     Rules                                Count  Time (s)
=======  ===================================  =====  ========
extra0   seal ring, wells, implants, devices  194    1,920
extra1   LU.a                                 1      284
extra2   LU.d                                 1      489
extra3   LU.d1                                1      461
extra4   LU.c, LU.c1                          2      721
extra5   metal, fill and slit rules           93     403
=======  ===================================  =====  ========

As in every run, the 725 markers of rule Pad.fR where a bond pad meets
its I/O cell lie inside the kit's black boxes and are not counted.

2 Earlier runs
==============

The recording run R15 of metal revision 1 was not a release run, so it
ran the same six decks on the revision's GDS with no marker. Its record
did not say so. No earlier run of release 1.0's GDS is known to have run
them.

3 Outcome
=========

No rule is broken, so neither layout changes and no release 1.2 is made.
The release runs still leave the extra rules out. The recording runs of
both configurations run them again, since they are not release runs.
