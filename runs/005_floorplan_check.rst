Floorplan check on good and bad layouts
=======================================

``scripts/check_floorplan.py`` holds a level's floorplan or placed DEF, its scan chain list and the
flow's settings to the floorplan and scan targets: starting utilization, macro keep-outs, memory
orientation and pin edges, channel widths, pin edges and order, the west strip of rev B, routing
layers and chain lengths. We ran it on the layouts of run 003 and on copies, each broken in one
way.

.. list-table::
   :header-rows: 1

   * - Input
     - Broken
     - Result
   * - cor floorplan, placement, chains
     - nothing
     - PASS (61.9%, 16 chains of 642 to 643)
   * - raja_das placement, chains
     - nothing
     - PASS (channels 6.456 to 9.864 um)
   * - cor floorplan
     - die 23 um wider
     - FAIL utilization 55.9 %, and the east pins off the edge
   * - cor placement
     - bank 0 turned S
     - FAIL macro u_calibration.bank[0].u_ram.u_ram is S
   * - cor placement
     - bank 2 not mirrored
     - FAIL pin edge of bank 2 faces bank 1 across less than 5 um
   * - cor placement
     - one cell moved into bank 1
     - FAIL cell _050697_ lies within 1.0 um of macro bank 1
   * - cor placement
     - bits 3 and 4 of ``edge_w_data`` swapped
     - FAIL bits of edge_w_data on the west edge are out of order
   * - cor placement
     - ``clk`` moved to the north edge
     - FAIL pin clk is on the north edge, expected west
   * - cor placement
     - ``clk`` on M7
     - FAIL pin clk on M7, above M6
   * - raja_das placement
     - COR2 6 um further east
     - FAIL channel between u_cor1 and u_cor2 is 15.864 um, at most 15.0
   * - raja_das placement
     - ``lnk0_tdata[0]`` at x = 20 um
     - FAIL link pin lnk0_tdata[0] lies in the west strip (x 20.00 < 28.62)
   * - raja_das chains
     - a synchronizer's first stage last in chain 0
     - FAIL chain 0 ends on synchronizer stage u_reset_sync_core.u_sync.meta$_DFF_P_
   * - cor chains
     - chain 0 declared 1,001 long
     - FAIL chain 0 has 1001 flops, at most 1000
   * - pkr placement, chains (scratch run of 004)
     - nothing broken: four chains of 1,802
     - FAIL 4 chains, expected 8, and each over 1,000

The first two runs of the check on the top showed two faults of the check itself, which we mended:
it counted COR1 and COR3 as facing across a channel with COR2 between them, and it reported a
chain whose list and header disagree as too long. The rev B targets (10 um channels, PKR at 66%)
are in the script but have no layout to run on yet.
