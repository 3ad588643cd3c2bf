.. ----------------------------------------------------------------------
.. r06_metal_fill.rst
.. Run R06: DRC of the reworked metal fill
.. ----------------------------------------------------------------------

=====================================
R06 DRC of the reworked metal fill
=====================================

Run R05 left Metal2 to Metal5 under the 25% coverage bar in seven or
eight windows of 800 um, because that run still used the fill step of
commit 23b38c6. The fill was reworked afterwards (commit 4ebe894): the
project's own fill now places Metal1 to Metal5 shapes into the channels
between wires, over the sample strips and the pad ring included, and the
kit's fill adds only the top metals.

The routed database of R05 was taken through ``make gds`` again at
commit a331bf7 (3.5 minutes, the layout unchanged) and checked with
``signoff run --only drc`` (46 minutes, 4 threads). Every rule of the
deck passes, the density rules included, and the run failed only because
the pending row for metal coverage had nothing left to cover.

.. code-block:: text

   PASS  gds/wires                0 shapes of the database are missing from the GDS
   PASS  gds/cells                0 cells differ between the GDS and the database
   PASS  deck                     ran 863 KLayout rules, density
   FAIL  pending/rule/M*Fil.h     nothing fails under the pending row
                                  arosa:drc:rule/M*Fil.h: remove the row
   drc_violations                 0

The row was removed from signoff/pending. The 725 markers where a bond
pad meets its I/O cell lie inside the kit's pad cells and are not counted
by the check. Only the drc check was run here; the other checks of R05
stand for this layout.
