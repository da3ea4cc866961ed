PKR: routed to the final layout
===============================

We took the PKR of run 020 through the flow's routing stages: global route with repair on its
wires, detailed route, a repair round on extracted wires with an incremental route, and the final
stage with decap and filler cells, DEF, GDS, netlist and each corner's SPEF. The views for the top
(LEF and one Liberty file a corner, each from a session with that corner alone) come from the
final stage.

Global route
------------

With the flow's cut of 0.25 on every layer the global route left 204 tracks over the cut capacity,
all on M6 and over the row banks. M6 carries the supply straps, which are already taken out of its
capacity as blockages. We cut M6 less, and M3 to M5 a little less than M2, which serves the cells'
pins.

.. list-table::
   :header-rows: 1

   * - Capacity cuts (M2, M3 to M5, M6)
     - Over the cut capacity (tracks)
     - Short of real tracks
     - Router violations
   * - 0.25, 0.25, 0.25
     - 204
     - 0
     - 0
   * - 0.25, 0.25, 0.15
     - 41
     - 0
     - 0
   * - 0.25, 0.25, 0.05
     - 2
     - 0
     - 0
   * - 0.25, 0.25, 0
     - 1 (M3 to M5, after repair)
     - 0
     - 0
   * - 0.2, 0.2, 0
     - 1 (after repair)
     - 0
     - 0
   * - 0.25, 0.15, 0 (the flow now)
     - 0
     - 0
     - 0

The first cut ran on a placement from before the port buffers, the others on the placement that
stands. The router still reports 12% of the die above what detailed routing can fill, at most 123%
in the bank channels, and the detailed route closed with no violation in every row.

Stages
------

Timing is the flow's own, with the flow SDC's port budgets. From global route on it reads the
router's wires, and from the repair round on the extracted ones.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS WNS / TNS (ps)
     - SS hold (ps)
     - FF WNS (ps)
     - FF hold (ps)
   * - placement
     - -30.6 / -144
     - +4.3
     - +123.3
     - -6.7 (ideal clocks)
   * - clock tree
     - -79.7 / -9,210
     - +23.1
     - +63.5
     - +8.3
   * - global route
     - -79.8 / -10,078
     - +23.1
     - +58.4
     - +7.7
   * - detailed route
     - -59.1 / -5,930
     - +23.1
     - +72.5
     - +10.1
   * - repair round
     - -55.6 / -5,911
     - +22.6
     - +73.0
     - +10.3
   * - final
     - -55.7 / -5,929
     - +22.6
     - +73.0
     - +10.3

Every setup miss from the tree on starts at ``upl_tready`` and ends in the uplink master, as run
020 explains::

   u_uplink.u_buffer.u_master.skid_count[0]/D       -55.71
   u_uplink.u_buffer.u_master.upl_tdata[5]/D        -49.81

The final block holds 25,995 cells besides 5,506 hold buffers, 3,655 taps and 28,524 filler and
decap cells, at 69% of the core. Of the hold buffers, 667 stand in the 130 uplink outputs, which
the flow SDC holds against the mean clock arrival. Most of the others pad scan shift paths.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - ``pkr.lef``
     - 143.208 x 117.720 um, pins as placed
   * - ``pkr_slow.lib``
     - uplink clock to output 335 to 391 ps, ``upl_tready`` setup 95 to 115 ps
   * - ``pkr_typical.lib``
     - uplink clock to output 246 ps (``upl_tvalid``, smallest load)
   * - ``pkr_fast.lib``
     - uplink clock to output 177 to 191 ps

Counted from PKR's clock pin, the slow view puts the uplink outputs past the 188 ps
of *Raja-DAS plan*, Partition ports, by about 150 to 200 ps. The output hold buffers account for
most of it.

Sign-off
--------

The timing items of sign-off (``--only slack,electrical,clocks``) ran on the final layout with
extracted parasitics, both modes and three corners.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - electrical (slew, capacitance, port buffers)
     - pass, 13 of 13
   * - setup, ``func``, SS
     - fail, -55.8 ps (``upl_tready`` to ``skid_count[1]``), 161 of 15,386 endpoints, -5.50 ns
       in all
   * - setup, ``func``, TT and FF
     - +27.0 and +72.6 ps
   * - hold, ``func``, SS, TT and FF
     - +22.4, +15.8 and +9.1 ps
   * - output setup and hold, ``func``
     - +28.6 ps at SS, hold +46.9 ps at FF
   * - ``shift``, every corner
     - setup +5.16 ns or more, hold as in ``func``
   * - clock tree and clock slew
     - pass, 7,351 clock pins, 34 ps at TT (at most 60)
   * - port skew, ``func``, SS, TT and FF
     - fail, 136 of 507 port registers more than 35 ps from the mean arrival (master at 72 ps
       against 208 ps at SS)
   * - port skew, ``shift``
     - pass (at most 0.5 ns)

Of the 161 endpoints that miss at SS, 136 are the master's registers behind ``upl_tready``. The
CRC state takes 16 more (to -38.2 ps), whose XOR trees synthesis built from full adders, and the
bank arbiter and the write queues 9 (to -19.5 ps). In run 020's layout of the old RTL the same
registers left the tree stage at +2.4 ps (CRC state) and +6.9 ps (arbiter), and their logic is
unchanged. The port skew item is the early branch itself, which sign-off admits only for registers
listed as clocked apart for pin timing.

What was not run
----------------

- The other sign-off items, the equivalence check of the routed netlist and the scan shift
  simulation of the new chains.
- No pictures (the viewer's command line lacks its display option).
