Top: IR check under sign-off 1.6d
=================================

The ir check of both tops had stood as a pending row with a ``tool:`` reason since
*Top: chip grid contract and IR share*. The check put each partition's whole current on the one
node at the partition's centre, and read 1.57% (VDD) and 2.97% (VSS) there. The sign-off command
is now at version 1.6d, so we ran the check again on the layouts of commit d3a02b0, without any
change to the design or the configuration::

   signoff run signoff/raja_das.toml --only ir -j 4
   signoff run signoff/raja_das_b.toml --only ir -j 4

Both runs were fed at the chip grid's crossings, as before, and both passed. Each report notes
that nothing fails under its pending row and that the row can go.

.. list-table::
   :header-rows: 1

   * - Top
     - Rail
     - Before (1.6c and earlier)
     - Sign-off 1.6d
     - Worst node
   * - raja_das
     - VDD
     - 1.57%
     - 0.719% (5.03 mV)
     - clkbuf_leaf_2_clk (334.26, 15.39)
   * - raja_das
     - VSS
     - 2.97%
     - 0.594% (4.16 mV)
     - clkbuf_leaf_73_clk (241.65, 16.74)
   * - raja_das_b
     - VDD
     - 1.57%
     - 0.717% (5.02 mV)
     - clkbuf_leaf_12_clk (562.248, 15.39)
   * - raja_das_b
     - VSS
     - 2.97%
     - 0.590% (4.13 mV)
     - clkbuf_leaf_12_clk (562.248, 15.12)

The worst nodes are now leaf clock buffers in the link ingress strip, where the strap drop
stand-in had put the top's share (0.71% on both rails). The two ``tool:`` rows were removed.
The check took 612 s on rev A's top. The other checks were not run here. The whole sign-off
runs that follow carry the figures.

The whole sign-off run of a clean clone of commit ca844be, and ``--only ir`` on that clone's
build folder, read 1.5674% (VDD) and 2.9719% (VSS) at u_cor0's centre again, on the same
layout files (*Release sign-off, first attempt*). The pass above holds only for the developers'
build folder, and the two rows were restored in commit aab26d9.

The runs above could not reach the partitions' own sign-off runs, which in that build folder were
made on an earlier RTL of the top, so the check gave ``u_cor0`` to ``u_pkr`` no current. The
figures in the table are the top's own 12.6 mW alone (*Top: the two ir readings*).
