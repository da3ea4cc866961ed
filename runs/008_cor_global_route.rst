COR: a lane for the read crossbar and line buffers off the M5 tracks
===================================================================

Run 007 left 368 tracks of global-route overflow at the foot of COR's bank row, most of it on M6.
The congestion report named the nets, and they are the read crossbar: the word of each bank is
steered to the correction lanes by gates that sit at the mouths of the second and third bank
channels, 50 um apart, so every crossbar net runs along the foot of the bank row::

   _013507_: _052784_/Y (87.9, 62.2) -> remap6497/C (138.5, 57.6)
   _010671_: bank[4]/rd_out[4] (125.2, 62.8) -> remap6318/A1 (130.7, 58.8)

The line buffers stood 2.16 um below the bank row, right under both mouths. They block M1 to M4,
so over their 8.36 um width the crossbar had a lane of 2.3 um on M2 and M4, and M6 above them.
Blockages at the channel mouths, as in run 007, keep cells out but leave that lane as it was.

Fix
---

- The line buffers stand 8.64 um (32 rows) below the bank row, which leaves the crossbar a lane of
  M2 and M4 over each of them. A soft placement blockage keeps the lane free of cells in global
  placement. A partial blockage stopped the check of the placement, since it covers the rows' taps.
- Global routing cuts each layer by its own share: 0.25 on M2, which serves the pins of M1, 0.15 on
  M3 and M4, and 0.1 on M5 and M6, which carry no cell pins here and whose straps are counted as
  blockages already. The stock 0.25 everywhere left 36 tracks on the old floorplan with M6 at 0.1,
  and 164 on the new one with M6 at 0.25.
- The first detailed route (four rounds, 32 s) did not close: 441 markers, 432 of them along the
  pin edge of the east line buffer, "more nets than tracks" and "pins or wires hemmed in". Its M4
  pins stand 144 nm apart, and the M5 track at x = 119.340 ran through all of them (pins at 119.330
  to 119.354), so the router dropped every pin's via onto that one track. The west buffer's pins
  fell between two tracks and had 6 markers. The floorplan now steps each buffer out by whole sites
  until its pins clear the M5 tracks by 6 nm or more, which moved the east one 0.162 um east.
  The banks' pins stand 288 nm apart and routed clean with tracks through them.

.. list-table::
   :header-rows: 1

   * - Floorplan and capacity cuts
     - Overflow (tracks)
     - On M6
     - Tightest area
     - WNS at global route (ps)
     - Router violations
   * - buffers 2.16 um below the row, 0.25 on all layers (run 007)
     - 368
     - 240
     - 114%
     - -4.3
     - not run
   * - buffers 2.16 um below, M6 at 0.1
     - 36
     - 5
     - 121%
     - -3.6
     - not run
   * - buffers 8.64 um below, 0.25 on all layers
     - 164
     - 91
     - 110%
     - +1.9
     - not run
   * - buffers 8.64 um below, soft lane, cuts of 0.3, 0.2, 0.2, 0.15, 0.1
     - 5, then 3 after repair
     - 2
     - 120%
     - -19.5, then +6.6
     - 441 (east buffer)
   * - as above, buffers clear of the M5 tracks (the flow now)
     - 4, then 3 after repair
     - 1
     - 120%
     - -23.1, then +13.6
     - 0

The WNS pairs are before and after the stage's repair on global-route wires. The slack moves by
10 ps and more from one draw of the placer to the next (two seeds of the 8.64 um floorplan gave
+7.7 and +16.8 ps after the tree), so the overflow is the figure that this run compares. We also
tried lanes of 5.4 and 12.96 um (252 and 159 tracks at 0.25) and of 10.8 um (5 to 13 tracks with
per-layer cuts), and a hold margin of 5 ps instead of 10 in the stage's repair, which still added
1,449 hold buffers against 1,533 and did not change the overflow.

What is left
------------

The global route ends with 3 tracks over the cut capacity on 3 gcell edges, and the router
reports free tracks on every one of them (the router's log excerpts in tools/, section *COR: a
lane for the read crossbar and line buffers off the M5 tracks*). Two are on the pin edge of the
east line buffer, where a gcell lies half over the buffer, and one at the mouth of the second
channel. No gcell edge is short of real tracks, and the detailed route closes with no violation,
so we let these stand. No setting that we tried took them to zero: more rounds of the global
router, a second full route after repair, and cuts from 0.05 to 0.3 on single layers all left 2
to 13. The congestion picture (``build/cor/images/5_grt_congestion.png``)
comes from the viewer's own global route in ten rounds, whose counts differ from the router's.
