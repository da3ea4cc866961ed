COR sizing at L = 1, 2 and 3
============================

The first synthesis of COR sets the sizing parameter ``L``: the value whose COR count comes
nearest 55,000 cells is taken. We synthesized COR from commit e379870 at each legal value, with
the package changed in a scratch copy under ``build/`` and everything else as the flow runs it
(``make build/cor_L1/synth.v`` and so on): slow (SS) libraries, LVT first with SLVT for late
paths, registers kept by name and polarity, ``constraints/cor_flow.sdc``. Cells were counted by
sign-off's size check (``signoff run ... --only size`` on each netlist), which leaves buffers and
ties aside. The SLVT share is from ``scripts/slvt_share.py``.

.. list-table::
   :header-rows: 1

   * - L
     - Logic cells
     - All cells
     - Registers
     - Cell area (um2)
     - SLVT share
     - Estimated slack (ps)
   * - 1
     - 20,006
     - 20,024
     - 5,352
     - 14,824
     - 4.3%
     - -12
   * - 2
     - 31,499
     - 31,517
     - 7,674
     - 16,664
     - 5.0%
     - -15
   * - 3
     - 43,853
     - 43,930
     - 10,282
     - 18,677
     - 6.7%
     - -20

L = 3 comes nearest 55,000, 11,147 cells short of it. L = 2, the planned value, is 23,501 short.

Timing
------

The estimated slack is synthesis's own estimate of the layout at 709 ps. At every L the worst
paths run from a register straight to an output port (``reg_rdata``, ``edge_e_data``), which
synthesis times against the port budget after an estimated clock tree of 135 ps. Sign-off counts
port budgets from the mean clock arrival at the registers, so these misses are not expected
there. The worst register-to-register path at L = 3 has 3 ps to spare by the estimate::

    Path from correction_lane[2].u_correction.stage1_sum[0]$_DFF_P_/QN
           to correction_lane[2].u_correction.stage2_scaled[22]$_DFF_P_/D: slack 3.401

Timed plainly, with wires by fan-out and no repair of large nets, the same L = 3 netlist
misses by 119 ps, from ``u_correction.result`` (51 loads a bit) into the squaring stage of
``u_linearity``, and by 94 ps into ``u_window.half_state.kept_register``. Synthesis leaves three
to six nets of 214 to 501 register loads to the layout's repair. These are the paths to watch
at placement.

What was not checked
--------------------

The counts rest on the RTL as it stood at that commit; nothing was simulated here, and the
bench did not exist yet. The macros have typical views only, so paths through them are
estimates.

The SLVT check failed as it should on a file with no cells::

    $ python3 scripts/slvt_share.py rtl/raja_pkg.sv
    rtl/raja_pkg.sv: no ASAP7 standard cell found        (exit 2)

and on a limit below the measured share::

    $ python3 scripts/slvt_share.py --max 5 build/cor_L3/synth.v
    build/cor_L3/synth.v: SLVT share 6.7% is over 5%      (exit 1)

Outcome
-------

L was set to 3 in the package (commit 14c1a86).
