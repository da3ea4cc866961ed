Macro clock pins of release 1.2
===============================

Release 2.0 clocks each calibration bank, line buffer and row bank through a clock gate of its
own. The calibration read launches at the bank's clock pin, so every macro clock pin should
arrive where release 1.2 had it, and a line buffer's ``rclk`` and ``wclk`` must rise together
for its read of the address being written to return the old word. This record adds a check of
every macro clock pin of a partition's final layout and gives release 1.2's figures, against
which release 2.0's layouts will be compared.

The check
---------

``scripts/macro_clocks.tcl`` runs in one timing session per corner (SS, TT and FF), on the final
DEF, that corner's SPEF and ``views.sdc``, with the corner's cell libraries and the macros'
typical views. For every ``clk`` of ``fakeram_256x128`` and ``fakeram_256x64`` and every
``rclk`` and ``wclk`` of ``fakeregfile_128x64`` it writes the net, the cell that drives it, the
first clock gate up the tree (through buffers and inverters) with that gate's cell and the
arrival at its ``CLK`` pin, the early and late arrivals of both edges from the level's clock
port, and the slew. Arrivals carry the constraints' 5% derates. Beside them stand the mean and
the earliest and latest late arrival of the rising-edge flops of ``clk``, macros and clock gates
aside.

``scripts/macro_clocks.py`` reads the three reports and judges:

- the macros are those of the plan (8 ``fakeram_256x128`` and 2 ``fakeregfile_128x64`` in
  COR, 8 ``fakeram_256x64`` in PKR), and every clock pin has a net, arrivals and a slew at
  every corner;
- every macro clock net is fully annotated from the SPEF;
- every macro clock pin has a slew of at most 60 ps at every corner;
- the ``wclk`` arrival of every line buffer is within 5 ps of its ``rclk`` arrival, late and
  early, on both edges.

A missing or truncated report, a line it cannot read, a missing pin or a miss fails it. It
writes ``build/macro_clocks/LEVEL/macro_clocks.rst`` with a table of the pins and one of the line
buffers, and, given an earlier build folder (``--before``), a table of each pin's arrival at SS
and FF before and after, with the shift. ``make macro-clocks-LEVEL`` runs the three sessions
and the judgement for ``cor``, ``pkr`` or ``pkr_b``. Each session reads the layout files through
a stamp of their sums, so it runs again only when one of them changes, and it never builds a
layout.

Release 1.2
-----------

On 27 December, on a copy of release 1.2's clean build (*Release 1.2 sign-off run*, commit
5e2acde), with ``make macro-clocks-cor``, ``make macro-clocks-pkr`` and
``make macro-clocks-pkr_b``::

   MACRO CLOCKS PASS cor: 19 of 19 rows without a miss
   MACRO CLOCKS PASS pkr: 13 of 13 rows without a miss
   MACRO CLOCKS PASS pkr_b: 13 of 13 rows without a miss

Every macro clock pin of release 1.2 is the only load of a leaf buffer of the tree
(``BUFx12f_ASAP7_75t_L`` or ``BUFx8_ASAP7_75t_L``), and none has a gate. A line buffer's
``rclk`` and ``wclk`` hang on two leaves, built side by side. The worst slew is 37.2 ps at SS
(PKR's bank 6). The tables below are the check's, with the driver and gate columns left out
and ``.u_ram.u_ram`` dropped from the names.

.. list-table:: ``cor``, release 1.2: late arrival and slew (ps), SS / TT / FF
   :header-rows: 1

   * - Pin
     - Arrival
     - Slew
   * - ``u_calibration.bank[0]`` clk
     - 228.8 / 173.4 / 143.4
     - 26.1 / 18.7 / 14.9
   * - ``u_calibration.bank[1]`` clk
     - 229.0 / 173.6 / 143.6
     - 26.6 / 19.2 / 15.3
   * - ``u_calibration.bank[2]`` clk
     - 224.4 / 169.0 / 139.0
     - 25.9 / 18.5 / 14.7
   * - ``u_calibration.bank[3]`` clk
     - 231.9 / 173.0 / 140.7
     - 36.0 / 24.8 / 18.9
   * - ``u_calibration.bank[4]`` clk
     - 224.4 / 172.0 / 143.1
     - 26.8 / 19.5 / 15.7
   * - ``u_calibration.bank[5]`` clk
     - 235.1 / 179.1 / 148.3
     - 36.1 / 24.8 / 18.9
   * - ``u_calibration.bank[6]`` clk
     - 239.6 / 185.7 / 156.0
     - 25.9 / 18.4 / 14.6
   * - ``u_calibration.bank[7]`` clk
     - 239.9 / 186.1 / 156.4
     - 26.4 / 18.9 / 15.1
   * - ``u_window.buffer[0]`` rclk
     - 236.8 / 174.9 / 140.7
     - 36.9 / 25.6 / 19.8
   * - ``u_window.buffer[0]`` wclk
     - 236.4 / 174.6 / 140.4
     - 36.4 / 25.0 / 19.2
   * - ``u_window.buffer[1]`` rclk
     - 224.3 / 168.4 / 137.3
     - 36.2 / 24.9 / 19.1
   * - ``u_window.buffer[1]`` wclk
     - 224.2 / 168.4 / 137.2
     - 36.2 / 24.8 / 19.0
   * - registers, mean
     - 221.9 / 166.5 / 136.0
     -
   * - registers, earliest to latest
     - 203.1 to 240.4 / 151.0 to 187.1 / 120.6 to 158.0
     -

.. list-table:: ``pkr`` and ``pkr_b``, release 1.2: late arrival and slew (ps), SS / TT / FF
   :header-rows: 1

   * - Pin
     - ``pkr`` arrival
     - ``pkr`` slew
     - ``pkr_b`` arrival
     - ``pkr_b`` slew
   * - ``u_store.g_bank[0]`` clk
     - 198.2 / 153.2 / 128.0
     - 26.1 / 18.7 / 14.9
     - 200.1 / 152.7 / 126.4
     - 26.4 / 19.0 / 15.2
   * - ``u_store.g_bank[1]`` clk
     - 198.3 / 153.4 / 128.1
     - 26.7 / 19.3 / 15.4
     - 197.1 / 150.1 / 123.8
     - 25.8 / 18.4 / 14.5
   * - ``u_store.g_bank[2]`` clk
     - 176.9 / 135.6 / 112.6
     - 26.6 / 19.1 / 15.1
     - 197.4 / 150.4 / 124.1
     - 26.8 / 19.4 / 15.7
   * - ``u_store.g_bank[3]`` clk
     - 177.5 / 136.2 / 113.2
     - 27.1 / 19.6 / 15.6
     - 188.6 / 144.4 / 119.6
     - 25.9 / 18.5 / 14.6
   * - ``u_store.g_bank[4]`` clk
     - 197.3 / 152.3 / 126.9
     - 26.3 / 18.8 / 15.0
     - 195.8 / 148.7 / 122.3
     - 26.2 / 18.7 / 14.9
   * - ``u_store.g_bank[5]`` clk
     - 197.2 / 152.2 / 126.8
     - 26.2 / 18.7 / 14.9
     - 194.3 / 147.2 / 120.7
     - 26.4 / 19.0 / 15.2
   * - ``u_store.g_bank[6]`` clk
     - 186.1 / 140.2 / 114.3
     - 37.2 / 25.7 / 19.8
     - 198.4 / 145.8 / 115.9
     - 36.8 / 25.4 / 19.5
   * - ``u_store.g_bank[7]`` clk
     - 186.1 / 140.2 / 114.3
     - 36.7 / 25.5 / 19.6
     - 200.7 / 148.1 / 118.4
     - 36.3 / 25.1 / 19.2
   * - registers, mean
     - 189.9 / 143.1 / 117.2
     -
     - 189.4 / 143.0 / 117.3
     -
   * - registers, earliest to latest
     - 169.1 to 209.2 / 127.2 to 161.8 / 103.5 to 136.3
     -
     - 178.1 to 202.9 / 134.4 to 156.7 / 107.8 to 131.6
     -

The line buffers' skew, ``wclk`` less ``rclk``, late and early:

.. list-table:: ``cor``, release 1.2: rclk to wclk skew (ps)
   :header-rows: 1

   * - Line buffer
     - SS, rise
     - TT, rise
     - FF, rise
     - Worst, either edge
   * - ``u_window.buffer[0]``
     - -0.33 / -0.31
     - -0.31 / -0.29
     - -0.27 / -0.25
     - 0.33
   * - ``u_window.buffer[1]``
     - -0.03 / -0.03
     - -0.03 / -0.03
     - -0.02 / -0.02
     - 0.03

The check on bad inputs
-----------------------

``make macro-clocks-probe`` copies COR's final DEF with line buffer 0's ``wclk`` taken off its
leaf net and put on the clock root net ``clk`` (``scripts/def_move_pin.py``), beside COR's own
SPEF files and constraints, runs the three sessions on it and passes only when the check fails
on that buffer's skew at SS. It failed as it must, on the skew and on the pin that the SPEF does
not connect, at every corner::

   FAIL    macro clock nets annotated, SS                           every net in the SPEF                    partly unannotated at u_window.buffer[0].u_ram.u_ram/wclk
   FAIL    rclk to wclk skew of u_window.buffer[0].u_ram.u_ram, SS  within 5 ps                              rise -236.78 late, -203.14 early; fall -241.45 late, -208.04 early; two nets
   FAIL    rclk to wclk skew of u_window.buffer[0].u_ram.u_ram, FF  within 5 ps                              rise -140.65 late, -121.16 early; fall -145.43 late, -124.64 early; two nets
   MACRO CLOCKS FAIL cor: 13 of 19 rows without a miss

With the skew bound tightened below the measured skew (``--skew-limit 0.2`` on release 1.2's
reports), buffer 0 fails at every corner and buffer 1 passes::

   FAIL    rclk to wclk skew of u_window.buffer[0].u_ram.u_ram, SS  within 0.2 ps                            rise -0.33 late, -0.31 early; fall -0.30 late, -0.28 early; two nets
   MACRO CLOCKS FAIL cor: 16 of 19 rows without a miss

A report with a line removed, one with a line it cannot read and one cut before its last line
each failed (``missing u_window.buffer[0].u_ram.u_ram/wclk``, ``cannot read 'pin garbage'``,
``ends before its last line``), and so did ``--before`` on a folder without reports.
With release 1.2's own folder as ``--before``, the before-and-after table gave a shift of +0.0 ps
at every pin.

Not checked
-----------

- Release 2.0's layouts have not been measured here. The check is run on them with
  ``make macro-clocks-LEVEL MACRO_CLOCKS_BEFORE=FOLDER``, where ``FOLDER`` is a build folder
  holding these reports in ``macro_clocks/``, which adds the before-and-after table.
- Arrivals count from the partition's own clock port. At the top each adds the partition pin's
  latency, which flat timing covers.
- The registers' figures leave out the macros. ``scripts/clock_ports.tcl`` means to do the same
  through the ``is_macro`` property, which reads 0 on these instances, so its register counts
  take in the macro clock pins (10292 against 10282 in COR, 7351 against 7343 in PKR). Both
  give the same mean to 0.1 ps.
