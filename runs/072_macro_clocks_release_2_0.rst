Macro clocks of release 2.0's layouts
=====================================

Release 2.0 clocks every calibration bank, line buffer and row bank through a clock gate of its
own, so every macro clock pin of COR, PKR and pkr_b moved. A macro launches its read data and
captures its address, data and enables on that pin, so a move changes the slack of the paths on
both sides. We extended the macro clock check to give those slacks and ran it on release 2.0's
partition layouts against release 1.2's.

The added figures
-----------------

In each corner's session, ``scripts/macro_clocks.tcl`` now also writes one line per macro with
the worst setup and the worst hold slack of two groups of paths:

- launch: the paths through the macro's read data outputs (``rd_out`` or ``rdata_out``), which
  start at its clock pin;
- capture: the paths that end at any of its other inputs (``addr_in``, ``wd_in``, ``we_in``,
  ``ce_in`` of a bank, and ``raddr_in``, ``ren_in``, ``waddr_in``, ``wdata_in``, ``wen_in``,
  ``wmask_in`` of a line buffer).

The slack at a pin is that of the worst path through it, read in the view constraints
(``views.sdc``, the functional constraints) with their derates and the clock reconvergence
credit. On PKR's bank 0 of release 2.0 at SS it matched a path report to 0.01 ps (launch
+366.55 and +145.12, capture +304.21 and +113.70 ps, setup and hold). The line also counts the
pins on a timed path. Each line buffer has one ``rdata_out`` bit on no timed path, so COR has
1150 of its 1152 outputs timed. Every other output and every input is timed, in both builds.

``scripts/macro_clocks.py`` puts the four figures of each macro at SS, TT and FF into a table of
its own, and, given ``--before``, a second table with both builds' figures at SS and FF. It
judges no slack, since sign-off does. It fails when a figure is missing at any corner, or at SS
or FF in the ``--before`` build, and when the two builds hold different macros.

Builds
------

.. list-table::
   :header-rows: 1

   * - Side
     - Build folder
     - Layouts
   * - before
     - ``/var/cache/raja-das/rel12_build``
     - release 1.2's clean build (*Release 1.2 sign-off run*, commit 5e2acde). This is the copy
       that *Macro clock pins of release 1.2* measured, and its arrivals come out the same here
   * - after
     - ``/var/cache/raja-das/build``
     - release 2.0's ``cor``, ``pkr`` and ``pkr_b``, laid out by the flow of commit 908262f

The final DEF files read had these SHA-1 sums (first ten digits):

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - ``cor``
     - 19dfc6bd2c
     - a7a41a1916
   * - ``pkr``
     - 98b0444a54
     - 4007899835
   * - ``pkr_b``
     - fa684aa934
     - 52f45f1410

On 27 December we ran the three sessions of each level by hand, with the environment of
``make macro-clocks-LEVEL`` and ``REPORT`` under ``/tmp/macro_slack/before`` and
``/tmp/macro_slack/after``. This left both builds' own ``macro_clocks`` folders untouched. Each
session reads the layout, its SPEF and ``views.sdc`` and builds nothing. Then, for each level::

   python3 scripts/macro_clocks.py LEVEL --build /tmp/macro_slack/after --before /tmp/macro_slack/before

::

   MACRO CLOCKS PASS cor: 30 of 30 rows without a miss
   MACRO CLOCKS PASS pkr: 24 of 24 rows without a miss
   MACRO CLOCKS PASS pkr_b: 24 of 24 rows without a miss

The before build alone also passes (28, 22 and 22 rows).

What moved
----------

Each calibration bank and row bank is now driven straight from its gate (``ICGx8DC`` or
``ICGx6p67DC``). Each line buffer's ``rclk`` and ``wclk`` share one ``BUFx16f`` net behind an
``ICGx2`` or ``ICGx3`` gate. In release 1.2 every macro clock pin hung alone on a leaf buffer.
The late arrival of the rising edge moved as follows, with the register mean beside it:

.. list-table:: Macro clock pins, release 1.2 against release 2.0 (ps)
   :header-rows: 1

   * - Level
     - Pin shift, SS
     - Pin shift, FF
     - Register mean shift, SS / FF
     - Worst pin slew SS / TT / FF, before
     - Worst pin slew SS / TT / FF, after
   * - ``cor``
     - -0.6 to +18.7
     - -0.6 to +15.3
     - +14.8 / +13.7
     - 36.9 / 25.6 / 19.8
     - 43.1 / 32.8 / 27.6
   * - ``pkr``
     - +26.8 to +55.2
     - +11.0 to +32.1
     - +31.7 / +18.6
     - 37.2 / 25.7 / 19.8
     - 31.3 / 22.3 / 17.6
   * - ``pkr_b``
     - +1.6 to +11.4
     - +1.4 to +7.9
     - +5.4 / +3.5
     - 36.8 / 25.4 / 19.5
     - 34.7 / 24.1 / 18.5

COR's worst slew is at line buffer 0's ``rclk`` on both sides. In PKR the whole tree got later,
and the registers moved with the banks. The line buffers' skew, ``wclk`` less ``rclk``, the
largest of either edge, late or early:

.. list-table:: Line buffer skew (ps), before / after
   :header-rows: 1

   * - Line buffer
     - SS
     - TT
     - FF
   * - ``u_window.buffer[0]``
     - -0.33 / -0.60
     - -0.31 / -0.56
     - -0.27 / -0.57
   * - ``u_window.buffer[1]``
     - -0.03 / +0.65
     - -0.03 / +0.62
     - -0.02 / +0.58

Slack at the macros
-------------------

These figures rest on the macros' typical-only views, so they are estimates. The worst over
each level's macros:

.. list-table:: Worst slack of the paths at the macros (ps), before / after
   :header-rows: 1

   * - Level
     - Corner
     - Launch, setup
     - Launch, hold
     - Capture, setup
     - Capture, hold
   * - ``cor``
     - SS
     - +101.2 / +114.1
     - +149.7 / +141.7
     - +165.8 / +149.3
     - +96.1 / +92.7
   * - ``cor``
     - FF
     - +270.3 / +279.2
     - +170.4 / +161.3
     - +373.4 / +399.5
     - +15.5 / +14.9
   * - ``pkr``
     - SS
     - +348.2 / +339.5
     - +140.1 / +140.3
     - +221.8 / +252.4
     - +93.7 / +101.9
   * - ``pkr``
     - FF
     - +370.1 / +367.3
     - +158.6 / +161.1
     - +446.7 / +468.2
     - +15.3 / +19.3
   * - ``pkr_b``
     - SS
     - +322.4 / +334.9
     - +152.1 / +148.4
     - +263.1 / +226.8
     - +95.4 / +93.4
   * - ``pkr_b``
     - FF
     - +351.0 / +363.4
     - +167.9 / +163.2
     - +473.2 / +441.8
     - +16.3 / +15.3

The least figure is COR's capture hold at FF, +14.9 ps at ``addr_in[6]`` of calibration bank 2
(+15.5 ps before, at ``we_in`` of bank 0). The calibration read is COR's worst launch setup,
+114.1 ps at SS through ``rd_out[117]`` of bank 1, 12.9 ps more than before. The worst TT
figures are in the check's own tables.

PKR moved most. Its banks, with ``u_store.`` and ``.u_ram.u_ram`` left out of the names:

.. list-table:: PKR's row banks at SS: clock pin shift and worst slack (ps), before / after
   :header-rows: 1

   * - Bank
     - Pin shift
     - Launch, setup
     - Launch, hold
     - Capture, setup
     - Capture, hold
   * - ``g_bank[0]``
     - +31.0
     - +356.6 / +366.6
     - +167.2 / +145.1
     - +314.4 / +304.2
     - +102.1 / +113.7
   * - ``g_bank[1]``
     - +30.9
     - +360.5 / +369.3
     - +154.8 / +155.7
     - +310.9 / +258.0
     - +102.3 / +112.9
   * - ``g_bank[2]``
     - +55.2
     - +385.7 / +339.5
     - +147.5 / +150.4
     - +221.8 / +269.9
     - +103.5 / +109.4
   * - ``g_bank[3]``
     - +54.9
     - +419.3 / +372.1
     - +152.9 / +162.8
     - +336.6 / +252.4
     - +99.0 / +109.6
   * - ``g_bank[4]``
     - +27.2
     - +378.9 / +358.9
     - +154.8 / +146.3
     - +321.9 / +317.9
     - +109.5 / +101.9
   * - ``g_bank[5]``
     - +28.5
     - +348.2 / +360.6
     - +156.9 / +149.7
     - +312.5 / +271.8
     - +110.8 / +106.6
   * - ``g_bank[6]``
     - +40.9
     - +391.6 / +379.6
     - +147.7 / +153.4
     - +339.9 / +297.1
     - +97.5 / +103.5
   * - ``g_bank[7]``
     - +26.8
     - +396.9 / +400.5
     - +140.1 / +140.3
     - +378.6 / +336.7
     - +93.7 / +103.8

.. list-table:: PKR's row banks at FF: clock pin shift and worst slack (ps), before / after
   :header-rows: 1

   * - Bank
     - Pin shift
     - Launch, setup
     - Launch, hold
     - Capture, setup
     - Capture, hold
   * - ``g_bank[0]``
     - +14.7
     - +380.2 / +382.9
     - +177.9 / +169.4
     - +490.5 / +480.2
     - +19.9 / +21.6
   * - ``g_bank[1]``
     - +14.7
     - +382.5 / +388.0
     - +174.7 / +179.8
     - +491.5 / +468.2
     - +15.7 / +21.2
   * - ``g_bank[2]``
     - +32.1
     - +403.6 / +367.3
     - +165.5 / +165.4
     - +446.7 / +468.8
     - +15.3 / +20.8
   * - ``g_bank[3]``
     - +31.7
     - +432.4 / +398.9
     - +165.0 / +179.5
     - +500.6 / +469.2
     - +16.0 / +21.7
   * - ``g_bank[4]``
     - +11.0
     - +402.3 / +389.5
     - +172.8 / +167.8
     - +498.5 / +491.7
     - +19.3 / +22.5
   * - ``g_bank[5]``
     - +12.1
     - +370.1 / +386.5
     - +177.3 / +165.1
     - +495.6 / +476.6
     - +20.0 / +21.6
   * - ``g_bank[6]``
     - +22.8
     - +411.8 / +406.9
     - +167.8 / +168.0
     - +491.9 / +477.3
     - +19.8 / +20.4
   * - ``g_bank[7]``
     - +15.8
     - +419.8 / +419.6
     - +158.6 / +161.1
     - +511.9 / +501.7
     - +18.2 / +19.3

Every PKR bank gained hold slack on its inputs at FF (+0.6 to +5.7 ps). The slack does not
follow the pin shift alone, because the logic was placed and routed again. Bank 3's pin moved
55 ps later at SS, and its capture setup still fell by 84 ps.

The check on bad inputs
-----------------------

We ran the steps of ``make macro-clocks-probe`` by hand into ``/tmp/macro_slack/probe``. They
took release 2.0's COR layout with line buffer 0's ``wclk`` moved onto ``clk``, beside its own
SPEF files and constraints. The check failed as it must, on that buffer's skew and its
unannotated pin at every corner, and the probe's pattern matched::

   FAIL    macro clock nets annotated, SS                           every net in the SPEF                          partly unannotated at u_window.buffer[0].u_ram.u_ram/wclk
   FAIL    rclk to wclk skew of u_window.buffer[0].u_ram.u_ram, SS  within 5 ps                                    rise -243.80 late, -209.82 early; fall -250.29 late, -215.60 early; two nets
   MACRO CLOCKS FAIL cor: 22 of 28 rows without a miss

The new figures follow the move but are not judged. Buffer 0's worst capture setup is now
-46.6 ps at SS (``wmask_in[50]``, 170.4 ps before the move), and its row only reports it::

   info    worst capture slack, SS    reference    setup -46.6 ps at u_window.buffer[0].u_ram.u_ram/wmask_in[50]; hold +92.7 ps at u_calibration.bank[2].u_ram.u_ram/addr_in[6]; 1392 of 1392 inputs on a timed path

Copies of PKR's after reports, each with one fault, failed as follows:

- a capture hold figure written as ``none`` at FF gave
  ``missing u_store.g_bank[3].u_ram.u_ram capture hold``;
- a macro's line removed at SS gave its four figures as missing;
- a line without its ``timed`` count gave ``cannot read 'paths u_store.g_bank[1]...'``;
- as ``--before``, the first gave ``macro path slack read before, SS and FF`` missing that
  figure, and the second gave ``the same macros and pins before and after`` with bank 5 on one
  side only.

Not checked
-----------

- Only the functional constraints are read. Shift mode is not timed here.
- No path at a macro starts or ends at a port of COR or PKR, so the port budgets of the view
  constraints do not enter these figures. We looked this up by hand on release 2.0's ``cor``
  and ``pkr`` layouts at SS. ``pkr_b`` has PKR's netlist.
- The three SPEF files of a level are one extraction, so the corners differ only by their cell
  libraries.
- The build folder of release 2.0 is still in use. The sums above name the layouts that were
  read.
