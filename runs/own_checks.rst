Reset from X and scan shift
===========================

Two checks of our own complement sign-off, which neither starts the design from an unknown
state nor traces the scan chains. Both run in the simulator in four states, so every register
starts at X, and both come from ``tb/checks/checks.mk`` (``make xcheck`` and
``make scan-shift-LEVEL``). The runs below read the netlists and layouts in ``build`` as they
stood on 25 December at 10:23 (synthesis of every level, placement of COR and the top). PKR had
no placement yet.

Reset check
-----------

The bench starts with every register at X and both reset inputs at X for two ``cfg_clk``
cycles. Both resets then fall together, and each rises as soon as its minimum length has passed,
counted in edges of the clock named: ``rst_n`` after 32 ``clk`` edges and 3 ``cfg_clk`` edges
(42 ``clk`` edges at 0.709 ns and 10 ns), ``cfg_rst_n`` after 4 ``cfg_clk`` edges. Inputs stay
idle (no ``tvalid``, no strobe, no request, ``upl_tready`` high, scan off). For 400 ``clk``
cycles after both resets have ended, the bench reads at every falling ``clk`` edge the top's
control ports (``lnk0_tready`` to ``lnk7_tready``, ``upl_tvalid``, ``upl_tlast``, ``cfg_ack``)
and the control outputs of every partition instance (``out_valid``, ``out_end``,
``edge_w_valid``, ``edge_e_valid``, ``reg_done`` of each COR, ``release_valid``, ``upl_tvalid``,
``upl_tlast`` of PKR). An X or Z fails the run. A 1 with idle inputs, and a port that is not yet
0 from the edge the port description gives for a reset in progress, are listed as notes.

The partition benches hold ``rst_n`` low for 32 cycles after 8 cycles of X, since the top's
registered tree passes the core reset on with its length, and read the partition's own control
outputs. Netlist runs use the kit's cell models, written for every threshold at run time, with
specify blocks off. The chip netlist is the top's synthesized netlist with those of COR and PKR.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Result
     - Time (s)
   * - rtl_top
     - RTL of the top with both partitions
     - pass, no X or Z
     - 0.2
   * - rtl_cor, rtl_pkr
     - RTL of each partition alone
     - pass
     - 0.1 each
   * - netlist_cor (plain, west tie, east tie)
     - ``build/cor/synth.v``
     - pass
     - 0.3 each
   * - netlist_pkr
     - ``build/pkr/synth.v``
     - pass
     - 0.2
   * - netlist_chip
     - top, COR and PKR netlists
     - **FAIL**, 1,610 cycles of X
     - 1.3
   * - netlist_chip_cfg_lead
     - the same, ``cfg_rst_n`` falling two ``cfg_clk`` edges before ``rst_n``
     - pass
     - 1.3

``make xcheck`` takes 4 s and fails on netlist_chip. The run stays in the target.

Core released ahead of the register front end
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In netlist_chip, ``reg_done`` of all four CORs is X from the end of the resets to the end of the
run, and ``cfg_ack`` is X for the first 14 cycles::

   cfg_ack is x at 53960, 1 clk cycles after the resets
   u_cor0.reg_done is x at 53960, 1 clk cycles after the resets
   u_cor0.reg_done: 399 cycles X or Z, 0 cycles at 1

The configuration reset reaches the front end's registers at the 5th ``cfg_clk`` edge after
``cfg_rst_n`` falls (two synchronizer stages, the trunk and one branch register of the tree),
that is 63.3 ns into this run. The core's register file leaves reset at about 47 ns, five
``clk`` edges after ``rst_n`` rises at 43.5 ns, and samples ``xfer_req`` while the front end is
still unknown. Its request synchronizer passes the X on, an unknown access reaches every COR at
48.6 ns, and the COR register state machines do not recover within the run. In silicon the
front end's power-up state can start a spurious register access whenever both resets are
released as early as allowed. The RTL run passes
only because an ``if`` or ``case`` on X takes one branch. With ``cfg_rst_n`` falling two
``cfg_clk`` edges before ``rst_n`` (netlist_chip_cfg_lead, and one edge is not enough) the
front end is reset before the core leaves reset, and the run passes. The reset section of the
port description, or the reset order, has to settle this.

Notes that do not fail the runs
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- ``lnk0_tready`` to ``lnk7_tready`` are 1 from the first cycle after the reset with no reading
  open, in every top run. The port description says they stay 0 until a reading opens. The
  ingress sets ``tready`` whenever its skid buffer has room.
- In the netlist runs ``cfg_ack`` is X at the 3rd and 4th ``cfg_clk`` edges after ``cfg_rst_n``
  falls (15 ``clk`` cycles), where the port description gives 0 from the 3rd edge. The
  register is reset at the 5th.

Bad input
^^^^^^^^^

A copy of the RTL with the reset of ``held_count`` removed from ``link_ingress`` fails at RTL,
with every ``tready`` X from the first cycle after the resets (3,192 cycles of X). A copy with the
reset of ``cfg_ack`` removed from ``register_front`` passes at RTL, because the state register
is X during the reset ramp and its ``case`` falls to the branch that clears ``cfg_ack``. The RTL
run therefore cannot see a missing reset that such a branch hides, and the netlist runs are the
stronger part of the check.

Scan shift
----------

``make scan-shift-LEVEL`` writes a netlist from ``build/LEVEL/3_place.def`` with OpenROAD and the
kit's LEFs, without tap cells, and walks every chain from ``scan_in[i]`` to ``scan_out[i]``
through buffers, inverters and the ``SI`` to ``QN`` path of each scan flop. The walk must give
exactly the flops of ``build/LEVEL/scan_chains.txt`` in order, and it counts the inversions,
one per flop (``SDFH`` has only ``QN``) and one per inverter. At the top it enters each
partition instance on ``scan_in[j]`` and leaves it on ``scan_out[j]``, with the partition's own
chain from its placed netlist and chain list.

The simulation holds ``scan_en`` and ``scan_mode`` at 1, ties every other input low and shifts
a pseudo-random pattern of its own into every chain at once, each chain on the clock that its
flops trace back to (``clk`` at 10 ns, ``cfg_clk`` at 13 ns, so that a chain with a flop on the
other clock loses bits). Since every flop starts at X, each ``scan_out`` must stay X for exactly
the chain's length in shifts and then show the pattern, inverted where the inversions are odd,
for 64 more shifts.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Lengths
     - Result
     - Time (s)
   * - cor
     - 16 on ``clk``
     - 642 and 643, odd ones inverting
     - pass, all 16
     - 5
   * - raja_das
     - 12 own (11 on ``clk``, 1 on ``cfg_clk``) and 64 through the four CORs
     - 613 and 614 own, 94 on ``cfg_clk``
     - pass, all 76
     - 11
   * - pkr
     - not placed
     - n/a
     - not run
     - n/a

No chain path holds an inverter, so every chain inverts exactly when its length is odd. The four
top ports that pass through PKR (``scan_in[64]`` to ``scan_in[67]``) were not checked, since
PKR's synthesized netlist stands in for it until it is placed.

Two bad inputs failed as they should. A copy of COR's placed netlist with ``SE`` of one flop of
chain 1 tied low (``correction_lane[1].u_linearity.stage1_linear[42]``) traced cleanly and
failed in simulation, with 35 of 64 bits wrong on port 1 and 319 shifts known before filling,
since that flop loads its constant ``D``. A copy of COR's chain list with two neighbouring flops
of chain 0 swapped failed the walk: ``the netlist chain (642 flops) differs from chain 0 of the
list (642 flops) at position 8``.

Not done
--------

- PKR's chains and the top's four ports through PKR wait for PKR's placement.
- The runs are zero-delay with specify blocks off, so hold on the shift paths is left to timing
  sign-off, and capture through the scan flops' ``D`` was not simulated.
- The reset check ran on the synthesized netlists, not on placed or routed ones.
- With a random two-state start instead of X (three seeds of the top RTL), the reset check
  passed, and PKR's queue and uplink assertions fired at the first clock edge, before any reset,
  in two of the three seeds.
