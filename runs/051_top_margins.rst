Top ECO margins and PKR's new views
===================================

Run 049 passed sign-off timing with 3.4 ps of setup and 3.3 ps of hold to spare. We gave the
top's ECO more margin, rebuilt the top against PKR's new views (M6 straps out to its die
edges), and mended the balance's model of a pad.

Cause
-----

- The binding setup path of run 049 ran from ``upl_tready`` into PKR's 136 ps setup window
  through a hold buffer that global route had put there while PKR's pin was still 50 ps late.
  The flow read it at +9.4 ps and sign-off at +3.4 ps; the flat timing run read setup 1.5 ps
  worse again.
- With 20 ps of setup margin (build of 16:57), sign-off read setup at +18.4 ps, but hold at the
  fast corner at +2.2 ps against the flow's +4.8 ps, on ``lnk6_tdata[25]`` into the held beats.
- The pad next to a partition's pin drives the pin, 28 ps at the slow corner against 17 ps for a
  pad between pads. The first ECO balance counted the first figure for each pad it took off, so
  PKR, which needed one pad less, was left 13 ps late.

Fix
---

- The top's ECO repairs setup to 20 ps and hold to 8 ps (``eco_setup_margin``,
  ``eco_hold_margin`` in the top's setup).
- A change of pads at a pin now counts the delay of a pad between pads.
- PKR's views of 17:08 and COR's of 17:09 (rebuilt unchanged) were read, and PKR's GDS merged.
  Every M7 strap over PKR, the VSS strap at x = 317.340 um included, lands on PKR's M6 straps
  with 21 vias.

The ECO balance of this run, at the second round::

   top registers 475.1 ps slow, 292.8 ps fast
   u_cor0 registers -8.0 ps slow, +2.3 ps fast, 6 pads, change +0, foreseen worst 8.0 ps
   u_cor1 registers -7.7 ps slow, +14.8 ps fast, 0 pads, change +0, foreseen worst 14.8 ps
   u_cor3 registers +0.2 ps slow, +0.8 ps fast, 7 pads, change +0, foreseen worst 0.8 ps
   u_pkr registers -4.0 ps slow, -0.5 ps fast, 8 pads, change +0, foreseen worst 4.0 ps

COR1 has no pad left to take off, and a pad more would leave it 25 ps early at the slow corner.

Results
-------

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Run 049
     - 20 ps setup margin
     - This run
   * - Setup, func, SS
     - +3.4 ps
     - +18.4 ps
     - +13.9 ps
   * - Hold, func and shift, SS
     - +10.7 ps
     - +10.7 ps
     - +14.9 ps
   * - Hold, func and shift, FF
     - +3.3 ps
     - +2.2 ps
     - +4.7 ps
   * - Port register skew, func, SS and FF
     - 20.3 ps, 18.1 ps
     - 20.3 ps, 18.1 ps
     - 24.0 ps, 16.0 ps
   * - Clock slew, TT
     - 48.5 ps
     - 48.5 ps
     - 45.6 ps
   * - Global route overflow
     - 7
     - 7
     - 5
   * - Router violations
     - 0
     - 0
     - 0

The flow's own figures on this run's final SPEF were +19.5 ps of setup at SS and +14.7 and
+7.9 ps of hold at SS and FF, in both modes. From ``signoff run signoff/raja_das.toml --only
slack,clocks,electrical,constrained,exceptions,corners,parasitics,sdc``::

   PASS  electrical   13 of 13 items passed, 216 s
   PASS  parasitics   3 of 3 items passed, 216 s
   PASS  slack        36 of 36 items passed, 218 s
   PASS  corners      11 of 11 items passed, 219 s
   PASS  clocks       16 of 16 items passed, 721 s
   PASS  constrained  19 of 19 items passed, 722 s
   PASS  exceptions   3 of 3 items passed, 722 s
   PASS  sdc          21 of 21 items passed, 722 s
   setup/func/SS 0.013878 ns (at least 0), lnk2_tdata[12] to g_link[2].u_ingress.held_beat[2][12]$_DFF_P_/D
   hold/func/FF 0.004666 ns (at least 0), lnk4_tdata[4] to g_link[4].u_ingress.held_beat[2][4]$_DFF_P_/D

Each other check of the layout then ran alone on this build and passed: placement (4 of 4),
macros (11 of 11), grid (7 of 7), routing (6 of 6), structure (6 of 6), equiv (6 of 6) and
crossings (8 of 8, with the partitions' scan inputs listed as static). Antenna has nothing to
judge, since the kit has no antenna rules. LVS passed (7 of 7), with the notes that ASAP7 has no
LVS deck, so the merged GDS's metal and vias were traced to the cells' pins, and that ``cor``
and ``pkr`` were traced to their pins and not checked inside. A later make of the top from the
same scripts gave the same DEF, netlist, GDS and SPEF, byte for byte.

The build of 16:57 also ran size (PASS) and rtl, which stopped while reading the RTL
(``$mem_v2`` in no Liberty file, and the fallback reader refused ``import`` in
``rtl/cor/cor.sv``); that is not a fault of the layout. The DRC deck, the IR run, power,
gate-level simulation and flat timing were not run by us on this build.
