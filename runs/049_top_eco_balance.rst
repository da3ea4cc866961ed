Top ECO: clock balance on extracted wires
=========================================

We took the current top netlist (reset registers beside every relay and pipeline stage,
28,855 cells, unchanged by a fresh synthesis) from the floorplan to the final stage with make,
against COR's views of 13:25 and PKR's of 13:25. The reset registers now stand in the regions of
the stages that they clear, the control branch in the control region, and each COR's outgoing
branch in two stations on the way from the trunk to the COR's register bus pins.

Cause
-----

Run 047 failed sign-off timing with COR3 and PKR 54 to 63 ps late and COR1 20 ps early against
the top's registers. The balance is struck at global route, where the estimates put the top's
registers 60 to 90 ps later than extraction does and the partitions' pins only 10 to 20 ps
later. On the extracted wires of this run every partition came late, at the slow corner::

   top registers 466.9 ps slow, 297.1 ps fast
   u_cor0 registers +34.3 ps slow, +16.2 ps fast, 8 pads, change -2, foreseen worst 7.8 ps
   u_cor2 registers +50.7 ps slow, +21.6 ps fast, 9 pads, change -3, foreseen worst 9.2 ps
   u_pkr registers +56.1 ps slow, +29.2 ps fast, 9 pads, change -3, foreseen worst 1.8 ps

The link hold misses of run 047 (-45.7 ps on scan-in paths) had the same source: the ECO's hold
repair found no room in the ingress regions once the pads had moved the clock.

Fix
---

- The ECO stage now lets a level strike its clock balance again on extracted wires before the
  repair. The top takes pads off or adds pads at each partition's clock pin, by the count that
  leaves the smaller error at the worse of the slow and fast corners, routes and extracts the
  change, and checks it in a second round (``7_eco_balance.rpt``).
- The balance aims each partition's port registers at the top's register mean. Their delay
  behind the clock pin is taken as the middle of the view's earliest and latest insertion (COR
  218.2 ps, PKR 208.3 ps at the slow corner), which lies within 4 ps of their measured mean. The
  latest insertion, used before, is 20 ps beyond it.
- The ECO and final stages report hold in shift mode at both corners (``7_eco_shift_hold.rpt``,
  ``8_final_shift_hold.rpt``), from the shift constraints with ``scan_en`` left free, so that the
  clock gates pass their edges in the timer. The top repairs hold there too, but only on a miss:
  in a trial on an earlier layout of this netlist the padding of narrowly met ends put a hold
  buffer on ``upl_tready`` and cost 47 ps of setup at PKR's input.
- Nine ``cfg_wdata`` inputs came out of placement without a port buffer. The top buffers bare
  inputs again after placement and in the ECO.

Results
-------

.. list-table:: Run 047 against this run, sign-off figures unless marked
   :header-rows: 1

   * - Figure
     - Run 047
     - Run 049
   * - Setup, func, SS
     - -25.2 ps
     - +3.4 ps
   * - Hold, func, SS and FF
     - -45.7 ps, -37.4 ps
     - +10.7 ps, +3.3 ps
   * - Hold, shift, SS and FF
     - not reported
     - +10.7 ps, +3.3 ps
   * - Port register skew, func, SS and FF
     - passed
     - 20.3 ps, 18.1 ps (limit 35.45)
   * - Ports without a buffer
     - 18
     - 0
   * - Global route overflow
     - 2
     - 7 (cut capacity)
   * - Router violations
     - 0
     - 0
   * - Top's own cells and taps
     - 6,786 um2
     - 7,784 um2
   * - GDS with the partitions
     - none
     - written

From ``signoff run signoff/raja_das.toml --only slack,clocks,electrical``::

   PASS  electrical   13 of 13 items passed, 253 s
   PASS  slack        36 of 36 items passed, 254 s
   PASS  clocks       16 of 16 items passed, 857 s
   setup/func/SS pass 0.003391 ns (at least 0), upl_tready to u_pkr/upl_tready
   hold/func/FF pass 0.003301 ns (at least 0), g_link[6].u_ingress.entries[7][38]$_DFF_P_/QN to g_link[6].u_ingress.held_beat[1][27]$_DFF_P_/SI

The flow's own figures on the final SPEF were +9.4 ps of setup at SS and +6.1 and +4.8 ps of hold,
so the flow reads setup 6 ps better than sign-off on the binding path, which runs from the
uplink's ready input into PKR's 136 ps setup window.

The top's GDS holds the ``cor`` and ``pkr`` layouts, placed four times and once, with the
fakeram cells left empty as in the partitions. The DRC deck and the IR run were not run on it,
nor flat timing across the levels.
