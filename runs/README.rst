Runs
====

Each run that reached a stage worth recording has a row here. Figures come from the flow's own
reports until sign-off has run on a level, and slack at synthesis is the synthesis estimate at
the slow corner (SS) with estimated wires and ideal clocks. Figures that rest on the macros'
typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - cor_sizing L = 1
     - cor
     - synthesis
     - -12 (est.)
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,824 (cells)
   * - cor_sizing L = 2
     - cor
     - synthesis
     - -15 (est.)
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,664 (cells)
   * - cor_sizing L = 3
     - cor
     - synthesis
     - -20 (est.)
     - n/a
     - n/a
     - n/a
     - n/a
     - 18,677 (cells)
   * - first_synthesis
     - cor
     - synthesis, early check
     - -20 (est.)
     - n/a
     - n/a
     - n/a
     - n/a
     - 18,677 (cells)
   * - first_synthesis
     - pkr
     - synthesis, early check
     - -14 (est.)
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,325 (cells)
   * - first_synthesis
     - raja_das
     - synthesis, early check
     - +2 (est.)
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,206 (cells)
   * - 008_cor_global_route
     - cor
     - global route, repaired
     - +12.5
     - 0
     - +10.2
     - 5 (cut capacity)
     - n/a
     - 8,781 (cells)
   * - 009_cor_route_and_timing
     - cor
     - final, sign-off timing
     - +14.0 (sign-off)
     - 0
     - +9.7 (sign-off)
     - n/a
     - 0
     - 8,798 (cells)
   * - 010_cor_signoff
     - cor
     - sign-off, PASS
     - +8.6 (sign-off)
     - 0
     - +9.9 (sign-off)
     - n/a
     - 0
     - 8,674 (cells)
   * - 011_cor_signoff_rebuilt
     - cor
     - sign-off, SIGNOFF PASS
     - +8.6 (sign-off)
     - 0
     - +9.9 (sign-off)
     - n/a
     - 0
     - 8,674 (cells)
   * - 040_top_control_region
     - raja_das
     - placement
     - +24.8
     - 0
     - n/a
     - n/a
     - n/a
     - 6,233 (cells and taps)
   * - 041_cor_pkr_pipeline
     - raja_das
     - synthesis, bench
     - -27 (est.)
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,585 (cells)
   * - 042_top_clock_tree
     - raja_das
     - clock tree, repaired
     - -264.9 (scan_en)
     - -24,100
     - +20.0
     - n/a
     - n/a
     - 6,649 (cells and taps)
   * - 043_top_global_route
     - raja_das
     - global route, repaired
     - -296.5 (scan_en), -13.5 others
     - -26,118
     - +15.8
     - 282 (cut capacity)
     - n/a
     - 7,164 (cells and taps)
   * - 044_top_early_check
     - raja_das
     - early check on placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 020_pkr_uplink_master
     - pkr
     - synthesis
     - -13 (est.)
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,372 (cells)
   * - 020_pkr_uplink_master
     - pkr
     - clock tree
     - -79.7
     - -9,210
     - +8.3
     - n/a
     - n/a
     - 5,164 (cells)
   * - 021_pkr_route
     - pkr
     - final, sign-off timing
     - -55.8 (sign-off)
     - -5,498
     - +9.1 (sign-off)
     - 0 (cut capacity)
     - 0
     - 5,304 (cells)
   * - 022_pkr_balanced_uplink
     - pkr
     - final, sign-off timing
     - +29.9 (sign-off)
     - 0
     - +10.4 (sign-off)
     - 0 (cut capacity)
     - 0
     - 5,163 (cells)
   * - 023_pkr_signoff
     - pkr
     - sign-off, SIGNOFF PASS
     - +29.9 (sign-off)
     - 0
     - +10.4 (sign-off)
     - 0 (cut capacity)
     - 0
     - 5,055 (cells)
   * - 024_pkr_supply_at_crossings
     - pkr
     - final, sign-off IR fed at the top's strap crossings
     - +25.8 (flow)
     - 0
     - +10.6 (flow, FF)
     - n/a
     - n/a
     - n/a
   * - 025_pkr_signoff_at_crossings
     - pkr
     - sign-off, SIGNOFF PASS
     - +27.5 (sign-off)
     - 0
     - +10.5 (sign-off)
     - n/a
     - 0
     - 5,039 (cells)
   * - 045_top_middle_channel
     - raja_das
     - global route, repaired
     - -165.1 (before the ECO)
     - -8,729
     - -104.4
     - 2 (cut capacity)
     - n/a
     - 6,771 (cells and taps)
   * - 046_top_balance_on_routed_wires
     - raja_das
     - global route, balanced
     - see 047
     - n/a
     - n/a
     - 2 (cut capacity)
     - n/a
     - n/a
   * - 047_top_route
     - raja_das
     - ECO, final DEF (no GDS), sign-off timing
     - -25.2 (sign-off), -7.5 (flow)
     - -417 (flow)
     - -45.7 (sign-off), -42.5 (flow)
     - 2 (cut capacity)
     - 0
     - 6,786 (cells and taps)
   * - 048_top_supply_pins
     - raja_das
     - ECO (CI flow)
     - -6.0
     - -15
     - +4.7
     - 1 (cut capacity)
     - 0
     - n/a
   * - 049_top_eco_balance
     - raja_das
     - final with GDS, sign-off slack, clocks and electrical
     - +3.4 (sign-off), +9.4 (flow)
     - 0
     - +3.3 (sign-off, FF)
     - 7 (cut capacity)
     - 0
     - 7,784 (cells and taps)
   * - 050_flat_timing
     - raja_das
     - flat timing of every level's final netlist and SPEF (top builds of 16:10, 16:57 and 18:06 UTC)
     - +1.9 (flat, SS, first run), +11.1 (second), +9.8 (third)
     - 0
     - -2.5 (flat, FF, inside COR, router's delay model), +4.8 and +7.9 (sign-off's model)
     - n/a
     - n/a
     - n/a
   * - 051_top_margins
     - raja_das
     - final with GDS, sign-off timing checks
     - +13.9 (sign-off), +19.5 (flow)
     - 0
     - +4.7 (sign-off, FF)
     - 5 (cut capacity)
     - 0
     - 7,654 (cells and taps)
   * - 052_top_signoff
     - raja_das
     - sign-off, SIGNOFF FAIL (ir, record), rtl open
     - +13.9 (sign-off)
     - 0
     - +4.7 (sign-off, FF)
     - n/a
     - 0
     - 7,343 (cells)
   * - 053_cor_port_budgets
     - cor
     - flat timing measurement of the top's share of each COR interface
     - +9.8 (flat, SS)
     - n/a
     - +7.9 (flat, FF)
     - n/a
     - n/a
     - n/a
   * - 054_top_rtl_check
     - raja_das
     - 8_final and sign-off's rtl check, PASS
     - +19.9 (flow)
     - 0
     - +8.1 (flow, FF)
     - n/a
     - 0
     - 28,855 (cells)
   * - 055_top_gds_merge
     - raja_das
     - final GDS merged a cell at a time; lvs and levels only
     - +19.9 (flow)
     - 0
     - +8.1 (flow, FF)
     - n/a
     - 0
     - n/a
   * - 056_top_chip_grid_ir
     - raja_das
     - 8_final with doubled M7 straps, sign-off ir only
     - +9.8 (flow)
     - 0
     - +7.9 (flow, FF)
     - n/a
     - 0
     - n/a
   * - 057_clean_signoff_first
     - cor, pkr, raja_das
     - clean make signoff-rev-a: COR and PKR SIGNOFF PASS, the top stopped by a make race
     - +2.9 (COR), +27.5 (PKR)
     - 0
     - +9.9 (COR), +10.5 (PKR)
     - n/a
     - 0
     - n/a
   * - 059_clean_signoff_rev_b
     - cor, pkr_b, raja_das_b
     - clean make signoff-rev-b: COR and pkr_b SIGNOFF PASS, raja_das_b FAIL (ir tool fault, area goal rounding)
     - +24.7 (pkr_b), +12.1 (top)
     - 0
     - +6.5 (pkr_b), +4.4 (top)
     - n/a
     - 0
     - 245,731 (top die)
   * - 058_clean_signoff_rev_a
     - cor, pkr, raja_das
     - clean make signoff-rev-a at 1d07e2d: COR and PKR SIGNOFF PASS, top SIGNOFF OPEN (ir, tool)
     - +2.9 (COR), +27.5 (PKR), +11.5 (top)
     - 0
     - +9.9 (COR), +10.5 (PKR), +2.8 (top)
     - n/a
     - 0
     - 255,970 (top die)
   * - 060_top_ir_retry
     - raja_das, raja_das_b
     - 8_final of d3a02b0, sign-off 1.6d ir only: PASS on both tops in the developers' build folder, without the partitions' current (064)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 061_shared_straps_rail_ends
     - raja_das, raja_das_b
     - 8_final with shared VSS straps and a rail-end pair; sign-off grid, routing, clocks, slack, electrical: PASS; ir PASS without the partitions' current (064)
     - +4.6 (top), +15.0 (top rev B)
     - 0
     - +5.9 (top), +1.9 (top rev B)
     - n/a
     - n/a
     - n/a
   * - 062_release_first_attempt
     - cor, pkr, raja_das
     - clean make signoff at ca844be: COR and PKR SIGNOFF PASS, top FAIL on ir (tool fault) and stale power sources; stopped in rev B
     - +2.9 (COR), +27.5 (PKR), +4.6 (top)
     - 0
     - +9.9 (COR), +10.5 (PKR), +5.9 (top)
     - n/a
     - 0
     - 255,970 (top die)
   * - 063_release_1_0
     - all five levels
     - clean make signoff at aab26d9 (release 1.0): COR, PKR, pkr_b SIGNOFF PASS, both tops SIGNOFF OPEN on the ir tool rows alone
     - +2.9 (COR), +27.5 (PKR), +4.5 (top), +24.7 (pkr_b), +15.0 (top rev B)
     - 0
     - +9.9, +10.5, +5.9, +6.5, +1.9
     - n/a
     - 0
     - 255,970 and 245,731 (top dies)
   * - 064_top_ir_readings
     - raja_das, raja_das_b
     - 8_final of aab26d9, sign-off ir only with the partitions' runs in and out of reach: 1.57% and 2.97% with them, 0.57% (rev A) and 0.73% (rev B) without
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 065_handoff_corners
     - all five levels
     - hand-off constraints of each mode at each corner on the final layouts of 20ea887: 30 of 30 hand-off checks PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 066_rev_b_id_eco
     - raja_das_b_eco
     - rev B's ID stepping ECO on rev B's final layout: one AND2 gate, three nets rerouted; SIGNOFF OPEN on the ir tool row alone
     - +15.0 (top rev B ECO)
     - 0
     - +1.9 (top rev B ECO)
     - n/a
     - 0
     - 245,731 (top die)
   * - 067_release_1_1
     - all five levels
     - clean make signoff at 3a17904 (release 1.1): COR, PKR, pkr_b SIGNOFF PASS, both tops SIGNOFF OPEN on the ir tool rows alone; 30 hand-off checks PASS
     - +2.9 (COR), +27.5 (PKR), +4.5 (top), +24.7 (pkr_b), +15.0 (top rev B)
     - 0
     - +9.9, +10.5, +5.9, +6.5, +1.9
     - n/a
     - 0
     - 255,970 and 245,731 (top dies)
   * - 068_view_corners
     - cor, pkr, pkr_b
     - view corner check on the developers' views: 3 of 3 PASS; fails on a slow view copied to fast and on a fast view written with two corners loaded
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 069_release_1_2
     - all five levels and the ECO
     - clean make signoff at 5e2acde (release 1.2): COR, PKR, pkr_b SIGNOFF PASS, both tops and the ECO SIGNOFF OPEN on the ir tool rows alone; stepping bench PASS; 30 hand-off checks PASS
     - +2.9 (COR), +27.5 (PKR), +4.5 (top), +24.7 (pkr_b), +15.0 (top rev B and its ECO)
     - 0
     - +9.9, +10.5, +5.9, +6.5, +1.9 (and +1.9)
     - n/a
     - 0
     - 255,970 and 245,731 (top dies)
   * - 070_macro_clocks_release_1_2
     - cor, pkr, pkr_b
     - macro clock pins of release 1.2's final layouts at SS, TT and FF: 28 pins PASS, slew at most 37.2 ps (SS), line buffer skew at most 0.33 ps; fails on a layout with a wclk moved onto the clock root
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 071_power_windows
     - all five levels and the ECO
     - power over one reading and between readings on release 1.2's layouts: 12 of 12 power checks PASS; idle macro activity 45.5 mW (COR), 30.4 (PKR), 212.5 (tops), over the 0.5 mW bar, which was off for these runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 072_macro_clocks_release_2_0
     - cor, pkr, pkr_b
     - macro clock pins and the slack of the paths at each macro, release 2.0's layouts against release 1.2's: 3 of 3 PASS; pins moved -0.6 to +55.2 ps at SS, slew at most 43.1 ps, line buffer skew at most 0.65 ps; least macro path slack +14.9 ps (COR capture hold, FF, est.); fails on a missing slack figure and on a layout with a wclk moved onto the clock root
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 073_release_2_0_layouts
     - all five levels and the ECO
     - settled layouts with gated macro clocks: COR and PKR SIGNOFF PASS, pkr_b FAIL on its frozen check alone (held to rev A's layout after scan insertion since, frozen PASS); tops' figure checks and timing with --record; rev B's final layout slack, clocks and electrical PASS after its slew and port skew misses
     - +13.8 (COR), +42.9 (PKR), +29.6 (pkr_b), +10.7 (top), +12.4 (top rev B), sign-off
     - 0
     - +9.8, +9.5, +9.6, +3.6, +2.2 (sign-off)
     - n/a
     - 0 (partitions)
     - 255,970 and 245,731 (top dies)
   * - 074_release_2_0
     - rev A and pkr_b (rev B's top and the ECO not reached)
     - clean make -k signoff at c7c1d36 (release 2.0), stopped at rev B's top layout by the session's end: COR, PKR, pkr_b SIGNOFF PASS, top SIGNOFF OPEN on the ir tool row alone; every own check of rev A PASS
     - +13.8 (COR), +42.9 (PKR), +10.7 (top), +29.6 (pkr_b)
     - 0
     - +9.8, +9.5, +3.6, +9.6
     - n/a
     - 0
     - 255,970 (top die)
   * - 075_crc_beat_header
     - raja_das, raja_das_b and the ECO
     - tops built again with the mended link ingress: rev A's first layout failed sign-off's clock slew at TT (62.1 ps at four registers), mended by resizing seven leaves in the ECO stage (48.7 ps); rev B's ECO search mended for the new netlist; --record runs of the tops' figures, with slack and clocks PASS
     - +3.9 (top), +6.4 (top rev B), +8.7 (ECO), sign-off
     - 0
     - +1.8, +4.4, +4.4 (sign-off)
     - n/a
     - 0 (router)
     - 255,970 and 245,731 (top dies)
   * - 076_release_2_1
     - all five levels and the ECO
     - clean make -k -j2 signoff at 7a1e04f (release 2.1): COR, PKR, pkr_b SIGNOFF PASS, both tops and the ECO SIGNOFF OPEN on the ir tool rows alone; every own check PASS, the power windows and macro clock checks after a rerun in the same clone (started before the layouts under -j2); 30 hand-off checks PASS
     - +13.8 (COR), +42.9 (PKR), +29.6 (pkr_b), +3.9 (top), +6.4 (top rev B), +8.7 (ECO)
     - 0
     - +9.8, +9.5, +9.6, +1.8, +4.4, +4.4
     - n/a
     - 0
     - 255,970 and 245,731 (top dies)
