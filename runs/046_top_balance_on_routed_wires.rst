Top clock balance on routed wires
=================================

Run 042 balanced the top's tree and the partitions' branches on estimated
wires. After the global route the top's registers came out later and the
partitions' pins earlier, and the link registers near the clock pin lay up
to 103 ps ahead of the mean (run 043). The global-route stage now calls a
hook of the level once its repair is routed, and the top's hook
(``flow/raja_das/balance.tcl``) strikes the balance again on the routed
wires, at the slow corner:

- Pads (BUFx4f) come on ahead of each partition's clock pin, or come off,
  until its registers (pin latency plus the latest insertion delay of its
  slow view) lie within 8 ps of the mean of the top's registers.
- Registers on the link and strobe ports are grouped by the net that clocks
  them. An early group gets pads of its own under its leaf. A late group's
  clock gate, or else its leaf buffer, moves one buffer up the tree. This
  repeats until every group lies within 15 ps early and 20 ps late of the
  mean, for at most eight rounds.
- The nets are routed again where the incremental route left edges over
  the cuts (run 045). A setup and hold repair in the hook, after the pads,
  met timing at global route in one run, but in the next placement left a
  region 3 sites short, so the pads' cost is now left to the ECO stage.

Two traps came up. The ``held_beat`` registers of each link sit behind a
clock gate, whose own subtree made them 85 to 100 ps late. A clock gate on
a port path first counted as a port register itself, so that pads under it
and moves of it up the tree undid each other for eight rounds (-72 to
+33 ps). Clock gates are now left out of the groups: a gate always sees the
edge ahead of the registers behind it.

.. list-table:: Latency off the mean of the top's registers (ps); 043 after global route, now after the ECO on extracted wires
   :header-rows: 1

   * - Registers
     - 043 SS
     - 043 FF
     - now SS
     - now FF
   * - link inputs
     - -103.1 to +42.4
     - -68.3 to +22.0
     - -13.2 to +19.0
     - -9.8 to +21.6
   * - ``lnkN_tready``
     - -35.4 to +4.0
     - -33.2 to +5.1
     - -7.0 to +17.0
     - -6.5 to +16.2
   * - strobe and angle
     - -3.9 to +6.8
     - +7.7 to +13.6
     - +1.2 to +12.7
     - -3.8 to +4.2

Clock gates are left out of the figures now. The hook itself read the port
groups at -11.9 to +18.6 ps at SS on the global-route wires.

.. list-table:: Partition registers against the top's mean after the ECO, SS (ps)
   :header-rows: 1

   * - Partition
     - Pin latency
     - Pin plus insertion
     - Off the mean (476.9)
   * - COR0
     - 237.3
     - 477.4
     - +0.5
   * - COR1
     - 216.4
     - 456.5
     - -20.4
   * - COR2
     - 243.1
     - 483.2
     - +6.3
   * - COR3
     - 299.8
     - 539.9
     - +63.0
   * - PKR
     - 306.3
     - 530.8
     - +53.9

The port registers hold within 30 ps of the mean at both corners on
extracted wires. The partitions do not: the hook priced the pads' new nets
without wires, since they have no global route until the session ends, and
the mean of the top's registers fell from 568 ps on global-route estimates
to 477 ps on extracted wires. COR3 and PKR came out 54 to 63 ps late, which
their pads' wires and the estimate's error explain only in part. Striking
the partitions' balance again in the ECO stage, on extracted wires, is the
next step, and it was not run. Neither was the balance at FF struck on its
own: its figures above were read, not targeted.
