PKR: whole sign-off run
=======================

We ran the sign-off command over every check of PKR on the layout of run 022
(``signoff run signoff/pkr.toml --record``). The first run passed 26 checks and
failed ``structure`` alone::

   fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input":
   cor0_col[13], cor0_col[20], cor0_row[3], cor0_row[4], cor1_col[13] and 11 more

The packer's row slot is ``{row[2:0], layer}``, and every lane of a slot lies in
the half that lane 0's column bit 6 gives, so row bits 4 and 3 and the other
lanes' half bits (column bits 13 and 20) carry nothing it needs. The COR outputs
keep whole rows and columns, since they are the partition's interface. We listed
the sixteen bits under ``[[allow]]`` with that reason, saw ``--only structure``
pass, and ran the whole command again, which gave::

   SIGNOFF PASS pkr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack (SS, func)
     - +29.9 ps
     - +29.9 ps
   * - Hold slack (FF)
     - +10.4 ps
     - +10.4 ps
   * - Static drop (worst rail)
     - 0.90%
     - 0.90%
   * - Power (workload)
     - 49.2 mW
     - 49.2 mW
   * - Failing checks
     - structure
     - none

The IR run fed PKR over all 21 of its M6 pin shapes, not only at the points
where the top's M7 straps cross them as COR's run is. That feed is still to be
set, so PKR's drop figure is optimistic against the plan's split.
