Top: rtl check on registers of their own
========================================

The sign-off command's rtl check stopped in its reader on the top (*Top: whole sign-off run*).
It left 17 arrays as memories that it cannot map: ``cor_in`` and, in each of the eight link
ingress units, ``held_beat`` and ``entries``. Each element of those arrays was written under a
clock gate of its own::

   Not mapping memory \cor_in in module \proof (write clock 1 is incompatible with other clocks).
   Not mapping memory \g_link[0].u_ingress.held_beat in module \proof (write clock 1 is incompatible with other clocks).

Written as registers declared in their generate scopes, with the clock gates unchanged, the
arrays read, and the check got as far as comparing registers. It then paired the stages of the
valid pipes wrongly, since it numbers the bits of an unpacked array in reverse, and reported 579
of 9,224 registers as different on an unplaced netlist of the new synthesis. The stages of
``valid_pipe`` became registers of their own too, and the check passed on that netlist.

The RTL change came after the freeze, with the check's report as its reason. Synthesis gave the
same cells as before, type for type.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Synthesized cells, flops, clock gates
     - 28,855, 9,442, 167
     - 28,855, 9,442, 167
   * - Bench runs (``--only bench``)
     - 16 of 16
     - 16 of 16
   * - Lines and branches covered
     - 99.7%, 99.2%
     - 99.7%, 99.2%
   * - Mutants caught, all and control
     - 29 of 30, 15 of 20
     - 30 of 30, 16 of 20
   * - Equivalence of the synthesized netlist, four-state reset check
     - pass, 9 of 9
     - pass, 9 of 9
   * - rtl check
     - stops in the reader
     - PASS, 7 of 7

The two mutants that survived before are now proved equivalent, since the prover models the
design without memories. The catch count did not rise for a better test: the four survivors of
the control draw (90, 96, 106 and 109) remain.

The top was laid out again from the new netlist (commit a33567f, flow gate passed, setup +19.9 ps
at SS and hold +8.1 ps at FF in the final stage's report), and ``--only rtl`` on that layout
passed::

   PASS  rtl          7 of 7 items passed, 193 s
         note: not a full proof: 201 of 29667 compare points rest on 20000 random cycles (g_link[0].u_ingress.crc[4], ...)

The 201 points rest on the check's random cycles rather than a proof: they are the CRC and
terminal-count registers of the ingress units. The equivalence run on the same layout's netlist
(``make equiv-layout-raja_das``) proves the whole top equal to the RTL. The rename of
the registers also showed that the floorplan's region patterns are matched silently. The
floorplan now stops on a pattern that matches nothing, which found the pattern for the core
reset tree's branch 13, whose escapes had been lost, so that those two registers had never
been in the control region.
