Power windows on release 1.2's layouts
======================================

Release 2.0 clocks each macro only in the cycles in which it samples its enable high, and its
power is judged in two windows besides the workload run: one reading, and a stretch between
readings. The workload run holds neither, since its readings run back to back and register
checks follow the last one. This record adds the bench and the script that take both windows at
every level, and the figures of release 1.2, which clocks every macro pin in every cycle.

The windows
-----------

The power window bench (``tb/power_window_tb.sv``) holds ``raja_das`` as ``dut``, connected as in
the top's bench, so that sign-off's partition instances are the same. From power-up it runs the
``workload`` case's 295 setup transfers, gives one strobe with the case's first angle, and plays
every link's 64 packets of the first reading at a beat a cycle. It compares the 4,224 uplink
beats of that reading with the case, then holds every link idle, the strobe low, the register
port still and ``upl_tready`` high, and checks in every cycle of the idle window that no link
beat, strobe, register request or uplink beat comes. Inputs are held steady there, so the idle
figure counts no input noise. After the window it reads READINGS (1) and prints the window
marks, which the configurations name as ``from_ns`` and ``to_ns``:

.. list-table::
   :header-rows: 1

   * - Window
     - From
     - To
     - Length
   * - reading
     - the edge that samples the strobe (``reading_from_ns``, 26,629.685 ns)
     - the edge that takes the reading's last uplink beat (``reading_to_ns``, 29,757.084 ns)
     - 4,411 cycles, 3,127.4 ns
   * - idle
     - 1,000 cycles after the last uplink beat (``idle_from_ns``, 30,466.793 ns)
     - 7,000 cycles later (``idle_to_ns``, 35,429.793 ns)
     - 7,000 cycles, 4,963.0 ns

We chose the margin from an RTL run of the bench with every signal of the chip dumped. The last
register of the chip changed 3 cycles after the last uplink beat (the sequencer's ``busy``, after
the uplink's ``accept_last`` and ``output_slot``), and from then on only the header tracker's
``evaluate`` flag, which alternates in every cycle, toggled until the READINGS read after the
window. 1,000 cycles is therefore more than 300 times the drain. The marks were the same in the
RTL runs under both simulators and in every level's netlist run below.

The bench's window run passes on the RTL in the simulator (``make power-window-bench``, 1.7 s),
on the ECO's patched RTL, and in sign-off's bench check (Verilator) through the window designs
of COR, PKR, the top and the ECO. Its ``idle_read`` run, which reads STATUS in the middle of the
idle window, must fail, and does in both simulators::

   ERROR 32949002 cycle 46472: register request in the idle window (cfg_req 1, cfg_ack 0, address 8003)
   BENCH FAIL

   FAIL  bench        4 of 5 items passed, 40 s
           fail run/test=idle_read: BENCH FAIL, after: ERROR 32949002 cycle 46472: register request in the idle window (cfg_req 1, cfg_ack 0, address 8003)

A first trial of COR's reading window raised the register requests by non-blocking assignments
in a task, which Verilator runs as blocking ones (``INITIALDLY``), so that they raced the chip's
``cfg_clk`` edge. The bench now drives and samples the register port on falling edges, and every
figure below comes from that bench.

The runs
--------

``scripts/power_windows.py`` (``make power-windows``) writes each window's configuration into
``build/power_windows``: the level's own configuration with the window design
(``designs/*_window.json``) and the window's ``[power]`` keys, and at a top ``[power.macro_mw]``
with COR and PKR (rev B's PKR for rev B and the ECO) at their power in the same window. Each
configuration passes ``signoff validate``, and each runs ``signoff run CFG -j 4 --only power``
with its own ``--out``, partitions first. It then reads each run's report, the bench's marks in
its activity log and ``power/instances.tsv``, and fails on a failed run, a missing figure or
file, an unparsed line, a window that differs between levels, a span that differs from the
marks, a top whose macro power is not its partitions' same-window figures, or an idle macro
activity power over 0.5 mW. Macro activity power is the macro power less the configured share
(the limits' ``[power.macro_mw]`` times each macro's count, 22.0 mW in COR and 12.0 mW in PKR)
and the macros' leakage, and at a top the sum of its partitions' macro activity.

We ran it at commit 0ea221d on the clean build of release 1.2 (*Release 1.2 sign-off run*), two
sign-off runs at a time, with the idle bar off, from 00:15 to 00:42 UTC on 27 December (27
minutes, exit 0)::

   make power-windows POWER_WINDOW_RUNS=2 POWER_WINDOW_FLAGS=--no-idle-bar

.. list-table:: Time of each sign-off run (4 threads)
   :header-rows: 1

   * - Level
     - Reading (s)
     - Idle (s)
   * - ``cor``
     - 395
     - 392
   * - ``pkr``
     - 228
     - 231
   * - ``pkr_b``
     - 219
     - 217
   * - ``raja_das``
     - 241
     - 235
   * - ``raja_das_b``
     - 258
     - 266
   * - ``raja_das_b_eco``
     - 263
     - 253

Every power check passed with all pins annotated and the clock at 0.709 ns. Lines of the top's
idle run::

   PASS  power        4 of 4 items passed, 233 s
           note: activity is counted from 30466.8 to 35429.8 ns of the run's 35508.3
           note: the power of cor, pkr is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=351.97

Figures
-------

The tables below were written by ``make power-windows`` from these runs (the last line's wording
by the script of commit 394d47d, ``--no-run`` on the same runs). All figures are sign-off's at
TT and rest on the macros' typical-only views, so they are estimates.

.. list-table:: Power windows (sign-off's power check, one run a row)
   :header-rows: 1

   * - Level
     - Window
     - Run
     - Length (ns)
     - Power (mW)
     - Energy (nJ)
     - Sign-off's energy (nJ)
     - Clock
     - Macro
     - Sequential
     - Combinational
     - Leakage
     - Macro activity
   * - ``cor``
     - reading
     - ``cor_reading``
     - 3,127.4
     - 100.07
     - 313.0
     - 313.0
     - 6.40
     - 68.92
     - 15.90
     - 8.86
     - 1.40
     - 45.63
   * - ``cor``
     - idle
     - ``cor_idle``
     - 4,963.0
     - 73.99
     - 367.2
     - 367.2
     - 2.46
     - 68.82
     - 2.61
     - 0.10
     - 1.42
     - 45.53
   * - ``pkr``
     - reading
     - ``pkr_reading``
     - 3,127.4
     - 58.79
     - 183.8
     - 183.8
     - 2.83
     - 43.73
     - 5.71
     - 6.52
     - 1.07
     - 30.70
   * - ``pkr``
     - idle
     - ``pkr_idle``
     - 4,963.0
     - 46.41
     - 230.3
     - 230.3
     - 1.77
     - 43.38
     - 1.21
     - 0.04
     - 1.08
     - 30.35
   * - ``pkr_b``
     - reading
     - ``pkr_b_reading``
     - 3,127.4
     - 58.96
     - 184.4
     - 184.4
     - 2.82
     - 43.78
     - 5.69
     - 6.68
     - 1.08
     - 30.74
   * - ``pkr_b``
     - idle
     - ``pkr_b_idle``
     - 4,963.0
     - 46.35
     - 230.0
     - 230.0
     - 1.73
     - 43.38
     - 1.19
     - 0.04
     - 1.09
     - 30.35
   * - ``raja_das``
     - reading
     - ``raja_das_reading``
     - 3,127.4
     - 482.13
     - 1,507.8
     - 1,507.8
     - 6.26
     - 459.06
     - 9.04
     - 7.78
     - 0.08
     - 213.22
   * - ``raja_das``
     - idle
     - ``raja_das_idle``
     - 4,963.0
     - 351.97
     - 1,746.8
     - 1,746.8
     - 5.06
     - 342.35
     - 4.49
     - 0.07
     - 0.10
     - 212.47
   * - ``raja_das_b``
     - reading
     - ``raja_das_b_reading``
     - 3,127.4
     - 482.04
     - 1,507.5
     - 1,507.5
     - 6.45
     - 459.23
     - 8.60
     - 7.76
     - 0.08
     - 213.27
   * - ``raja_das_b``
     - idle
     - ``raja_das_b_idle``
     - 4,963.0
     - 351.99
     - 1,746.9
     - 1,746.9
     - 5.21
     - 342.29
     - 4.41
     - 0.07
     - 0.09
     - 212.47
   * - ``raja_das_b_eco``
     - reading
     - ``raja_das_b_eco_reading``
     - 3,127.4
     - 482.04
     - 1,507.5
     - 1,507.5
     - 6.45
     - 459.23
     - 8.60
     - 7.76
     - 0.08
     - 213.27
   * - ``raja_das_b_eco``
     - idle
     - ``raja_das_b_eco_idle``
     - 4,963.0
     - 351.99
     - 1,746.9
     - 1,746.9
     - 5.21
     - 342.29
     - 4.41
     - 0.07
     - 0.09
     - 212.47

.. list-table:: Average at 20,000 readings/s (one reading and the idle power for the rest of 50 us)
   :header-rows: 1

   * - Level
     - Reading energy (nJ)
     - Reading length (ns)
     - Idle power (mW)
     - Energy per 50 us (nJ)
     - Average (mW)
   * - ``cor``
     - 313.0
     - 3,127.4
     - 73.99
     - 3,780.9
     - 75.62
   * - ``pkr``
     - 183.8
     - 3,127.4
     - 46.41
     - 2,359.0
     - 47.18
   * - ``pkr_b``
     - 184.4
     - 3,127.4
     - 46.35
     - 2,356.9
     - 47.14
   * - ``raja_das``
     - 1,507.8
     - 3,127.4
     - 351.97
     - 18,005.6
     - 360.11
   * - ``raja_das_b``
     - 1,507.5
     - 3,127.4
     - 351.99
     - 18,006.0
     - 360.12
   * - ``raja_das_b_eco``
     - 1,507.5
     - 3,127.4
     - 351.99
     - 18,006.0
     - 360.12

The bar of 0.5 mW on idle macro activity power was not applied to these runs.

COR draws 100.1 mW over a reading against 79.6 mW over the whole workload run, and 74.0 mW
between readings. Its idle macro activity power, 45.5 mW, is its twelve macro clock pins, as in the
breakdown of the workload run (*Raja-DAS plan*, Power), so the macros draw the same whether a reading runs
or not. The top's idle figure is 352.0 mW, of which 212.5 mW is its partitions' macro activity
and 100.0 mW their configured share. One reading costs the chip 1,507.8 nJ, and at 20,000
readings/s it averages 360.1 mW on both steppings. Rev B's PKR and top differ from rev A's by at
most 0.2 mW, and the ECO's layout gives rev B's figures.

The idle bar fails on these runs, as expected with every macro clocked in every cycle. With the
bar on, the script stops on them::

   FAIL power windows: idle macro activity power over 0.5 mW: cor (45.53 mW), pkr (30.35 mW), pkr_b (30.35 mW), raja_das (212.47 mW), raja_das_b (212.47 mW), raja_das_b_eco (212.47 mW)

It also failed, on a copy of the run folders' reports, logs and instance tables, when one run
had no report and when one line of an instance table did not parse::

   FAIL power windows: build/power_windows_probe/cor_idle: no report.json
   FAIL power windows: build/power_windows_probe/pkr_reading/power/instances.tsv: unparsed line: FILLER_0_1040	FILLER_ASAP7_75t_R	x.0	0.0	0.0	0.0

Not run and open
----------------

- The figures after the macro clock gates need release 2.0's layouts, on which the same target
  runs with the bar on (``make power-windows``).
- The idle window holds no register traffic and steady inputs. Software that polls STATUS
  between readings, or links that carry noise while idle, would add to the idle figure.
- The 4.96 us idle window stands for the whole 46.9 us between readings at 20,000 readings/s.
  In the RTL nothing changes there but the header tracker's alternating flag, so the figure
  should hold for the rest, but only 4.96 us of it was run.
- A top counts each of its four CORs at COR's own run, as in the workload run. Glitch power is
  not counted, since the activity comes from a run without cell delays.
- The top's bench builds its 709 ps period as ``int'(period_ns * 1000.0 + 0.5)``, which rounds
  twice and gives 710 ps. Sign-off's check accepts it within 1% ("runs clk at 0.71 ns"), so the
  workload figures of release 1.2 are at 0.710 ns. The window bench runs at 0.709 ns, which adds
  about 0.14% to the dynamic power against the workload run. The top's bench is not changed.
