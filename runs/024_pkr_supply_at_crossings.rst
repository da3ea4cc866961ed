PKR: supply fed at the top's strap crossings
============================================

PKR's sign-off IR run (run 023) was fed over all its M6 supply pins, which
says little about the partition's share of the 3% limit. We fed it instead
only where the top's M7 straps cross those pins, as COR's run is fed. The top
places PKR at x = 315.696 um, so its straps land at x = 15.828 + 28.368k um
(VDD) and x = 1.644 + 28.368k um (VSS) in PKR's own coordinates.

The first run, with PKR's grid as built, failed on VSS::

   FAIL drop/VSS: 2.23 % (at most 2), 15.6 mV at clkbuf_leaf_2_clk (5.508, 62.1)

The top's westmost VSS strap lies 1.644 um inside PKR's die, but PKR's M6
straps start at the core edge (x = 2.16 um), so that strap fed nothing, and
the west end of every VSS strap was fed from one side over 27.85 um. The
plan's end-segment rule allows about 14 um.

We let PKR's M6 straps run out to the die edges (``-extend_to_boundary`` in
PKR's grid), so that the strap at 1.644 um crosses them, and took the feed
points from the two layouts with ``scripts/power_sources.py``, which also
gives COR's list exactly. PKR was laid out again from the floorplan on the
same netlist (build from the work tree of this change). The second run::

   PASS drop/VDD: 0.84357 % (at most 2), 5.9 mV at clkbuf_leaf_68_clk (27.81, 115.29)
   PASS drop/VSS: 1.217 % (at most 2), 8.52 mV at u_store.g_bank[0].u_ram.u_ram (16.514, 94.224)

.. list-table::
   :header-rows: 1

   * - Figure
     - Fed over every M6 pin (run 023)
     - At the crossings, grid as built
     - At the crossings, straps to the die edge
   * - VDD drop
     - 0.60%
     - 0.90%
     - 0.84%
   * - VSS drop
     - 0.90%
     - 2.23%
     - 1.22%
   * - Feed points (VDD, VSS)
     - all pins
     - 105, 84
     - 105, 105
   * - Flow setup slack at SS after the final stage
     - +18.3 ps
     - +18.3 ps
     - +25.8 ps

Only the ``ir`` check was run on the new layout (``--only ir``). PKR's whole
sign-off run on it, and the top's rebuild on its new views, follow.
