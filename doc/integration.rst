Integration notes
=================

These notes are for the chip team that places Raja-DAS. The block's ports and
registers are specified in *Raja-DAS ports and registers*, and its outline,
floorplan and clocking in *Raja-DAS plan*.

Hand-off set
------------

``make handoff`` collects each level's set in ``build/handoff/LEVEL``. The
chip takes the top's set, ``raja_das``, and the partitions' sets serve a
flat check of their own.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``raja_das.gds``
     - the top's layout with COR and PKR merged in. The SRAM cells are empty,
       as in the kit.
   * - ``raja_das.lef``
     - the abstract, with pins on the outline and every layer up to M7
       blocked over the L
   * - ``raja_das.v``
     - the final netlist, with COR and PKR as instances of their own
       netlists (``cor.v``, ``pkr.v``)
   * - ``raja_das_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views, each written with its corner alone
   * - ``raja_das_slow.spef`` and the other corners
     - the top's own parasitics. The partitions' are in their own sets.
   * - ``raja_das_func.sdc``, ``raja_das_shift.sdc``
     - the constraints of each mode

The constraints take the mean clock arrival at the port registers from a
helper of the sign-off command (``at_mean_arrival``), so they need that
command installed. The timing views leave out path exceptions with
``-through`` or ``-to``, which makes them conservative on the scan ports.

Placement
---------

- The die is the L of *Raja-DAS plan* (Outline): a 715.5 x 357.75 um box
  whose north-east corner, 250.425 x 178.875 um, belongs to the uplink
  framer. The LEF's outline is the bounding box, since the kit's technology
  LEF has no overlap layer, so a tool that checks overlaps will see the
  framer inside it.
- The module links enter on the south edge in link order, with ``clk``
  between links 3 and 4. The register port and the reading strobe enter on
  the west edge. The uplink leaves on the notch edges. The north and east
  edges carry no signals.
- The uplink pins sit 0.144 um inside the notch edges, because the router
  takes the die edge there as an obstruction. A wire from the framer must
  reach 0.144 um into the block's outline.

Supply
------

The top's supply pins are its M7 straps, VDD and VSS in turn, one of each
every 28.368 um. The chip grid must join them from M8. The static drop
limit of 3% per rail is shared out as 2.0% inside a partition and 1.0% in the
top. COR drops 1.45% and PKR 1.22% when fed only at the top's crossings.

The top's share depends on how often the chip grid crosses each M7 strap.
Our strap drop (``make strap-drop``) draws each partition's current at its
crossings and reads 2.3% with a feed every 30 um along each strap, the plan's
first estimate, and 0.42% with one every 15 um. The chip grid should therefore
cross every M7 strap at least every 15 um, and feed the north ends of the
straps over COR 3, which stop at the notch. Sign-off's own ir check loads each
partition at one node of the top's grid and reads 5.1%, which says little of
either level.

Clocks, resets and scan
-----------------------

- ``clk`` runs at 1.41 GHz and ``cfg_clk`` at 100 MHz, asynchronous to it.
  The port budgets count from the mean clock arrival at the port registers,
  and the top balances the partitions' port registers to that mean. In
  ``shift`` both clocks run at 100 MHz.
- ``rst_n`` and ``cfg_rst_n`` are asynchronous, and each is synchronized in
  its own domain for assertion and release. Their minimum lengths are in
  *Raja-DAS ports and registers* (Resets).
- There are 84 scan chains between ``scan_in`` and ``scan_out``: 64 through
  the four CORs, 8 through PKR and the top's own 12. Bit 83 shifts on
  ``cfg_clk``, every other bit on ``clk``. The longest chain holds 918 flops.
  ``scan_en`` selects the scan path and opens every clock gate.
  ``scan_mode`` belongs to the scan interface of every level but no logic
  reads it, since no flop has an asynchronous reset to bypass.
