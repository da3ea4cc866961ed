Clean sign-off of rev B
=======================

We cloned commit c7f3c22 into an empty folder and ran ``make -k signoff-rev-b
SIGNOFF_FLAGS=--record`` from 00:35 to 02:17 UTC (102 minutes), beside the clean run of rev A.
It synthesized rev A's levels, copied their netlists to ``pkr_b`` and ``raja_das_b``, laid out
COR, PKR and rev A's top for the netlists and scan orders that rev B takes, laid out both rev B
levels, and signed off COR, ``pkr_b`` and ``raja_das_b``, each the first whole run of its level,
which wrote its figures to ``runs/signoff.csv``. The first try of this run, at commit 5d259c8,
stopped on ``pkr_b``'s scan shift, which looked for a module named ``pkr_b``; commit c7f3c22 gave
the scan shift and hand-off checks the design's name.

::

   SIGNOFF PASS pkr_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   TARGETS PASS pkr_b: 8 of 8 rows without a miss
   SIGNOFF PASS cor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL raja_das_b (not signed off): 28 passed; failed: ir, goals; not applicable: antenna, rebuilt, faults, record
   TARGETS PASS raja_das_b: 19 of 19 rows without a miss
   FLAT TIMING PASS
   COR IDENTITY PASS: cell cor, 269 cells, 551775 shapes, in raja_das and raja_das_b
   PIN COMPARISON FAIL

The top failed two checks:

- ir: the partition-node fault of the check that rev A's top shows too, 1.57% (VDD) and 2.97%
  (VSS) at ``u_cor0``'s centre, which stands where rev A's does. Rev A's row in
  ``signoff/pending`` named only rev A's level; rev B's now has its own. The strap drop, which
  stands in for the top's share, reads 0.74% on both rails at the chip grid's 528 and 540
  feeds.
- goals: the die area goal read 245,731 um\ :sup:`2`, the rounded figure, and the box as drawn
  is 686.88 x 357.75 um, 245,731.32 um\ :sup:`2`. The goal now reads 245,732 um\ :sup:`2`.

The pin comparison passed every signal pin (281 west pins moved by 28.62 um in their order
and layers, 409 south and 131 notch pins unchanged) and failed on two VSS straps that rev B's
grid draws where its outline changed (*Raja-DAS plan*, Rev B), listed in ``signoff/pending``.
The frozen check passed on both rev B levels: ``pkr_b`` against rev A's final layout, the top
against rev A's layout after scan insertion.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pkr_b``
     - ``raja_das_b``
   * - Setup slack at SS
     - +24.7 ps
     - +12.1 ps
   * - Hold slack, worst corner
     - +6.5 ps
     - +4.4 ps
   * - Flat timing, setup at SS and hold at FF
     -
     - +0.4 ps and +7.8 ps
   * - IR drop
     - 0.85% (VSS)
     - strap drop 0.74%; the check's node 2.97% (tool fault)
   * - Utilization, start and final
     - 65.8%, 74.0%
     -
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0 (the deck on 519 windows)
   * - Die area
     - 15,466 um\ :sup:`2`
     - 245,731.32 um\ :sup:`2`

Not run: a whole run of ``raja_das_b`` after the ir row and the goal were set, and a run with
the ECO's balance of the port registers on extracted wires (commit 1d07e2d), which this run's
scripts predate; rev B's top passed its clocks check without it.
