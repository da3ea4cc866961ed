Top placement: control region and stations
===========================================

The top's own logic lives in the strips and channels around the five
partitions: the ingress strip along the south edge, the west channel, the
middle channel between the bands, and the control region (CTL) west of COR0.
A scratch placement of the netlist with per-link broadcasts missed by 232 ps
on 126 endpoints. The register file and the sequencer had been spread
between the ingress strip and the middle channel, and the pipeline registers
of the long paths sat bunched at one end of their paths::

   u_register_file.cor_reply[1][8] -> u_register_file.pair_sum[0][16]   -232.3
   release_seen -> u_sequencer.free_this                                 -124.7
   cor_in[0][12] -> u_cor0/in_sample[2]                                   -97.8
   u_reset_tree_core.trunk_n -> u_reset_tree_core.branch_n[4][0]          -63.0

Fixes
-----

The floorplan now draws regions (``flow/raja_das/regions.tcl``), found by
query of instance names:

- The register port, sequencer and header tracker stand in the control
  region. Naming the registers alone was worse (-956 ps), because the logic
  between them spread over the die. Each cell of logic now joins the region
  whose registers take all it drives, or else give all it reads.
- Each link's ingress unit keeps to the lower rows of the strip over its
  pins. Without this, links 0 and 1 drew their FIFOs toward COR0 across COR1.
- COR inputs stand under each COR's input pins, COR0's in the upper half of
  the middle channel.
- Each stage of a long pipeline (relays to the links, link events back,
  slots, register bus, COR outputs to PKR, slot release, the control reset
  branch) gets a station at an even step along its path. A hop that starts or
  ends at a partition pin counts 0.6, because the partition uses part of that
  cycle inside. Stations move along the path until they find room.
- The wide paths from the control region to the south band (link events,
  slots, COR1's register bus) run down the west channel and along the strip,
  and COR1 to COR3 outputs run along the strip and rise to PKR over COR2 on
  M7 (see run 043). The relays to the links and the register buses of COR2
  and COR3 take the middle channel, where their hops are shorter: along the
  strip link 7's relay hops were 430 um, and a placement missed by 447 ps.

The buffers that repair_design puts on 300 to 400 um hops are sized for slew
only. After placement the top therefore runs ``repair_timing`` twice, with a
legal placement between the two rounds, and then moves the uplink port
buffers next to their pins. This uses a hook in the common placement stage
that only the top defines.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - scratch
     - none
     - -232.3
     - -5,937
     - 126
   * - a
     - control region, registers only
     - -956.3
     - -77,534
     - 704
   * - c
     - logic joins by fanout
     - -309.1
     - -15,146
     - 163
   * - e
     - also by fanin, link regions
     - -292.5
     - -3,179
     - 40
   * - h
     - stations for relays, slots, register bus
     - -73.4
     - -394
     - 9
   * - i
     - timing repair after placement
     - +38.5
     - 0
     - 0
   * - final
     - new netlist (run 041), PKR's own views, strip routes
     - +24.8
     - 0
     - 0

Figures are the flow's own at SS with ideal clocks, 5% OCV and the flow
constraints, without scan paths. All runs up to i used the netlist of the
commit that registers the broadcasts per link, with a trial PKR view. The
final run uses the netlist of run 041 and PKR's views from its layout. Each
run is one draw of the placer, and small moves of the stations changed the
result by 50 ps and more: the same set-up with the trial PKR view gave
+0.6 ps, before the 0.6 rule for partition hops -42 ps, and with the register
buses of COR2 and COR3 along the strip -53 ps. No other seed was tried.
