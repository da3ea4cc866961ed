Top: supply pins and the flow in CI
===================================

The first end-to-end CI run from a fresh clone stopped the top's flow at global route, and its
gate failed on the supply check. The check found no terminal on VDD or on VSS, and the global
route stopped on congestion that was too high (the router's log excerpts in tools/, section *Top:
supply pins and the flow in CI*).

The top's supply nets had no terminal, since the chip's grid lands on its M7 straps and nothing
made them pins. ``define_pdn_grid -pins M7`` now promotes the M7 straps to supply pins. With that
change the top's flow, run from the same partitions' views and netlist, reached the ECO stage.
The second CI run from a fresh clone reproduced it.

.. list-table::
   :header-rows: 1

   * - Figure
     - First CI run
     - Second CI run
   * - Stage reached
     - 4_cts (global route stopped)
     - 7_eco
   * - Supply check at placement
     - fail (no terminal)
     - pass
   * - Setup slack at SS
     - -168.6 ps at 4_cts
     - -6.0 ps at 7_eco
   * - Hold slack at FF
     - +9.9 ps at 4_cts
     - +4.7 ps at 7_eco
   * - Router violations
     - not reached
     - 0

The congestion error of the first run came after timing repair on a placement whose setup slack
was -168.6 ps; we did not find out whether the supply pins alone changed that, or the placement
that followed from them. The -6.0 ps stands in ``signoff/pending``. The top's whole sign-off
run, its GDS and its IR run were not run on this layout.
