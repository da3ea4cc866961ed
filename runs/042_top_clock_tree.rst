Top clock tree
==============

``clk`` now enters at the middle of the south edge, between links 3 and 4,
as the plan's clock tree and pin table place it. The flow had it on the west
edge at the middle channel, up to 850 um of trunk from link 7.

Built as one tree, the partitions' clock pins came 290 to 355 ps after the
edge, their registers about 230 ps later, and the top's registers were
balanced to 585 ps. ``flow/raja_das/clock.tcl`` therefore takes the five
partition pins off the clock net before the tree builder runs. It then gives
each pin a branch of its own from a root beside the clock pin: along the
strip and up the channel beside each south COR, and up over COR2 on M7 to
COR0 and PKR. The branches keep to M6 and M7, which took 60 to 110 ps off
the pins' latency in a trial global route. Buffers ahead of each pin, and
ahead of the root of the top's own tree, bring every partition's registers
(pin latency plus the latest insertion delay of its slow view at a 40 ps
edge) and the top's registers to the latest of them.

.. list-table:: Clock tree stage, SS, estimated wires
   :header-rows: 1

   * - Sink
     - Insertion inside (ps)
     - Pin latency (ps)
     - Padding buffers
   * - COR0
     - 240.1
     - 277.5
     - 4
   * - COR1
     - 240.1
     - 270.3
     - 0
   * - COR2
     - 240.1
     - 271.1
     - 5
   * - COR3
     - 240.1
     - 267.0
     - 5
   * - PKR
     - 224.5
     - 289.3
     - 5
   * - top registers (mean)
     - n/a
     - 508.7
     - 8

The target was 510.4 ps, set by COR1. After global route the wires change
the balance:

.. list-table:: After global route, latency at the clock pins (ps)
   :header-rows: 1

   * - Sinks
     - SS
     - FF
   * - top registers, mean (spread)
     - 539.6 (489.3 to 593.6)
     - 344.9 (304.1 to 393.2)
   * - link input registers, off the mean
     - -103.1 to +42.4
     - -68.3 to +22.0
   * - ``lnkN_tready`` registers, off the mean
     - -35.4 to +4.0
     - -33.2 to +5.1
   * - strobe and angle registers, off the mean
     - -3.9 to +6.8
     - +7.7 to +13.6
   * - COR0, COR1, COR2, COR3 pins
     - 228.5, 257.9, 247.3, 243.8
     - 146.1, 170.4, 152.1, 153.0
   * - PKR pin
     - 258.9
     - 166.8

Sign-off holds registers on port paths to 30 ps (or 5% of the period) of the
mean. After global route the link registers are up to 103 ps away, and the
pins of COR0 and COR1 are 29 ps apart. The balance was struck on estimated
wires and needs striking again on routed ones.

Output budgets of the second review, case 4
-------------------------------------------

Case 4 gives ``tready`` registers 270 ps of latency from the ``clk`` pin and
the uplink registers 300 ps. Here the ``tready`` registers sit at 504 to
544 ps. PKR's uplink registers sit at the PKR pin plus PKR's early branch
(61 ps at a 40 ps edge), about 320 ps. Both miss.

We tried the plan's early branch: a trunk along the strip from a root beside
the clock pin, one repeater per link, each ``tready`` register delayed to
255 ps, and PKR's pin held to 220 ps. Both budgets were met, but:

- ``tready`` depends on the framer's state (``ahead_tag``, ``same_tag``,
  ``read_index``, ``moved_on``), not on the input buffer alone, through
  about 450 ps of logic from registers on the balanced tree. Those paths
  missed by up to 216 ps.
- The constraints count port budgets from the mean arrival at the top's
  registers, with a minimum output delay of 0. Outputs launched 250 ps early
  took up to eight hold buffers each, and ``upl_tdata`` then missed setup by
  118 ps, ``upl_tready`` into PKR by 113 ps.
- Sign-off's check of registers on port paths (30 ps of the mean) fails for
  registers clocked apart unless they are listed as offsets.

So the tree balances the port registers with the rest, and case 4's budgets
are not met. The causes are the partitions' insertion delay of 225 to
240 ps at SS on top of 250 to 290 ps to reach their pins, which makes the
balanced latency about 510 ps instead of the 250 ps that the review assumed.

What was not run: the fast corner's balance was not struck separately,
the router's repair that evens out a built tree was not tried, and no tree
was extracted after detailed routing.
