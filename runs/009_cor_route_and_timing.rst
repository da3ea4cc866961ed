COR: detailed route, ECO and the first sign-off timing
=======================================================

COR now runs through the flow's routing stages on the floorplan of run 008: 5_grt (global route,
antenna check, repair on global-route wires and an incremental route), 6_route (detailed route,
M1 to M6), 7_eco (repair on extracted wires, incremental global and detailed route) and 8_final
(decap and filler cells, DEF, GDS, netlist, SPEF, then the views for the top). Each stage is a make
target that rebuilds from the committed scripts; the whole flow from the netlist takes about
two minutes on eight threads. Timing below is the flow's own at the slow (setup) and fast (hold)
corners, on extracted wires from 6_route on.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold, fast (ps)
     - Overflow (tracks)
     - Router violations
     - Area (um2)
   * - 4_cts
     - +12.0
     - 0
     - +10.0
     - n/a
     - n/a
     - 20,443
   * - 5_grt, first route
     - -1.4
     - -1
     - -5.5
     - 7
     - n/a
     - 20,443
   * - 5_grt, after repair
     - +12.5
     - 0
     - +10.2
     - 5
     - n/a
     - 20,579
   * - 6_route
     - +9.8
     - 0
     - +8.5
     - n/a
     - 0
     - 20,579
   * - 7_eco and 8_final
     - +9.8
     - 0
     - +10.2
     - n/a
     - 0
     - 20,596

Area counts cells and the ten macros (11,798 um2) in a core of 30,561 um2, 67%. The overflow is
against the cut capacity, with free tracks on every edge (run 008). The detailed route took
eight rounds and ended clean, with no violation and no wiring fault (the router's log excerpts in
tools/, section *COR: detailed route, ECO and the first sign-off timing*).

Nothing missed at 6_route, so the ECO only padded hold up to its 5 ps margin with 219 buffers and
rerouted those nets, clean after six rounds.

Sign-off timing
---------------

``signoff run signoff/cor.toml --only slack,electrical,clocks`` ran three times.

.. list-table::
   :header-rows: 1

   * - Build
     - Setup (ps)
     - Hold (ps)
     - electrical
     - clocks
   * - first routed build
     - -10.2, 33 ends
     - +9.8
     - 25 inputs without a buffer
     - pass
   * - input buffers, constraints read again with wires
     - +17.2
     - +9.8
     - 3 scan outputs without a buffer
     - pass
   * - buffers on every port (the flow now)
     - +14.0
     - +9.7
     - pass
     - pass

The first build met setup by 6.5 ps in the flow and missed by 10.2 ps at sign-off, on input
ports::

   fail setup/func/SS: -0.010249 ns (at least 0), nbr_w_data[1] to u_window.west_data[1]$_DFF_P_/D;
   33 of 21494 endpoints miss, by 0.1027 ns in all

Twelve of the 17 ps were the port budget's reference. The constraints count input and output
delays from the register at the mean clock arrival, which ``at_mean_arrival`` picks as the SDC is
read. The flow read it before the wires were priced and took a register 12 ps earlier than the
mean that sign-off finds on extracted wires. The stages from the tree on now read the SDC again
once parasitics are in place, and the ECO keeps 10 ps of setup for the rest of the gap.

``electrical/port_buffers`` failed on 25 inputs (``in_col[0]`` and others) that met logic with no
buffer, and then on ``scan_out[12]`` to ``scan_out[14]``, which the last flop of a chain drove
directly. The placement stage now buffers every port before its repair (167 inputs, 173 outputs).
Sign-off's worst setup path is now a register-port input, ``reg_wdata[1]`` to
``u_registers.request_wdata[1]``, at +14.0 ps, 4 ps better than the flow's own figure.

Views
-----

The LEF abstract and the Liberty views at slow, typical and fast now come from 8_final, each
timing view in a session with its corner alone, from ``build/cor/views.sdc`` and the final SPEF.
The clock-to-output of ``out_valid`` reads 291 ps at slow and 163 ps at fast. The kit has one set of
extraction rules, so the three SPEF files hold the same values.

Not run here
------------

The whole sign-off run is in run 010, on a build with wider M6 straps, whose stage figures are
given there. The pictures (``build/cor/images/8_final.png`` and ``5_grt_congestion.png``) come
from the viewer, which needs ``-gui`` on its command line to apply the display settings.
