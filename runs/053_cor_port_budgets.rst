COR port budgets from the top's paths
=====================================

COR's port budgets were one share for every port, 60% of the period outside in ``func`` and
45% in ``shift``, set before the top had a layout. We measured what the top's final layout takes
outside each COR pin and set a budget for each interface (*Raja-DAS plan*, Partition ports).
COR's layout is unchanged.

Measurement
-----------

``scripts/port_budgets.py`` runs the flat session of ``scripts/flat_timing.tcl`` (the top with
every partition instance as its final netlist and parasitics, from the top's sign-off
constraints, with the same checks on annotation, ``check_setup`` and slack) and then, in the same
session, ``scripts/port_budgets.tcl`` (``make port-budgets``). That script reports the worst path through every data pin
of ``u_cor0`` to ``u_cor3``, for setup and hold, beside each instance's mean clock arrival and the
mean over the pin's own port registers. We ran both modes at SS and FF, at 4 threads::

   make port-budgets

The inputs are those of the third run of *Flat timing across the hierarchy*: the top's final
build of 18:09 UTC, COR's of 18:16 and PKR's of 18:17, with the same checksums as that run's
manifest (``raja_das/final.v`` 1d0e6a5a5ec953fb, ``cor/final.v`` dd13e664fb9d5b1e,
``pkr/final.v`` 01a6ab2c75999160). The whole-design figures came out as in that run (func SS
setup +9.79 ps, FF hold +7.86 ps, shift SS setup +172.32 ps), and ``check_setup`` was clean in
all four sessions.

The mean clock arrival at the COR instances' registers was 443.0 to 458.5 ps at SS and 274.3 to
287.4 ps at FF. Some lines of the report, func at SS::

   in_*         input  max    315.6 ps  44.52%  u_cor2/in_bad[2]: cor_in[2][9]$_DFF_P_/QN -> u_cor2/u_calibration.slot_data[2]$_DFF_P_/D
   nbr_w_*      input  max    441.2 ps  62.23%  u_cor1/nbr_w_data[9]: g_edge[0].u_east_going.stage_data[2][9]$_DFF_P_/QN -> u_cor1/u_window.west_data[9]$_DFF_P_/D
   edge_w_*     output min    -35.9 ps  -5.06%  u_cor1/edge_w_data[11]: u_cor1/u_window.edge_w_data[11]$_DFFE_PP_/QN -> g_edge[0].u_west_going.stage_data[1][11]$_DFF_P_/D
   out_*        output max    361.6 ps  51.01%  u_cor3/out_end: u_cor3/out_end$_DFF_P_/QN -> g_packer_pipe[3].u_pipe.stage_data[1][0]$_DFF_P_/D
   reg_*        input  max    411.0 ps  57.96%  u_cor1/reg_addr[9]: g_register_bus[1].u_request_pipe.stage_data[1][41]$_DFF_P_/QN -> u_cor1/u_registers.request_addr[9]$_DFF_P_/D
   scan_in*     input  max   no path (64 pins)

and shift at SS::

   scan_in*     input  max   5418.4 ps  54.18%  u_cor3/scan_in[12]: scan_in[60] -> u_cor3/u_calibration.slot_data[31]$_DFF_P_/SI
   scan_out*    output max   5529.5 ps  55.30%  u_cor3/scan_out[14]: u_cor3/u_calibration.slot_data[56]$_DFF_P_/QN -> scan_out[62]

The 22 edge pins on the outer side of COR 0 and of COR 3, and four ``out_*`` pins of COR 0
(``out_col[13]``, ``out_col[20]``, ``out_row[3]``, ``out_row[4]``), have no timed path in the top. ``scan_en``, ``scan_mode``, ``outer_w`` and
``outer_e`` are constant at the top in both modes.

COR's sign-off under the new budgets
------------------------------------

``signoff run signoff/cor.toml -j 4 --only slack,sdc --out build/signoff_cor_budget`` on
COR's final layout (the DEF of *COR: sign-off on the rebuilt layout*, same checksum)::

   PASS  slack        36 of 36 items passed, 173 s
   PASS  sdc          20 of 20 items passed, 359 s
   figures: period_ns=0.709 setup_slack_ns=0.002933 hold_slack_ns=0.009873

The worst slack of each interface comes from sign-off's list of endpoints, which keeps the worst
start of each endpoint, so a port path to an endpoint with a worse path from inside COR is not
counted.

.. list-table:: COR's worst slack by interface, ps
   :header-rows: 1

   * - Ports
     - Setup SS, 60% before
     - Setup SS, this run
     - Hold FF, before
     - Hold FF, this run
   * - ``in_*``
     - +13.0
     - +83.9
     - +25.1
     - +25.1
   * - ``nbr_w_*``
     - +20.7
     - +2.9
     - +24.0
     - +24.0
   * - ``nbr_e_*``
     - +14.1
     - +113.4
     - +26.8
     - +26.8
   * - ``edge_w_*``
     - +64.4
     - +149.5
     - +68.5
     - +18.9
   * - ``edge_e_*``
     - +90.9
     - +190.2
     - +56.7
     - +56.7
   * - ``out_*``
     - +87.1
     - +108.3
     - +41.8
     - +27.6
   * - ``reg_*`` requests
     - +38.5
     - +17.3
     - +15.9
     - +15.9
   * - ``reg_*`` answers
     - +70.9
     - +78.0
     - +49.5
     - +49.5
   * - ``rst_n``
     - +67.7
     - +181.1
     - +31.3
     - +31.3
   * - ``scan_in``
     - +8.6
     - +8.6
     - +13.6
     - +13.6
   * - ``scan_out``
     - +67.1
     - +67.1
     - +50.4
     - +50.4
   * - ``outer_w``, ``outer_e``
     - +29.7
     - +29.7
     - +24.0
     - +24.0

In ``shift`` the scan data read +3,725.0 ps in and +3,683.5 ps out at SS (+5,225.0 and
+5,283.5 ps at 45%), and hold at FF on the west edge and the samples +18.5 and +21.8 ps. COR's
worst setup path is now ``nbr_w_data[17]`` into ``u_window.west_data[17]``. In the flat session
of this run the worst path into COR 1's ``nbr_*`` pins has +110.8 ps (the boundary report of
``scripts/flat_timing.tcl``), so the thin margin of ``nbr_w_*`` is one of the budget split and
not of the chip.

Views
-----

``make layout-cor PNR_THREADS=4`` then rewrote ``build/cor/views.sdc`` and the three Liberty
views, and nothing else: every stage and the LEF kept their time. The Liberty files are
byte-identical to those before the change, so the top's views and layout do not move.

Failure on bad inputs
---------------------

- The measurement with PKR's netlist missing from its inputs exited with 1:
  ``PORT BUDGETS FAIL: missing input .../pkr/final.v``.
- The reader of the path reports, on copies of ``paths_func_slow.txt`` with one line cut short
  and with a line added, stopped with ``can't read the path report for u_cor0/edge_e_valid``
  and ``can't read 'garbage line'``.
- Sign-off on a copy of ``signoff/cor.toml`` whose ``nbr_w_*`` entry asks for 63% failed its
  sdc check: ``fail input_delay/func: nbr_w_data[0], nbr_w_data[10], nbr_w_data[11] and 19
  more: [0, 0.4431] ns against the mean clock arrival at SS (min at most 0, max at least
  0.44667)``. So the named entries bind ahead of ``*``.

What was not run
----------------

- COR's whole sign-off, and every group but slack and sdc, with the new constraints.
- The typical corner in the measurement.
- Sign-off's own extraction in the measurement, which reads the flow's SPEF files.
- Flat timing and the top's sign-off after the change, which read COR's views, and those did
  not change.
- Rev B, whose top moves the partitions. Its flat timing has to show the same budgets met.
