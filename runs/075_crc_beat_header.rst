CRC beat header and release 2.1 layouts
=======================================

Release 2.0's link ingress checked the header of every beat of a packet before it looked at
``tlast``. *Raja-DAS ports and registers* (Link packets, and the checks table of Link ingress)
takes the ``tlast`` beat that ends a packet of data beats as its CRC beat, whose header bits 47:40
are not checked. A full packet whose CRC beat carried another row, layer or tag (all zero from a
module that leaves them unset) was therefore taken as a missing ``tlast``: the link counted an
error and padded and flagged the rest of its reading. A short or long packet ended that way was
counted once, as it should be, but also lost the rest of the reading instead of its own pass.

The reference model (``header_change`` over every beat) and the link ingress protocol model (the
header compare ahead of ``tlast`` in its DATA and CRC steps) held the same rule, so the generated
cases agreed with the RTL and no bench run had such a beat.

Fix
---

- RTL (commit 28d021d): the framer tests ``tlast`` first in its CHECK state, and in its DATA
  state after the packet's first beat. The first beat of a packet keeps its header check, and a
  data beat with another header is still a missing ``tlast``.
- Reference model: the ``tlast`` beat that ends a packet of one or more data beats is left out
  of the header compare. Every committed case came out of the generator unchanged.
- Protocol model: ``tlast`` is tested first in the DATA and CRC steps, a module may give one
  ``tlast`` beat a run its next packet's header, and a new invariant holds that a link leaves a
  reading on a failed check only in a run with a module fault or a closure. FAULT 3 (the earlier
  rule) breaks it in 8,645 states.

Tests
-----

Each was run on release 2.0's ``link_ingress.sv`` in a scratch copy and on the mended RTL.

.. list-table::
   :header-rows: 1

   * - Test
     - Release 2.0's ingress
     - Mended ingress
   * - ``+test=badpackets +case=crcheader +seed=12`` (top bench, simulator)
     - BENCH FAIL, 1,822 of 4,224 uplink beats mismatched, LINK_ERRORS 1, 2 and 7 read 1
     - BENCH PASS, 0 mismatched
   * - ``ingress_crc_header_tb`` (unit bench)
     - fails at the first CRC beat with another header
     - passes, 65 statuses, 4,160 samples and 3 error events checked
   * - model test of a full, a short and a long packet
     - 1 error counted, 2 expected
     - passes
   * - ``link_ingress_fault3`` (protocol model)
     - invariant fails in 8,645 states
     - ``link_ingress`` 93,548,523 states in 186 s, ``link_ingress_two`` 116,933,114 in 232 s,
       no error

The case ``crcheader`` holds full packets whose CRC beat has its header cleared (link 1, pass 10),
tag 3 (link 7, pass 0) or the next reading's first header (link 2, pass 63), and a short (link 4,
pass 20), a long (link 6, pass 30) and a one-beat packet (link 5, pass 45) each ended by a
``tlast`` beat with another header. The locked bench takes only its own test names, so the run is
``badpackets`` with ``+case=crcheader``. Sign-off's design check allows twelve bench runs and
``design.json`` has twelve, so the run stands among the further runs of each top's sign-off
configuration (coverage and mutants) and in ``make netlist-runs``, not in sign-off's bench check.
In sign-off's Verilator, as a thirteenth run in a scratch configuration, it passed in 39.3 s.

The protocol model also shows a consequence of the rule that the specification already states: a
CRC beat that arrives after its link's closure starts a packet, so its header is checked, and one
that carries the next reading's row 0, layer 0 and tag is taken as that reading's first packet.
The link then loses the next reading. No bench run holds this case yet.

Layouts
-------

COR and PKR did not change, and their layouts equal release 2.0's (sign-off gave the same
figures: COR +13.8 / +9.8 ps and 36.95 mW, PKR +42.9 / +9.5 ps and 21.70 mW, rev B's PKR +29.6 /
+9.6 ps and 21.96 mW). Both tops were built again from synthesis, which gave 28,802 cells by
sign-off's count (28,850 at release 2.0) and another structure for the register file's select
trees.

The first layouts met timing in the flow, but sign-off's clocks check failed rev A's top::

    fail slew/func/TT: 62.128 ps (at most 60), g_link[2].u_ingress.g_entry[5].stored_entry[40]$_DFF_P_/CLK; 4 of 9442 pins over

The leaf buffer of those registers, a ``BUFx8``, stood in the 2 um gap west of the link 2 region,
which the core's edge, link 1's region and COR 1's input region close in, and drove registers up
to 68 um east of it (72.1 ps at SS in the flow). We first let every tree buffer that clocks only
one link region's cells join that region and move to the centre of its loads, as the control
region's buffers do. That moved some 300 buffers into full regions, and the tree stage ended at
-617.6 ps of setup, on data nets that legalization had stretched. The flow now takes the fix at
the leaves instead: in the ECO stage's trim rounds a leaf whose registers read more than 60 ps at
SS takes the first of ``BUFx12f``, ``BUFx16f`` and ``BUFx24`` that brings them within it. On rev A
seven leaves were resized, the worst to a ``BUFx16f`` (58.2 ps at SS), and sign-off then read
48.7 ps at TT. On rev B no leaf was over, and its layout is the same as before the change.

.. list-table:: Flow timing of the tops, setup at SS and hold at FF
   :header-rows: 1

   * - Stage
     - Rev A
     - Rev B
   * - Global route
     - -119.3 ps / -38.4 ps
     - -87.9 ps / -73.7 ps
   * - Detailed route
     - -63.5 ps / -30.5 ps
     - -127.8 ps / -31.3 ps
   * - Final, first layout
     - +18.0 ps / +6.7 ps
     - +13.9 ps / +7.8 ps
   * - Final, with the leaf resizing
     - +20.0 ps / +7.0 ps
     - +13.9 ps / +7.8 ps

Both routed with no router violation. Rev B's ECO stage trimmed 200 surplus hold buffers,
buffered 27 gate clocks and took the pad off two port groups 26.5 and 26.8 ps late at SS, all by
the flow's own rules.

Rev B's ID stepping ECO stopped on the new netlist::

    Error: eco.tcl, 110 the ID word's decode is not one net: _18866_ _18972_ net10753 _18744_

Its search took the nets that every set bit of the ID word's upper half reads within three gates
and no clear bit reads, and then the one whose gate reads all the others. Four nets passed the
first test: the decode (an OR2), its two inputs (the compares of address bits 15 to 7 and 6 to 0)
and the FILL word's decode, which also reads all sixteen address bits. None passed the second.
The script now evaluates each candidate from the address register with the cells' Liberty
functions and takes the net that is low at 0x8000 and high at each address one bit away, which
is the OR2 alone. The ECO then added its AND2 gate in place of a ``DECAPx10`` 0.81 um from the
AND5 load, with no router violation, and the flow's timing of the ECO equals rev B's (+13.9 ps
setup, +7.8 ps hold). Every other step of both flows, rev B's port group trim and slew repair
among them, still acts on the new layouts, so no script or patch of the flow is left unused.

Record runs
-----------

The tops' figures in ``runs/signoff.csv`` were written again from ``--record`` runs of the
checks that give them (bench, size, placement, routing, power, slack, constrained, exceptions,
and clocks for both tops) on these layouts, before the release run. Every check in them passed.
Rev A's top now holds +1.8 ps of hold at FF, on a scan path into ``g_link[2].u_ingress.crc[19]``,
the thinnest margin of the design.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup / hold (ps)
     - Power (mW)
     - Synthesized cells
   * - Rev A's top
     - +3.9 / +1.8
     - 181.81
     - 28,802
   * - Rev B's top
     - +6.4 / +4.4
     - 182.56
     - 28,802
   * - ECO
     - +8.7 / +4.4
     - 182.56
     - 28,704
