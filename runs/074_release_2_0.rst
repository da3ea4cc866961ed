Release 2.0 sign-off run
========================

Commit c7c1d36 (tag ``release-2.0``) was cloned into an empty folder beside a read-only copy of
the limits and started ``make -k signoff`` without ``-j`` at 03:15 UTC on 27 December, with the
command's version 1.6d. The record of the main figures (``runs/signoff.csv``) had been taken
with ``--record`` on the settled layouts and committed first, as review finding DR13 requires
(*Release 2.0 layouts with gated macro clocks*). The run had not ended when this record was
written at 05:20 UTC: it had signed off every level of rev A and rev B's PKR, and was laying out
rev B's top. The session ends before the run can, which stops it, so the rev B top, the ECO,
the checks that span rev B and the power windows of this run are not in this record.

What the run gave
-----------------

::

   SIGNOFF PASS cor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   TARGETS PASS cor: 7 of 7 rows without a miss
   SIGNOFF PASS pkr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   TARGETS PASS pkr: 7 of 7 rows without a miss
   SIGNOFF OPEN raja_das (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   TARGETS PASS raja_das: 18 of 18 rows without a miss
   reset check: 9 passed, 0 failed
   FLAT TIMING PASS
   PASS pin access: every pin reached with no violation
   PASS view corners cor: 698 tables of 349 clock arcs, each fastest in the fast view and slowest in the slow one
   MACRO CLOCKS PASS cor: 28 of 28 rows without a miss
   PASS view corners pkr: 578 tables of 289 clock arcs, each fastest in the fast view and slowest in the slow one
   MACRO CLOCKS PASS pkr: 22 of 22 rows without a miss
   NETLIST RUNS PASS raja_das: 6 of 6 runs passed on the final netlists
   SIGNOFF PASS pkr_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   TARGETS PASS pkr_b: 8 of 8 rows without a miss

The record check passed at every level that ran (every figure within its band of
``runs/signoff.csv``). The 18 hand-off constraint checks of rev A passed. The top's ir check
reads 0.73% on VDD and 1.38% on VSS, the VSS figure at u_cor0's centre, where the check attaches
COR's whole 36.95 mW, and stays a 'tool:' row. The strap drop, which stands in for the top's
share, fell from 0.71% to 0.32% on both rails with the partitions' lower current. The top's
coverage is 99.9% of lines and 99.7% of branches, its mutants 30 of 30 caught (17 of 20 control
mutants, 3 proved equivalent and replaced), and DRC and LVS passed. Rev B's PKR passed its
frozen check against rev A's layout after scan insertion (0 changes of ports and logic).

Every figure of the levels that ran equals the one taken on the same commit's layouts in the
developers' build (COR 36.95 mW, +13.8 / +9.8 ps; PKR 21.70 mW, +42.9 / +9.5 ps; rev A's top
182.36 mW, +10.7 / +3.6 ps; rev B's PKR 21.96 mW, +29.6 / +9.6 ps), since the flow repeats
exactly.

Not run in this release run
---------------------------

- Rev B's top: at 05:45 UTC the run's sign-off of it had passed 27 checks (slack, clocks,
  electrical, frozen, equivalence, rtl, gatesim, coverage, mutants, LVS and power among them),
  with ir open on its 'tool:' row and DRC still running; its verdict, target check and flat
  timing are not in this record.
- Rev B's top and the ECO: their sign-off, target checks, flat timing, the stepping bench, the
  hand-off checks, the uplink pin access, the COR identity and the pin comparison. On the same
  commit's layouts in the developers' build, rev B's top passed sign-off's slack, clocks and
  electrical checks (+12.4 ps setup, +2.2 ps hold, port skew within 35.45 ps at every corner),
  and the ECO's frozen check and goals passed (cells added 1, moved 0, nets rerouted 3) on the
  database before the last change of rev B's port pads. Neither has had a whole sign-off run on
  its final database.
- The power windows: taken with ``make power-windows`` on the same commit's layouts in the
  developers' build, all twelve power checks passed and every level's idle macro activity power
  is 0.00 mW (*Raja-DAS plan*, Power).
- ``make handoff``, which the run script starts after ``make -k signoff``.

Before and after
----------------

The tables below are written by ``make release-table`` (``scripts/release_table.py``) from
release 1.2's sign-off run and power windows (before) and the developers' build of this commit
(after), for the levels whose release run ended. The macro clock pin power before is release
1.2's figure from *Raja-DAS plan*, Power, since that run's instance tables were not kept. The
worst setup at SS grew at every level (COR by 10.9 ps, PKR by 15.4 ps, rev A's top by 6.1 ps).
Margins shrank in these places: hold at FF of rev A's top by 2.3 ps (to +3.6 ps), PKR's hold by
0.9 to 1.8 ps at every corner, COR's hold at TT by 1.3 ps, shift-mode setup (with several
nanoseconds in hand) by up to 22.1 ps at the top and 5.3 ps in PKR, and COR's worst macro clock
slew at SS, from 36.9 to 43.1 ps.

.. list-table:: ``cor``, before and after
   :header-rows: 1
   :widths: 34 26 26 14

   * - Figure
     - Before, ``signoff_cor``
     - After, ``signoff_cor``
     - Change
   * - Power (mW)
     - 79.58
     - 36.95
     - -42.63
   * - Clock power (mW)
     - 3.31
     - 3.17
     - -0.15
   * - Macro power (mW)
     - 68.78
     - 26.34
     - -42.44
   * - Sequential power (mW)
     - 5.50
     - 5.46
     - -0.04
   * - Combinational power (mW)
     - 1.98
     - 1.99
     - +0.00
   * - Leakage power (mW)
     - 1.40
     - 1.39
     - -0.01
   * - Macro clock pins (mW)
     - 45.50 (plan)
     - 3.03
     - -42.47
   * - Reading power (mW)
     - 100.07
     - 68.00
     - -32.07
   * - Reading energy (nJ)
     - 313.0
     - 212.7
     - -100.3
   * - Idle power (mW)
     - 73.99
     - 28.23
     - -45.76
   * - Idle macro activity (mW)
     - 45.53
     - 0.00
     - -45.53
   * - Average at 20,000 readings/s (mW)
     - 75.62
     - 30.71
     - -44.90
   * - Setup slack, func, SS (ps)
     - +2.9
     - +13.8
     - +10.9
   * - Hold slack, func, SS (ps)
     - +22.8
     - +25.5
     - +2.7
   * - Setup slack, func, TT (ps)
     - +81.8
     - +88.6
     - +6.9
   * - Hold slack, func, TT (ps)
     - +16.2
     - +14.9
     - -1.3
   * - Setup slack, func, FF (ps)
     - +115.5
     - +119.6
     - +4.2
   * - Hold slack, func, FF (ps)
     - +9.9
     - +9.8
     - -0.0
   * - Setup slack, shift, SS (ps)
     - +3683.5
     - +3693.1
     - +9.7
   * - Hold slack, shift, SS (ps)
     - +22.8
     - +25.5
     - +2.7
   * - Setup slack, shift, TT (ps)
     - +3738.2
     - +3747.0
     - +8.7
   * - Hold slack, shift, TT (ps)
     - +16.2
     - +14.9
     - -1.3
   * - Setup slack, shift, FF (ps)
     - +3767.7
     - +3776.5
     - +8.7
   * - Hold slack, shift, FF (ps)
     - +9.9
     - +9.8
     - -0.0
   * - Macro clock arrival, SS (ps)
     - 224.2 to 239.9
     - 230.5 to 244.0
     - +6.2 / +4.1
   * - Macro clock arrival, FF (ps)
     - 137.2 to 156.4
     - 149.9 to 155.9
     - +12.6 / -0.4
   * - Macro clock slew, worst, SS (ps)
     - 36.9
     - 43.1
     - +6.2
   * - Macro clock slew, worst, FF (ps)
     - 19.8
     - 27.6
     - +7.8
   * - Cells of the level's own synthesis
     - 43,930
     - 44,062
     - +132
   * - Cell area (um2)
     - 8,673.7
     - 8,730.4
     - +56.6
   * - Placed cells
     - 52,957
     - 53,689
     - +732
   * - SLVT share (%)
     - 6.7
     - 8.0
     - +1.3
   * - IR drop, VDD (%)
     - 0.71 at clkbuf_leaf_68_clk (135.756, 145.53)
     - 0.70 at clkbuf_leaf_20_clk (128.412, 60.75)
     - -0.01
   * - IR drop, VSS (%)
     - 0.75 at u_window.buffer[0].u_ram.u_ram (93.55, 35.76)
     - 1.19 at clkbuf_1_0__f_clk (100.44, 31.32)
     - +0.44
   * - Verdict
     - PASS
     - PASS
     -

.. list-table:: ``pkr``, before and after
   :header-rows: 1
   :widths: 34 26 26 14

   * - Figure
     - Before, ``signoff_pkr``
     - After, ``signoff_pkr``
     - Change
   * - Power (mW)
     - 49.01
     - 21.70
     - -27.31
   * - Clock power (mW)
     - 2.00
     - 1.99
     - -0.01
   * - Macro power (mW)
     - 43.42
     - 16.13
     - -27.29
   * - Sequential power (mW)
     - 2.19
     - 2.17
     - -0.01
   * - Combinational power (mW)
     - 1.41
     - 1.41
     - +0.00
   * - Leakage power (mW)
     - 1.08
     - 1.08
     - -0.00
   * - Macro clock pins (mW)
     - 30.30 (plan)
     - 3.04
     - -27.26
   * - Reading power (mW)
     - 58.79
     - 42.64
     - -16.14
   * - Reading energy (nJ)
     - 183.8
     - 133.4
     - -50.5
   * - Idle power (mW)
     - 46.41
     - 16.00
     - -30.41
   * - Idle macro activity (mW)
     - 30.35
     - -0.00
     - -30.35
   * - Average at 20,000 readings/s (mW)
     - 47.18
     - 17.66
     - -29.52
   * - Setup slack, func, SS (ps)
     - +27.5
     - +42.9
     - +15.4
   * - Hold slack, func, SS (ps)
     - +24.4
     - +22.7
     - -1.8
   * - Setup slack, func, TT (ps)
     - +106.2
     - +112.2
     - +5.9
   * - Hold slack, func, TT (ps)
     - +17.3
     - +16.4
     - -0.9
   * - Setup slack, func, FF (ps)
     - +149.7
     - +149.4
     - -0.3
   * - Hold slack, func, FF (ps)
     - +10.5
     - +9.5
     - -1.0
   * - Setup slack, shift, SS (ps)
     - +5154.3
     - +5153.6
     - -0.7
   * - Hold slack, shift, SS (ps)
     - +24.4
     - +22.7
     - -1.8
   * - Setup slack, shift, TT (ps)
     - +5250.4
     - +5246.7
     - -3.6
   * - Hold slack, shift, TT (ps)
     - +17.3
     - +16.4
     - -0.9
   * - Setup slack, shift, FF (ps)
     - +5301.6
     - +5296.2
     - -5.3
   * - Hold slack, shift, FF (ps)
     - +10.5
     - +9.5
     - -1.0
   * - Macro clock arrival, SS (ps)
     - 176.9 to 198.3
     - 212.9 to 232.4
     - +35.9 / +34.1
   * - Macro clock arrival, FF (ps)
     - 112.6 to 128.1
     - 130.2 to 144.9
     - +17.5 / +16.8
   * - Macro clock slew, worst, SS (ps)
     - 37.2
     - 31.3
     - -5.9
   * - Macro clock slew, worst, FF (ps)
     - 19.8
     - 17.6
     - -2.2
   * - Cells of the level's own synthesis
     - 22,336
     - 22,506
     - +170
   * - Cell area (um2)
     - 5,038.7
     - 5,098.3
     - +59.7
   * - Placed cells
     - 29,521
     - 30,180
     - +659
   * - SLVT share (%)
     - 4.9
     - 4.9
     - +0.0
   * - IR drop, VDD (%)
     - 0.55 at u_store.g_bank[3].u_ram.u_ram (106.634, 94.608)
     - 0.73 at clkbuf_leaf_19_clk (117.45, 82.89)
     - +0.18
   * - IR drop, VSS (%)
     - 1.02 at clkbuf_leaf_1_clk (57.186, 62.64)
     - 0.53 at clkbuf_leaf_1_clk (65.664, 59.4)
     - -0.49
   * - Verdict
     - PASS
     - PASS
     -

.. list-table:: ``raja_das``, before and after
   :header-rows: 1
   :widths: 34 26 26 14

   * - Figure
     - Before, ``signoff_raja_das``
     - After, ``record_raja_das``
     - Change
   * - Power (mW)
     - 379.97
     - 182.36
     - -197.61
   * - Clock power (mW)
     - 5.32
     - 5.45
     - +0.13
   * - Macro power (mW)
     - 367.33
     - 169.51
     - -197.82
   * - Sequential power (mW)
     - 5.49
     - 5.48
     - -0.01
   * - Combinational power (mW)
     - 1.83
     - 1.92
     - +0.10
   * - Leakage power (mW)
     - 0.09
     - 0.11
     - +0.03
   * - Macro clock pins (mW)
     - 212.30 (4 x cor + 1 x pkr, plan)
     - 15.16 (4 x cor + 1 x pkr)
     - -197.14
   * - Reading power (mW)
     - 482.13
     - 338.21
     - -143.92
   * - Reading energy (nJ)
     - 1,507.8
     - 1,057.7
     - -450.1
   * - Idle power (mW)
     - 351.97
     - 138.68
     - -213.29
   * - Idle macro activity (mW)
     - 212.47
     - -0.00
     - -212.47
   * - Average at 20,000 readings/s (mW)
     - 360.11
     - 151.16
     - -208.95
   * - Setup slack, func, SS (ps)
     - +4.5
     - +10.7
     - +6.1
   * - Hold slack, func, SS (ps)
     - +8.3
     - +9.6
     - +1.3
   * - Setup slack, func, TT (ps)
     - +120.8
     - +125.8
     - +5.1
   * - Hold slack, func, TT (ps)
     - +8.9
     - +8.6
     - -0.3
   * - Setup slack, func, FF (ps)
     - +180.5
     - +179.4
     - -1.1
   * - Hold slack, func, FF (ps)
     - +5.9
     - +3.6
     - -2.3
   * - Setup slack, shift, SS (ps)
     - +184.7
     - +162.6
     - -22.1
   * - Hold slack, shift, SS (ps)
     - +8.3
     - +9.6
     - +1.3
   * - Setup slack, shift, TT (ps)
     - +314.7
     - +298.0
     - -16.7
   * - Hold slack, shift, TT (ps)
     - +8.9
     - +8.6
     - -0.3
   * - Setup slack, shift, FF (ps)
     - +385.4
     - +372.0
     - -13.3
   * - Hold slack, shift, FF (ps)
     - +5.9
     - +3.6
     - -2.3
   * - Cells of the level's own synthesis
     - 28,850
     - 28,850
     - +0
   * - Cell area (um2)
     - 7,177.5
     - 7,377.9
     - +200.5
   * - Placed cells
     - 44,724
     - 45,563
     - +839
   * - SLVT share (%)
     - 2.5
     - 2.5
     - +0.0
   * - IR drop, VDD (%)
     - 1.57 at u_cor0 (203.868, 257.257), fail, pending
     - 0.73 at u_cor0 (203.868, 257.257)
     - -0.84
   * - IR drop, VSS (%)
     - 2.97 at u_cor0 (203.868, 256.617), fail, pending
     - 1.38 at u_cor0 (203.868, 256.617), fail, pending
     - -1.59
   * - Verdict
     - OPEN
     - PARTIAL
     -

Before is ``/var/cache/raja-das/rel12_build`` and after ``/var/cache/raja-das/build``. Power is sign-off's on the workload run at TT. The macro clock pins' power is the internal power of the fakeram and fakeregfile instances in the run's instance table, and at a top that of its partitions' runs, which its macro power counts. The windows are each build's power windows, and the average at 20,000 readings/s is one reading and the idle power for the rest of 50 us. The macro clock arrivals are the late rising edge over every macro clock pin, from each build's macro clock reports. IR is the ir check's worst drop on each rail. Every figure that rests on the macros' typical-only views is an estimate.

Notes:

- Before: ``cor``: the macro clock pins' power before is the plan's figure, since signoff_cor/power/instances.tsv is gone
- Before: ``cor``: the SLVT share before is counted in cor/synth.v, the netlist that signoff_cor read (43930 cells), since cor/slvt_share.txt is not there
- Before: ``pkr``: the macro clock pins' power before is the plan's figure, since signoff_pkr/power/instances.tsv is gone
- Before: ``pkr``: the SLVT share before is counted in pkr/synth.v, the netlist that signoff_pkr read (22336 cells), since pkr/slvt_share.txt is not there
- Before: ``raja_das``: the SLVT share before is counted in raja_das/synth.v, the netlist that signoff_raja_das read (28850 cells), since raja_das/slvt_share.txt is not there
- After: ``raja_das``: the SLVT share after is counted in raja_das/synth.v, the netlist that record_raja_das read (28850 cells), since raja_das/slvt_share.txt is not there
