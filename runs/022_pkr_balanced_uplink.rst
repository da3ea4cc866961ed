PKR: the uplink master back on the balanced tree
================================================

The specification counts the uplink budgets from the mean clock arrival at the registers, and
sign-off wants every port register near that mean. The early branch of runs 006 to 021 broke both,
so we took it out of PKR's clock script. The uplink master of run 020 keeps its RTL, and
``upl_tready`` still reaches only the master's registers, which now sit on the balanced tree with
the rest of the block.

Uplink budgets
--------------

PKR stands against the notch's west edge, a few um from the top's uplink pins, so the uplink takes
the top's 250 ps and the top's port buffer and wire. We timed these in the top's placed layout
(estimated wires, PKR's views of run 021) at SS.

.. list-table::
   :header-rows: 1

   * - Path in the top
     - SS delay (ps)
   * - ``upl_tready`` port to PKR's pin (port buffer and wire)
     - 40.9
   * - PKR's ``upl_tvalid``, ``upl_tlast`` and ``upl_tdata`` pins to the ports (buffer and wire)
     - 44.3 to 45.3

We add 45 ps both ways, so ``upl_tready`` has an input delay of 295 ps and the uplink outputs an
output delay of 295 ps, both from PKR's mean arrival. The flow SDC, the functional SDC and the
port budgets of sign-off carry the same figures. Every other port keeps 60% of the period
(425.4 ps), and the minimum delays stay at 0.

Flow
----

The flow SDC changed, so synthesis ran again and the layout followed from the floorplan to the
final stage and the views. Timing is the flow's own, as in run 021.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS WNS / TNS (ps)
     - SS hold (ps)
     - FF WNS (ps)
     - FF hold (ps)
   * - synthesis (estimate)
     - -64.4 / -90
     - n/a
     - n/a
     - n/a
   * - placement
     - +7.8 / 0
     - n/a
     - n/a
     - n/a
   * - clock tree
     - +19.5 / 0
     - +19.3
     - +117.3
     - +10.0
   * - global route
     - +19.7 / 0
     - +23.8
     - +124.7
     - +10.0
   * - detailed route
     - +18.6 / 0
     - +24.8
     - +134.6
     - +9.7
   * - repair round
     - +18.6 / 0
     - +24.8
     - +134.6
     - +10.8
   * - final
     - +18.3 / 0
     - +24.8
     - +134.2
     - +10.8

The synthesis estimate (ideal clocks, wires by fan-out) still misses from ``upl_tready`` to
``skid_count[1]`` and ``skid_count[0]``, and placement repairs both. The global route ends with no
track over the cut capacity, and the detailed route and the repair round leave no router
violation. The final block holds 26,160 cells besides 3,380 hold buffers (5,506 in run 021), 3,655
taps and 28,926 filler and decap cells, at 68% of the core. The die is unchanged.

Sign-off
--------

The timing items of sign-off (``--only slack,clocks,electrical``) ran on the final layout with
extracted parasitics, both modes and three corners, and pass.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 021
     - Now
   * - setup, ``func``, SS
     - -55.8 ps, 161 endpoints miss
     - +29.9 ps (``beat_kind[0]`` to ``crc_state[16]``)
   * - setup, ``func``, TT and FF
     - +27.0 and +72.6 ps
     - +112.5 and +149.0 ps
   * - hold, ``func``, SS, TT and FF
     - +22.4, +15.8 and +9.1 ps
     - +24.9, +17.8 and +10.4 ps
   * - ``upl_tready`` to the master, SS setup
     - -55.8 ps
     - +38.0 ps (``skid_count[1]``)
   * - uplink outputs, SS setup
     - +28.6 ps
     - +175.1 ps (``upl_tvalid``)
   * - ``shift``, every corner
     - setup +5.16 ns or more
     - setup +5.12 ns or more, hold as in ``func``
   * - port skew, ``func``, SS, TT and FF
     - fail, 136 of 507 registers over 35 ps, 135.7 ps at worst
     - pass, 0 of 507, 6.4 ps at worst
   * - clock skew
     - 153.5 ps
     - 17.6 ps
   * - clock tree and clock slew
     - pass, 34.0 ps at TT
     - pass, 33.8 ps at TT
   * - electrical
     - pass, 13 of 13
     - pass, 13 of 13

The CRC state paths that missed in run 021 (to -38.2 ps) now lead the setup list, with a write
queue's input and the master behind ``upl_tready`` among them::

   u_uplink.beat_kind[0]   -> u_uplink.crc_state[16]/D                   +29.9
   u_uplink.beat_data[70]  -> u_uplink.crc_state[20]/D                   +33.6
   cor0_valid              -> g_queue[0].u_queue.u_input_gate.u_icg/ENA  +36.1
   upl_tready              -> u_uplink.u_buffer.u_master.skid_count[1]/D +38.0

What was not run
----------------

- The other sign-off items, among them ``sdc``, which checks the new port budgets against the
  top's limits.
- The equivalence check of the routed netlist, the scan shift simulation and the testbenches.
  The RTL is the one of run 020.
- The top has not been timed with the new views. Its port buffer and wire figures come from a
  placement of the top with run 021's views of PKR.
- No pictures.
