Top: GDS merge, each cell once
==============================

The top's final GDS held every kit cell and via under COR and PKR two or three times over. The
file had one cell per name, but the router's merge adds the shapes of every layout that it reads
a cell from into that one cell, and the top's final stage gave it the kit's cell GDS together
with COR's and PKR's final GDS, which each contain the kit cells again. Geometry and
connectivity were unchanged, so drc and lvs passed, but the top's cells no longer matched the
kit's or COR's layouts object for object.

Cause
-----

We counted, per cell, the objects of each GDS against the kit's own cell of that name (the kit's
layouts hold a few shapes twice themselves, so shapes against distinct shapes would count those
too). The partitions' GDS are clean. The figures are for the builds of the top's final stage of
22:15 and COR's and PKR's of 22:10 (25 December).

.. list-table::
   :header-rows: 1

   * - GDS
     - Cells
     - Kit cells as in the kit
     - Kit cells twice
     - Kit cells three times
     - Vias twice / three times
   * - COR
     - 269
     - 250
     - 0
     - 0
     - 0 / 0
   * - PKR
     - 248
     - 232
     - 0
     - 0
     - 0 / 0
   * - top, router's merge
     - 334
     - 23
     - 58
     - 212
     - 2 / 8

Fix
---

The router now writes the top's own layout with the kit's cells alone and leaves the partitions'
cells empty (``-allow_empty`` takes their names beside ``fake.*``). ``scripts/merge_gds.py`` then
fills each partition's cell from its final GDS, takes every cell that the top already holds once
after checking that it matches object for object, and stops the final stage on a mismatch
(section Top GDS merge of *Reset from X and scan shift*). The partitions' final stages write their GDS as before.
The final stage's stamp holds the script's sum at levels with partitions.

The change to ``flow/common/final.tcl`` reran the final stage of COR, PKR and the top
(``make layout-raja_das PNR_THREADS=4``, 53 s), and nothing else. COR's and PKR's outputs came
out byte for byte as before, the COR GDS with its signed-off sum ``2b07543361ef...``, and so did
the top's database, DEF, netlist and SPEF, so no view was written again. A second call of make
ran nothing.

Results
-------

Every cell of the new top GDS matches the kit's layout where the kit has one, and no other cell
holds a shape twice (293 kit cells, 41 others). Against the router's merge, every cell's objects
are the new ones times 1, 2 or 3 (54, 60 and 220 cells), the top, ``cor`` and ``pkr`` times 1,
and every layer's count is the sum of the new cells' counts times those factors:

.. list-table::
   :header-rows: 1

   * - Layer
     - Router's merge
     - New
   * - 20/0 (M2)
     - 533,734
     - 533,451
   * - 30/0 (M3)
     - 506,215
     - 506,207
   * - 40/0 (M4)
     - 187,629
     - 187,621
   * - 50/0 (M5)
     - 142,036
     - 142,029
   * - 21/0 (V1)
     - 58,925
     - 57,939
   * - 18/0 (V0)
     - 29,618
     - 11,760
   * - 17/0 (LISD)
     - 13,760
     - 5,581
   * - 19/0 (M1)
     - 15,105
     - 10,498
   * - other 32 layers
     - 103,963
     - 71,192
   * - all shapes
     - 1,590,985
     - 1,526,278
   * - instances
     - 1,957,923
     - 1,957,923

The strict COR identity check passed on the new top, against the COR GDS and against a copy
written again by KLayout (269 cells, 551,775 shapes, 660,138 instances, every layer the same).

Sign-off's lvs, levels
----------------------

``signoff run signoff/raja_das.toml -j 4 --only lvs,levels --out build/signoff_lvs_merge`` on
the new top GDS::

   PASS  lvs          7 of 7 items passed, 357 s
           note: traced to their pins, and not checked inside: cor, pkr
   FAIL  levels       0 of 2 items passed, 1 s
           fail cor: .../signoff_cor/report.json says PASS, but changed since: rtl/top/link_ingress.sv, rtl/top/valid_pipe.sv, rtl/raja_das.sv

Every lvs item passed: no wire, via or pin of the database is missing from the GDS, no cell
differs between the GDS and the database, no open among 47,786 nets, no short, and every one of
the 823 ports has its label. lvs does not look inside COR and PKR, and it passed on the router's
merge too (*Top: whole sign-off run*), so it does not see the repeats. The strict COR identity
check and the per-cell counts above are what show them gone.

levels failed on the partitions' sign-off reports (COR's and PKR's of 17:32), which predate the
change of three top-level RTL files. It names no GDS, and it needs new whole runs of COR and PKR,
which were not made here.

Not run
-------

- drc, which takes over an hour on the top, was not run on the new GDS. Its GDS items hold the
  GDS to the database, as lvs's do.
- Rev B's top was not rebuilt with the new merge, so the COR identity check was not run between
  the two steppings.
