COR: supply feed at the M7 crossings and the first whole sign-off
=================================================================

COR's IR run is fed only where the top's M7 straps will cross its M6 pins, VDD at
x = 9.252 + 28.368k (k = 0 to 7) and VSS at x = 23.436 + 28.368k (k = 0 to 6), on every M6 strap of
the net: 216 and 189 points under ``[power] sources`` in ``signoff/cor.toml``.

The first whole run, on the build of run 009, failed in ir, structure, gatesim and record::

   fail drop/VSS: 3.0541 % (at most 2), 21.4 mV at u_window.buffer[0].u_ram.u_ram (93.55, 35.76)
   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
   fail synth/test=workload: fails from seed3: %Error: pkr_write_queue.sv:330: Assertion failed ...
   error run: runs/signoff.csv has no row for cor: run once with --record, and commit it

The drop sat at the two line buffers (21.4 and 15.8 mV on VSS), which draw more current than any
other instance. A buffer is 8.36 um wide, so a single M5 pair of the core grid crossed it, and the
VSS feeds lie 13 um to either side of each buffer, while a VDD feed runs right over both (VDD
dropped 1.05%). The current file put most of the drop on the M6 straps between buffer and feed,
0.9 mA in each, and the rest in the one via stack per strap. We widened COR's M6 straps from 0.288
to 0.544 um (a width that M6 allows) and gave the line buffers a macro grid with M5 straps every
1.8 um. ``scan_mode`` is an unused input of COR's scan interface and has since been listed under
``[[allow]]``. The gate simulations of the synthesized netlist, which failed on an assertion in
PKR's write queue from the third random start, passed in the second run, which read a changed
PKR write queue from the work tree.

.. list-table::
   :header-rows: 1

   * - Build
     - VDD drop
     - VSS drop
     - Worst place
   * - 0.288 um M6 straps, core M5 straps only
     - 1.05%
     - 3.05% (21.4 mV)
     - west line buffer
   * - 0.544 um M6 straps, M5 every 1.8 um over the buffers
     - 0.81%
     - 1.45% (10.2 mV)
     - west line buffer

The flow on the wider straps:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold, fast (ps)
     - Overflow (tracks)
     - Router violations
   * - 4_cts
     - +17.4
     - +10.0
     - n/a
     - n/a
   * - 5_grt, first route and after repair
     - -34.7, +13.4
     - -10.4, +10.0
     - 7, 5
     - n/a
   * - 6_route
     - +12.7
     - +8.1
     - n/a
     - 0 (13 rounds)
   * - 7_eco and 8_final
     - +12.7
     - +10.3
     - n/a
     - 0

Sign-off
--------

``signoff run signoff/cor.toml --record --out build/signoff_cor`` on this build ended::

   SIGNOFF PASS cor: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow
     - +8.6 ps
   * - hold slack, fast
     - +9.9 ps
   * - clock skew, latency, slew
     - 40 ps, 214 ps, 38.9 ps
   * - router violations, DRC
     - 0, 0 (34,704 markers in 12 rules that stock blocks break too)
   * - power
     - 79.6 mW, 68.8 mW of it in the macros
   * - IR drop
     - 1.45% (VSS)
   * - cell area, utilization
     - 8,674 um2, 67.5%
   * - wire length
     - 414,597 um

The run took 20 minutes. ``--record`` wrote COR's figures to ``runs/signoff.csv``, which the
record check compares from now on. Sign-off's setup slack is 4 ps below the flow's own (+12.7 ps),
on a register-port input. The drc check ran the deck on 66 of the die's 330 windows, and LVS
traced metal and vias only, since the kit has no LVS deck; the banks and line buffers are black
boxes with their LEF pins. Power and IR rest on the macros' Liberty and the configured macro power.
After the run the stages began to write the reports of CI's flow gate (``report_stage_checks``);
the rebuilt ``final.def`` and ``final.gds`` are the same files, and the gate passes on COR.
