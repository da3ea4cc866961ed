Flat timing across the hierarchy
================================

Sign-off times the top with COR and PKR as their Liberty views, so paths inside a partition
and the partitions' own clock trees stay hidden behind the views' arcs. Our own check,
``scripts/flat_timing.tcl`` with the wrapper ``scripts/flat_timing.py``, links the top's final
netlist with every partition instance (``u_cor0`` to ``u_cor3``, ``u_pkr``) as that partition's
final netlist, and reads each level's extracted parasitics at its instance path
(``read_spef -path u_cor0`` and so on, and the top's own file). It times both modes from the
top's sign-off constraints at the slow (SS) and fast (FF) corners, one corner a session, with
the macros' typical views carrying the 10% derate that the partitions' own constraints give
them. Beside each flat session a second one times the top with the partitions' timing views,
as sign-off reads it, on the same top parasitics.

The check fails on a missing input, a netlist that does not link, a loaded net without
parasitics, any gap that ``check_setup`` reports (unconstrained endpoints among them), a report
line that it cannot read, a session that runs past its time limit, and negative slack in any
flat session. Each session took 18 to 20 s flat and 3 to 4 s in the block view, at 4 threads.

Inputs
------

We ran on a top build from this session (synthesis at 15:50 UTC, final stage at 16:10 UTC) and
on the COR and PKR final stages of 13:25 UTC with their views of the same time. The files were
copied into ``build/flat_timing/inputs`` before the run, since the top was being rebuilt, and
``build/flat_timing/inputs/MANIFEST`` lists each with its build time and checksum.

.. list-table::
   :header-rows: 1

   * - Level
     - Files
     - Built (UTC)
   * - ``raja_das``
     - ``final.v``, ``final_slow.spef``, ``final_fast.spef``
     - 16:10:54 to 16:10:55
   * - ``cor``
     - ``final.v``, ``final_slow.spef``, ``final_fast.spef``, ``cor_slow.lib``, ``cor_fast.lib``
     - 13:25:02 to 13:25:17
   * - ``pkr``
     - ``final.v``, ``final_slow.spef``, ``final_fast.spef``, ``pkr_slow.lib``, ``pkr_fast.lib``
     - 13:25:47 to 13:25:58

A partial sign-off run (slack and electrical, ``build/signoff_top_1``) read the same top layout:
its DEF differs from ``build/raja_das/final.def`` only in the order of group members. Its
figures stand in the last column below.

Whole design
------------

.. list-table:: Worst slack in ps; TNS and failing endpoints of the flat run
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Flat
     - Flat TNS
     - Flat endpoints
     - Block view
     - Sign-off
   * - func
     - SS
     - setup
     - +1.92
     - 0
     - 0
     - +8.62
     - +3.4
   * - func
     - SS
     - hold
     - +6.06
     - 0
     - 0
     - +6.06
     - +10.7
   * - func
     - FF
     - setup
     - +170.72
     - 0
     - 0
     - +170.26
     - +172.5
   * - func
     - FF
     - hold
     - **-2.54**
     - -10.16
     - 4
     - +4.77
     - +3.3
   * - shift
     - SS
     - setup
     - +180.86
     - 0
     - 0
     - +187.65
     - +175.2
   * - shift
     - SS
     - hold
     - +6.06
     - 0
     - 0
     - +6.06
     - +10.7
   * - shift
     - FF
     - setup
     - +384.77
     - 0
     - 0
     - +384.31
     - +372.5
   * - shift
     - FF
     - hold
     - +4.77
     - 0
     - 0
     - +4.77
     - +3.3

No loaded net lacked parasitics and ``check_setup`` was clean in all eight sessions. The
drivers left without parasitics (1,976 flat, 1,486 in the block view) are all unloaded: 1,964
unused carry outputs of full adders, eight unused read bits of the line buffers and four sum
outputs.

The worst flat setup path at SS is a port path, ``lnk0_tdata[6]`` to
``g_link[0].u_ingress.held_beat[1][6]``, at +1.9 ps against +8.7 ps in the block view. The
difference is the reference of the port budgets. The constraints count them from the mean clock
arrival at the registers, and flat timing takes that mean over the partitions' registers too:
439.6 ps at SS against 433.6 ps over the top's own registers (275.6 and 276.6 ps at FF). Every
port path moves by about that much, so the uplink's ``upl_tready`` into PKR reads +5.8 ps flat
and +12.6 ps in the block view. The block view counts from the top's registers alone, since the
views hold none.

The worst SS and FF hold paths of the top (``g_link[0].u_ingress.held_beat`` and
``g_link[6].u_ingress.entries`` into scan inputs) read the same flat and in the block view. On
the same paths sign-off reads +10.7 ps at SS where our timer reads +6.1 ps, and +3.3 ps at FF
where ours reads +5.1 ps.

Hold inside COR at FF
---------------------

The four failing endpoints are one path in each COR instance::

   hold     -2.5  u_cor1 to u_cor1  u_cor1/correction_lane[1].u_linearity.stage1_linear[119]$_DFF_P_/QN -> u_cor1/correction_lane[1].u_linearity.stage2_linear[39]$_DFF_P_/D

It runs through two full adders, ``CI`` to ``SN`` each. The first adder's three inputs come from
``stage1_linear[39]``, ``[79]`` and ``[119]`` on one clock leaf. The router's timer takes
inputs of a gate that switch together as one edge, and for this arc its delay calculation
shows the early edge 16 to 21 ps ahead of the table delay of a single input (15.2 ps for
``CI`` rising). OpenSTA, which sign-off runs, times each input alone.

The flat view adds nothing here. COR timed alone in the same timer, from its own constraints,
reads the same -2.54 ps at FF. With the timer set to take a gate's inputs one by one, COR alone
reads +10.27 ps, OpenSTA reads +10.28 ps on the same netlist and parasitics, and COR's sign-off
gave +9.9 ps (run 010). A flat run with that one setting added, from a copy of the script in
``build/flat_timing/dev/joint0``, passed in every mode and corner (FF hold +4.77 ps, SS setup
+1.92 ps).

We took sign-off's model for the check, since the check stands beside sign-off and its figures
must be comparable: the make target now gives the timer the setting through the tool include.
A second run with it, on the top's build of 16:57 UTC (the ECO with a 20 ps setup margin) and
the same partitions, passed in every mode and corner (``build/ft_test``)::

   flat func slow: setup 11.07 ps, hold 6.04 ps, 16 s
   flat func fast: setup 173.82 ps, hold 4.77 ps, 15 s
   flat shift slow: setup 180.62 ps, hold 6.04 ps, 15 s
   flat shift fast: setup 384.77 ps, hold 4.77 ps, 13 s
   FLAT TIMING PASS

A third run, through ``make flat-timing`` on the top's final build of 18:06 UTC (the layout of
run 052, on PKR's views with its straps run to the die edges, COR rebuilt unchanged), passed
too::

   func   slow   setup      9.79       0.00      0     18.65       0.00      0
   func   fast   hold       7.86       0.00      0      7.86       0.00      0
   shift  slow   setup    172.32       0.00      0    181.18       0.00      0
   shift  fast   hold       7.86       0.00      0      7.86       0.00      0
   FLAT TIMING PASS

The router's own model is still the one that the flow repairs with, so the flow sees these
adders 12 ps tighter in hold than sign-off does, which costs hold buffers and no failure.

Partition boundaries
--------------------

The check reports the worst path through each group of a partition instance's pins (grouped by
the name before the first underscore), flat and in the block view. Every crossing meets timing
with margin. The figures below are the worst over the instances of each kind, for the
functional mode; shift mode reads the same for hold.

.. list-table:: Slack in ps, flat and in the block view
   :header-rows: 1

   * - Crossing
     - Setup SS flat
     - Setup SS block
     - Hold FF flat
     - Hold FF block
     - Worst setup path at SS (flat)
   * - top to COR (``in_*``)
     - +148.9
     - +149.0
     - +33.1
     - +33.1
     - ``cor_in[1][13]`` to ``u_cor1/u_calibration.slot_data[6]``
   * - COR1 to COR3 to the top's packer pipes (``out_*``)
     - +60.2
     - +59.4
     - +80.9
     - +81.2
     - ``u_cor1/out_col[14]`` to ``g_packer_pipe[1].u_pipe.stage_data[1][63]``
   * - packer pipes to PKR (``cor1_*`` to ``cor3_*``)
     - +128.1
     - +128.2
     - +73.6
     - +73.5
     - ``g_packer_pipe[3].u_pipe.stage_data[1][46]`` to ``u_pkr/g_queue[3].u_queue.in_data[45]``
   * - COR0 straight to PKR (``cor0_*``)
     - +289.7
     - +289.4
     - +43.4
     - +43.3
     - ``u_cor0/correction_lane[0].u_linearity.result[1]`` to ``u_pkr/g_queue[0].u_queue.in_data[1]``
   * - edge exchange out of COR (``edge_*``)
     - +56.9
     - +56.5
     - +66.5
     - +66.5
     - ``u_cor0/u_window.edge_e_data[1]`` to ``g_edge[0].u_east_going.stage_data[1][1]``
   * - edge exchange into COR (``nbr_*``)
     - +121.6
     - +118.2
     - +44.7
     - +44.6
     - ``g_edge[0].u_east_going.stage_data[2][17]`` to ``u_cor1/u_window.west_data[17]``
   * - register bus into COR (``reg_*``)
     - +116.8
     - +116.9
     - +40.2
     - +40.2
     - ``g_register_bus[1].u_request_pipe.stage_data[1][5]`` to ``u_cor1/u_registers.request_wdata[5]``
   * - register bus out of COR (``reg_*``)
     - +108.7
     - +107.2
     - +57.3
     - +57.1
     - ``u_cor2/u_registers.reg_rdata[2]`` to ``g_register_bus[2].u_answer_pipe.stage_data[1][2]``
   * - header records into PKR (``hdr_*``)
     - +156.7
     - +156.8
     - +127.2
     - +127.1
     - ``u_header_tracker.hdr_row[3]`` to ``u_pkr/u_headers.record_row[4]``
   * - reset branches into the partitions (``rst_*``)
     - +174.4
     - +174.5
     - +60.7
     - +60.9
     - ``u_reset_tree_core.branch_n[4][1]`` to ``u_pkr/reset_n``
   * - uplink ports of PKR (``upl_*``)
     - +5.8
     - +12.6
     - +15.3
     - +16.7
     - ``upl_tready`` to ``u_pkr/u_uplink.u_buffer.u_master.skid_count[1]``

Flat and block-view figures agree within 2 ps on most crossings. The edge samples into COR
(``nbr_*``) differ by up to 4.5 ps, the register bus by up to 6 ps in shift mode, and the
uplink ports by 7 ps, most of which is the shift of the mean arrival above. The chain from
COR1 to COR3 through one top register into PKR has its tighter half on the COR side.

Inside the partitions the flat figures equal those of each partition timed alone in the same
timer to 0.1 ps: COR setup +11.8 and hold +23.2 ps at SS and -2.5 ps at FF (above), PKR setup
+18.3, hold +24.8 ps at SS and +10.8 ps at FF. We did not see hold inside a block read worse
flat than alone here.

Failure on bad inputs
---------------------

We ran the same command on copies of the inputs in ``build/flat_timing/bad``, each with one
fault, and each run exited with 1:

.. list-table::
   :header-rows: 1

   * - Fault
     - Message
   * - COR's slow SPEF cut to half its length
     - the timer stops on a syntax error at the file's end (line 1,311,512), and the check reports
       its exit with the first error line
   * - PKR's netlist missing
     - ``FLAT TIMING FAIL: missing input build/flat_timing/bad/missing_netlist/pkr/final.v``
   * - PKR's netlist empty
     - ``raja_das does not link: a module or cell of its netlists is missing``
   * - PKR's slow SPEF without its last 200 nets
     - ``200 loaded nets without parasitics (u_pkr/hold8580/Y, ...)``, and the same 200 nets as a
       gap of ``check_setup``
   * - time limit of 5 s
     - ``flat_func_slow: no result after 5 s``

The unconstrained-endpoint branch was seen only on a ``check_setup`` report from a PKR session
with a partial constraint set, not in a whole run.

What was not run
----------------

- The typical corner, which sign-off times and this check does not.
- Sign-off's own extraction. Both views here read the flow's SPEF files, and sign-off extracts
  afresh, which may account for part of the gap to its column.
- Any new run of COR or PKR, and the rev B levels.
- Clock slew, skew and the electrical limits, which the check does not report.
