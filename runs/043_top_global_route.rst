Top global route
================

The top routes on M1 to M7, and the partitions keep M1 to M6 inside their
outlines, so a top wire crosses a partition only north to south on M7 and
runs east to west only in the strips and channels. The first global route
after the clock tree asked for up to 269% of the tracks in the middle
channel between x = 100 and 350 um, about 65,000 tracks over capacity in
all. Every path from the control region to the south band, COR1's 81 outputs
to PKR, the header records and the register buses shared that 9.9 um channel.
We made four changes, and the overflow fell step by step:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Over capacity (tracks)
     - Where
   * - l
     - none
     - about 65,000
     - middle channel, x 100 to 350 um
   * - m
     - control paths to the south band and COR outputs to PKR along the
       strip (run 040)
     - 668
     - middle channel west of COR0
   * - o
     - PKR 4 um inside the core's notch edge, uplink port buffers beside
       their pins
     - 1,246
     - channel between COR0 and PKR (COR0's pipeline register)
   * - p
     - no register between COR0 and PKR (run 041)
     - 136
     - strip
   * - q
     - router's noise cure off
     - 13 (195 after repair)
     - strip at x = 100 to 250 um
   * - r
     - layer cuts M2 0.3 to M7 0.05, PKR's own views
     - 8 (56 after repair)
     - strip at x = 240 um
   * - final
     - relays and the register buses of COR2 and COR3 back in the middle
       channel (run 040)
     - 246 (282 after repair)
     - middle channel at x = 265 um

Two traps came up on the way. The router's cure of noise from switching
neighbours put 12,881 buffers on wires that cross the partitions on M7, in the
channels beside them, and the route after repair stopped on congestion
that was too high. No sign-off limit asks for it, so the floorplan turns it
off (``disable_noise_repair``). The uplink's 131 port buffers were
placed 40 um down the channel between COR2 and COR3, and their wires ran
twice through the 3 um gap at the notch. They now stand in rows between PKR
and the notch edge.

In the final run no gcell edge is short of real tracks. 282 tracks stay over
the layer cuts after repair, and the tightest spot is 115% of what detailed
routing can fill, in the middle channel where the channel between COR1 and
COR2 meets it. Run r had 56 over the cuts, but its set-up, with the relays
and all register buses along the strip, placed at +6.9 ps once and missed by
447 ps after a small move of the stations (run 040).
The total wire length is 819,514 um.

Timing after global route
-------------------------

.. list-table:: After the stage's repair, flow constraints
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - SS
     - -296.5
     - -26,118
     - +15.8
   * - FF
     - -45.0
     - -3,002
     - +10.0

Nearly all of the SS figure is ``scan_en`` into the ``cfg_clk`` registers
(about -297 ps). The constraints cover it with the clock crossing's maximum
delay of one core period, while the input delay counts from the mean clock
arrival of about 510 ps. Without scan paths, 2 endpoints miss, by 13.5 and
8.6 ps:

.. code-block:: text

   g_register_bus[3].u_request_pipe stage 1 -> stage 2            -13.5
   lnk2_tdata[*] -> g_link[2].u_ingress.held_beat[*][*]             -8.6

The link inputs carry hold buffers: with 5% OCV on a latency of about 510 ps
and a minimum input delay of 0 from the mean arrival, hold repair put about
3,550 buffers in at the clock tree and 5,000 at global route.

Detailed routing was not run, because timing is not met and the balance of
the clock tree needs striking again on routed wires (run 042).
