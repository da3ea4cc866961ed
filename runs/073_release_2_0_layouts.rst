Release 2.0 layouts with gated macro clocks
===========================================

Release 2.0 puts a clock gate in front of every macro clock (*Raja-DAS plan*, Scan and clock
gating). This record follows the new RTL through the flow at every level, from the first
layout of COR to settled layouts of both steppings, and gives the fixes that each level needed.
The layouts were built in one build folder on 27 December with eight router threads, and the
figures below are the flow's own at the slow corner unless sign-off is named. The flow repeated
exactly: a rebuild of COR after a change that did not alter its steps gave a byte-identical
final DEF.

COR
---

The first layout left each macro gate as the RTL's ``ICGx1_ASAP7_75t_R``. The tree builder
sized the eight calibration bank gates to ``ICGx8DC_ASAP7_75t_L`` on its own, counted the gate
into the branch and connected each gate's clock pin about 38 ps ahead of its macro pin. It also
gave each line buffer's ``rclk`` and ``wclk`` a leaf buffer each, so the two pins of one buffer
hung on two nets. The flow now

- sizes every macro gate to ``ICGx8DC_ASAP7_75t_L`` before the tree (``size_macro_clock_gates``),
  so that the builder budgets the cell that stays;
- joins the two clock pins of each line buffer on the first leaf's net after the tree and takes
  the other leaf out (``join_macro_clock_pins``). The leaf left, a ``BUFx8``, then gave both pins
  67 ps of slew at SS, so it takes the root buffer's cell, ``BUFx16f``, and the pins read 40 to
  43 ps.

Sign-off's timing of that layout missed setup by 2.0 ps at ``nbr_w_data[8]`` into
``u_window.west_data[8]``. The flow timed every port at 60% of the period, while the top's
measured budgets give ``nbr_w_*`` 62.5% and ``reg_*`` inputs 63%, and sign-off times those.
``constraints/cor_flow.sdc`` now gives the two groups their budgets, and sign-off then read
+13.8 ps of setup and +9.8 ps of hold.

::

    fail setup/func/SS: -0.001987 ns (at least 0), nbr_w_data[8] to u_window.west_data[8]$_DFF_P_/D
    (after the budgets)
    figures: period_ns=0.709 setup_slack_ns=0.013843 hold_slack_ns=0.009832

The tree is about 16 ps later than release 1.2's (latency 233.7 to 256.4 ps, against 216.9 to
245.5), since the macro branches now hold a gate. The macro clock pins moved by -0.6 to +18.7 ps
at SS (*Macro clocks of release 2.0's layouts*).

PKR and rev B's PKR
-------------------

PKR took the same flow changes and met timing at the first layout (flow +38.7 ps, sign-off
+42.9 ps setup and +9.5 ps hold). Its tree is 14 ps later than release 1.2's and its macro pins
moved by +26.8 to +55.2 ps at SS; the paths at the macros kept at least +93 ps of setup and
+15 ps of hold at every corner.

Rev A's timing repair rebuilt 874 cones of logic at the tree, where release 1.2's had rebuilt
none. Rev B's repairs keep the logic, so rev B's frozen check against rev A's final layout
failed with 3,596 changed cones. Rev B's PKR is now held to rev A's layout after scan insertion,
as rev B's top already was, and the frozen check passes.

Tops
----

Rev A's top met timing on the new views at the first layout, +19.8 ps of setup in the flow. The
partitions' later insertion delays (COR +17 ps, PKR +27 ps at SS in their views) move the top's
registers later, and rev B's top, on the same flow, ended its ECO 31.4 ps short:

::

    g_link[1].u_ingress.g_held[0].u_gate.u_icg/ENA  860.65  892.05  -31.40 (VIOLATED)
    upl_tdata[53] (output)                          872.34  898.86  -26.52 (VIOLATED)

The uplink outputs carried eight hold buffers each (about 190 ps at SS) that the repair on the
global route had put in against a balance that the ECO then moved: on the final layout they had
105 ps of hold slack at FF. The ingress gate's clock pin sat at the end of a trunk wire with
78 ps of slew, which raised its setup time to 88 ps. Both are general, so the top's ECO got a
trim after the balance on extracted wires (``flow/raja_das/balance.tcl``), in up to two rounds:

- hold buffers that drive one load (a port counts) come out from the end of each path within
  50 ps of setup, as long as its hold slack keeps 15 ps; hold repair puts back what falls short;
- a clock gate whose enable is within the setup margin and whose clock pin is over the tree's
  50 ps slew aim gets a clock buffer beside it;
- a full setup repair follows, since the ECO's own repair only sizes, and on rev B it could not
  mend the gate enable whose shared port buffer hold repair had made small.

The first version missed the uplink outputs, because a buffer that drives a port has no second
instance pin, and the check of its load now counts the port. Rev A then ended at +20.3 ps of
setup and +10.0 ps of hold, rev B at +17.1 ps and +8.9 ps.

Sign-off's checks of that rev B layout found two more misses:

::

    fail slew/func/SS: 1 pins over; worst _32863_/A2 0.3232 ns (at most 0.32)
    fail port_skew/func/FF/clk: 0.037107 ns (at most 0.03545), g_link[1].u_ingress.g_held[2].stored_beat[2]$_DFF_P_/CLK at 0.3454, mean 0.3083; 45 of 1641 port registers over

The slew miss is at the end of a 165 um net driven by a ``BUFx2`` that the flow's extraction read
at 260 ps. The port registers are those behind the four ingress gates of link 1 that the trim
had buffered; they were within 24 ps of the port mean at SS, where the balance judges, and late
at FF. Rev B's ECO (``flow/raja_das_b/setup.tcl``) now takes off the pad of every port group
more than 24 ps late at SS or FF after the trim, and repairs slew with a 20% margin. A limit of
28 ps took off six pads and left two registers 35.6 ps late; 24 ps took off ten. Sign-off's
slack, clocks and electrical checks of the final rev B layout then passed, with +12.4 ps of
setup and +2.2 ps of hold. Rev B's ID stepping ECO was applied again on that database.

Sign-off figures
----------------

.. list-table:: Settled layouts, sign-off (setup and hold at SS and FF, power on the workload)
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - Run
   * - ``cor``
     - +13.8
     - +9.8
     - 36.95
     - whole sign-off with ``--record``, PASS
   * - ``pkr``
     - +42.9
     - +9.5
     - 21.70
     - whole sign-off with ``--record``, PASS
   * - ``pkr_b``
     - +29.6
     - +9.6
     - 21.96
     - whole sign-off with ``--record``; frozen failed against rev A's final layout, passed
       against its layout after scan insertion
   * - ``raja_das``
     - +10.7
     - +3.6
     - 182.36
     - figure checks and timing with ``--record``
   * - ``raja_das_b``
     - +12.4
     - +2.2
     - 182.20
     - timing on the final layout; figures with ``--record`` on the layout before the last
       pad change (+2.3 ps setup there)

Not run here
------------

Whole sign-off runs of the tops were left to the release run (*Release 2.0 sign-off run*). The
record rows of rev B and its ECO come from the layout before the last change of port pads,
whose figures differ from the final layout's within the record's bands (setup by 10.1 ps of the
14.2 ps band).
