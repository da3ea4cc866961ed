Top global route without overflow
=================================

After run 043 the top's global route left 282 tracks over the layer cuts,
all of them horizontal and all in the middle channel, on M2 (159), M4 (64)
and M6 (23). The tightest area, from (264.5, 177.8) to (266.8, 180.1) um,
read 115% of what detailed routing can fill (the router's log excerpts in
tools/, section *Top global route without overflow*). The tracks over sat in
two spots::

   x = 264 to 267 um     246 tracks   where the channel between COR1 and COR2 meets it
   x = 479 to 482 um      36 tracks   the low part beside the notch, east of its corner

We sorted the nets that the congestion report names by the registers and
pins they join. At x = 265 um the register buses of COR2 and COR3 (request
and answer, 160 of the 568 nets) ran side by side with the header records
to PKR, COR0's register bus and the relays. COR2's bus turned down over
COR2 there, and its first station stood in the same spot. Beside the notch
the wires from COR3's output station to PKR (56 nets) and COR3's answers
(30) shared a channel 2.8 um high. That station stood on the strip east of
COR2's input region, 50 um east of PKR's ``cor3_*`` pins, and its wires rose
up the channel between COR2 and COR3 rather than over COR2.

Fixes
-----

- COR0's register bus is the only one left in the middle channel, where
  COR0's pins face. COR1's and COR2's take the strip. COR3's runs along the
  middle channel to the notch's corner, down over COR2 on M7, and along the
  strip, so that it stays out of both the middle channel's low part and the
  strip's crowded west end.
- The output register of a COR whose rise to PKR lies over COR2's input
  region joins that region, straight under PKR's pins (COR2 and COR3). Its
  wires then rise over COR2 on M7.
- The incremental route after the stage's repair left 12 to 14 gcell edges
  in the strip one track over, by the repair's buffers at the stations. The
  level's hook after the global route (run 046) routes every net again when
  that happens.
- M2 keeps a quarter of its tracks for pins instead of a third, and every
  station is at least 6 um long. A relay packed into 3 um of the strip left
  an edge over at x = 72 um, which no cut on M2 cleared.

Two edges stay one track over, both in the strip, and each has free tracks.
Overflow is not zero, so the route that follows (run 047) went ahead of the
rule that we set for it.

Tries that made it worse: COR2's bus back in the middle channel (88 tracks,
85 of them there again), and link 0's relay down the west channel (15).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - First route (tracks)
     - After repair (tracks)
   * - 043
     - none
     - 246
     - 282
   * - t
     - buses of COR2 and COR3 along the strip
     - 13
     - not reached
   * - v
     - COR3's bus by the notch's corner, output stations under PKR's pins
     - 0
     - 12
   * - x
     - also 0.1 on M4
     - 4
     - 13
   * - w
     - also 0.25 on M2
     - 1
     - 14
   * - final
     - also 0.25 on M2, stations at least 6 um long, uplink pins inside the
       die (run 047)
     - 5
     - 2 (31 after the repair, 17 after the pads, then all nets routed again)
