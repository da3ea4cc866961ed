First placement of every level
==============================

We placed the L = 3 netlists of the first synthesis on their designed floorplans with the flow's
stages 1 to 3 (floorplan and grid, scan swap and stitching, timing-driven global placement,
``repair_design``, detailed placement). Timing is the flow's own at the slow corner (SS), with
scan flops, clock gates, 5% OCV and the flow SDCs' port budgets, ideal clocks and estimated wires.
No ``repair_timing`` ran. Figures through the macros rest on their typical-only views and are
estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Starting utilization
     - Placed utilization
     - WNS (ps)
     - TNS (ps)
     - Chains
   * - cor
     - 217.08 x 147.96
     - 61.9%
     - 66.0%
     - -27.4
     - -83
     - 16 of 642 to 643
   * - pkr
     - 143.21 x 117.72
     - 59.9%
     - 65.3%
     - +23.0 (see 004)
     - 0
     - 4 of 1,802 (over the limit)
   * - raja_das
     - 715.50 x 357.75, L
     - n/a
     - 60% with partitions
     - -550.3
     - -74,044
     - 12 own, 94 to 614

COR
---

COR meets the goal of -35 ps. The worst paths are inside the correction pipeline, a high-fanout
inverter and a slow buffer ahead of a chain of full adders::

   correction_lane[1].u_correction.stage4_value[0] -> stage5_rows[17]   -27.43
   correction_lane[1].u_linearity.stage1_square[9]                     -11.46

The placement uses the bank channels and the band under the bank row. The early sign-off check
(``signoff run signoff/cor.toml --early build/cor/placed.def``) gave SIGNOFF PARTIAL with lock,
placement (taps), exceptions, constrained and sdc passing.

Top
---

The top misses for two reasons that the layout can't mend:

- The flow SDC times the partitions' scan ports at 45% of the core period against ``clk``. The
  wires from the west edge to COR3 are up to 700 um long, so ``scan_out[56]`` arrives at 919 ps
  against 369 ps. These are shift paths and belong on the 10 ns shift period.
- Control registers shared by the eight ingress units reach link 7 over about 600 um of wire
  (``ingress_next_tag[1] -> g_link[7].u_ingress.error_event``, -318 ps), and the silent-link timer
  compares 24 bits through a chain of 14 gates (``u_sequencer.timer[1] -> u_sequencer.expired``,
  -335 ps). Both need a register stage or a copy per link in the RTL.

The uplink outputs leave PKR's registers 165 ps after an ideal clock edge (438 ps allowed) and
link ``tready`` 351 ps (408 allowed). Both budgets shrink by the clock latency once the tree is
built, which is why the uplink registers get an early branch.

What was not run
----------------

- PKR's figures come from a scratch copy of the flow that let the scan stage stitch four chains
  of 1,802 flops. The flow as committed stops there, because the four scan ports of PKR leave more
  than 1,000 flops a chain; eight are needed.
- The top read PKR's views from that scratch placement. Its early sign-off run was started on
  ``build/raja_das/placed.def``.
- No clock tree, routing or congestion map yet.
