COR: congestion at the bank channel mouths
==========================================

A trial global route of COR after its clock tree (M2 to M6, every layer's capacity cut by 25%)
left 368 tracks of overflow on 0.9% of the die. The tightest spot was the bottom of the third bank
channel, where the wires of two banks leave the channel. The global router's tightest area read
114% of what detailed routing can fill, from (128.8, 61.6) to (131.1, 63.8) um. On M6 the demand
was 189,658 of 499,974 tracks (37.93%), with 202 tracks over in total and at most 2 on one
horizontal edge. Both lines are in the router's log excerpts in tools/ (section *COR: congestion
at the bank channel mouths*).

We tried soft placement blockages at a density of 50% over the mouth of each bank channel, from
4 um below the bank row to 8 um into the channel. Overflow fell, but the placement lost the
timing goal, so we took them out again.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - WNS after placement (ps)
     - WNS after tree (ps)
     - WNS at global route (ps)
     - Overflow (tracks)
     - Die above 100%
   * - open channel mouths
     - -27.4
     - +0.8
     - -4.3
     - 368
     - 0.9%
   * - mouths at 50% density
     - -56.0
     - +13.9
     - -11.0
     - 311
     - 0.4%

Each line is one draw of the placer. Most of the overflow is on M6, which also carries the supply
straps and pins. The global route was a trial in a scratch script, not a stage of the flow, and no
detailed route ran.
