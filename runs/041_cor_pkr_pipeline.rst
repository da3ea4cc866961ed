COR-to-PKR pipeline from the placed distances
=============================================

The RTL gave COR0 and COR3 two stages to PKR and COR1 and COR2 one. We set the
stages from the placed pins and the paths the wires take:

.. list-table::
   :header-rows: 1

   * - Path
     - Route
     - Length (um)
     - Top registers
   * - COR0 ``out_*`` to ``cor0_*``
     - straight across the channel between COR0 and PKR
     - 2.4
     - 0
   * - COR1 to PKR
     - down the west channel, along the strip, up over COR2 on M7
     - about 540
     - 1
   * - COR2 to PKR
     - down its channel, along the strip, up over COR2
     - about 350
     - 1
   * - COR3 to PKR
     - down its channel, along the strip, up over COR2
     - about 280
     - 1

COR0's pins face PKR's across a channel of 2.4 um, which has no rows. A
register there would sit in the middle channel, and its 81 wires would run
down the channel and back up: the first try with one stage overflowed that
channel by 1,079 tracks. The others take one register each, at the middle of
the path. With the strip routes each hop is at most about 270 um.

PKR's queues take each COR's stream with its own fixed delay, and PKR's port
bench replays rows with delays of 0, 3, 6 and 9 cycles. COR0's stream now
reaches PKR one cycle ahead of the others.

Bench and synthesis
-------------------

The twelve bench runs passed with the committed RTL and with the change
(``build/top_layout``, sources and cases from the commit, own object folder):

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs passed
   * - committed (one stage each)
     - 12 of 12
   * - COR0 none, the others one
     - 12 of 12

Verilator lint of the top gives three warnings more than the committed RTL:
``clk``, ``rst_n`` and ``scan_en`` of ``valid_pipe`` are unused in COR0's
instance, which has no stage. We reviewed and kept them. Synthesis of the top
gives 27,171 cells, 8,518 registers and 4,585 um2, with an estimated slack of
-27 ps.
