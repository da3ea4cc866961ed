First clock trees and PKR's early uplink branch
===============================================

We built the partitions' clock trees (stage 4 of the flow) for a 50 ps slew at the slow corner,
with LVT buffers up to BUFx16f and 24 sinks a cluster, read the flow SDC again with the tree built
and ran ``repair_timing`` for setup (5 ps margin) and hold (10 ps margin). Timing is at both
corners with estimated wires and the typical-only macro views.

.. list-table::
   :header-rows: 1

   * - Level
     - Insertion delay (ps)
     - Skew (ps)
     - Setup SS (ps)
     - Hold SS / FF (ps)
   * - cor
     - 216.7 to 248.0
     - 31.4
     - +0.8
     - +18.1 / +9.4
   * - pkr, balanced tree alone
     - 201.8 to 225.6
     - 23.8
     - n/a
     - n/a
   * - pkr, uplink registers on the early branch
     - 142.6 at ``upl_tdata[66]``
     - n/a
     - -58.1
     - +20.0 / +5.2

The uplink must be valid 438 ps after the edge at the top's clock port, and a balanced tree
delivers every register at the latency of the slowest branch, which runs to COR3 through COR's
own 250 ps. The flow therefore takes the registers that drive ``upl_tdata``, ``upl_tvalid`` and
``upl_tlast`` off PKR's tree once it is built and hangs them on a branch of their own from the
clock pin: one BUFx16f and one BUFx12f for every 24 registers. These registers sit behind the
clock gate ``u_uplink.u_upl_gate``, so the gate moves to the branch with the 130 registers it
feeds. The branch reaches them about 85 ps before the tree, and the output path gains as much::

   u_uplink.upl_tdata[66] -> upl_tdata[66]   arrival 407.90, required 453.85, slack +45.95

The time comes off the paths into the early registers, which now miss::

   upl_tready -> u_uplink.u_upl_gate.u_icg/ENA    -55.52
   u_uplink.skid_count[0]                         -28.32
   u_uplink.upl_tlast                             -16.01
   u_uplink.upl_tvalid                             -4.09

The first is the ready input going straight into the clock gate's enable. A register stage
between the ready input and the gate, and between the tree's registers and the uplink registers,
is the RTL change that the early branch needs. The same will apply to the link ``tready``
registers at the top, whose budget is 408 ps.

What was not run
----------------

- PKR ran from the scratch placement of run 004, since the committed flow stops at its scan stage.
- No clock tree at the top yet, so the partitions' pin latencies and the top's balance are still
  estimates. The partition views now come from this stage.
