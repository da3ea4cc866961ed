PKR: a gap between the bank pairs
=================================

PKR's eight row banks stand in two rows of two mirrored pairs, each pair's pin edges facing a
channel of write and read logic. In the first placement the two pairs of a row stood back to
back, and every queue had to reach every bank across them, since the bank map spreads each COR's
words over all eight banks. The worst path ran from the queue of COR3, at the east edge, to the
write register of bank 4 at the far west, about 80 um with weak repeaters::

   g_queue[3].u_queue.granted_pointer[0] -> u_store.g_bank[4].ram_write_data[54]   -98.41
   u_arbiter.select_address[44]                                                     -66.45

We moved the two pairs of each row 14.04 um apart, so that the crossbar from the queues to the
write registers has a place between the four pin channels, and moved the block 6 um closer to the
west edge, which keeps the uplink strip at the east edge 22 um wide. The die, the pins and the
utilization stay the same.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - WNS (ps)
     - TNS (ps)
     - Placed utilization
   * - pairs back to back
     - -98.4
     - -1,817
     - 65.3%
   * - pairs 14.04 um apart
     - +23.0
     - 0
     - 65.3%

Both runs are single draws of the placer (seed 1), after ``repair_design`` without
``repair_timing``. They used a scratch copy of the flow that allowed the four scan chains of 1,802
flops, which the committed flow refuses, so they stand until PKR has eight scan ports.
