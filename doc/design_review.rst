Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it. A second review added six cases
(S1 to S6). Further faults were found while writing the specification (N1 to
N11), and later in the RTL, the bench and our own checks, the protocol models
among them (R1 to R5).
Each row gives the failing case, the fix now in *Raja-DAS plan* or
*Raja-DAS ports and registers* (or in the RTL), and the test or run that is
to show it fixed. Bench runs are named by their run name, model tests are in
``tests/test_model.py`` and flow runs are recorded in ``runs/``. When the
rows up to N11 were written none of these tests or runs had been run, so
every row is open until its test or run passes. Rows N1 to N11 change the
plan, and they get the same review as the plan did.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR1
     - The column walk drained one link at a time at a beat a cycle, while a
       module sends a beat every two cycles. With 8-beat FIFOs a reading took
       6,160 cycles (4.4 us) against about 4,250 at the links' pace
     - blocking
     - each COR takes its two links in alternate slots, each walked west to
       east, and windows the first column of each half last. The FIFOs only
       cover the admission round trip
     - ``workload`` (reading cycles), ``slowlinks``
   * - DR2
     - Link 3 sends 19 data beats and ``tlast``. Without a rule every later
       pass of that link is 13 beats off and lockstep is lost
     - serious
     - framing by ``tlast``, short packets padded with bad zeros, beats past
       32 discarded, rows r-1 to r+1 flagged and the error counted
     - ``badpackets``
   * - DR3
     - Link 5 stops after packet 40 and admission waits forever. A core reset
       at pass 40 makes packets 40 to 63 count as rows 0 to 11 of the next
       reading
     - serious
     - row and layer in every beat, resynchronisation at row 0, layer 0
       after a reset or a lost frame, the silent-link timeout, two strobes
       queued and a third dropped and counted
     - ``deadlink``, ``core_reset``, ``strobes``
   * - DR4
     - The shift constraints held ``scan_en`` at 1 in the flow, so no gated
       register was timed in ``shift`` and hold misses would first show at
       sign-off at FF
     - serious
     - the flow times with ``scan_en`` free, and only the sign-off
       constraints of ``shift`` hold it at 1
     - flow timing of ``shift`` at FF, sign-off in ``shift``
   * - DR5
     - One reduction per stage allowed six full-adder levels. Sixteen rows
       give 6 x 83 ps plus overhead, 678 of 709 ps before any wire, and would
       push SLVT past 35%
     - serious
     - radix-4 Booth, at most four 3:2 levels or one carry-propagate adder
       per stage, the extra flops in the COR estimate, SLVT under 25% per
       level
     - placed timing at SS, SLVT share check
   * - DR6
     - The 2.0% and 1.0% split left a partition's M6 between the top's M7
       crossings in neither analysis. Over the calibration row 100 um
       segments drop 2.6% on top of both budgets
     - serious
     - M7 straps at most 30 um apart over partitions, each partition's IR
       run fed only at the crossings
     - COR and PKR IR runs with those sources, top IR run
   * - DR7
     - COR synthesizes to 75,000 cells at L = 2, the sizing rule picks L = 1
       and a reading takes 8,192 cycles (5.8 us)
     - serious
     - the rule stands, because the requirements set it. Counts come from
       the flow's own synthesis settings, and the throughput is restated for
       the chosen L
     - first-synthesis counts at each L
   * - DR8
     - Pixel (0, 0) and its three neighbours are bad, and interpolation
       divides by zero. Bad neighbours also entered crosstalk raw
     - minor
     - with no good neighbour the centre passes and is counted. A missing or
       bad neighbour takes the interpolated centre in crosstalk
     - ``badpixels``, model tests
   * - DR9
     - PKR at 95 x 140 um was 62.7%, COR 2 ended 12 um past the notch line
       in rev B, and the north-west block was checked against 0.96W
     - minor
     - derivation redone, COR 2 may cross the notch line because the notch
       starts above the south band, the north-west block fits 0.61W
     - floorplan derivation in the plan, floorplan check on both steppings
   * - DR10
     - Cycles per reading at 20,000 readings a second were given as 70,900
     - minor
     - 1.41 GHz / 20,000 = 70,500
     - none needed
   * - S1
     - The uplink stalls during reading A, B and C are queued and D is
       dropped. The modules still send D, and E takes D's samples under E's
       number and angle, one reading off for good
     - serious
     - a strobe count modulo 4 in link bits 47:46, advanced on every strobe,
       0 after a core reset. Packets with another tag are discarded
     - ``strobes``, ``uplink_stall``, model tests
   * - S2
     - Modules 2 and 5 lose power in one reading. The timeout ran only while
       a single link was awaited, so the reading never closed
     - blocking
     - the timer runs whenever a reading is open, the packer has room and
       one or more links hold up admission, and closes every such link
     - ``deadlink`` (two silent links)
   * - S3
     - Module 3 pauses 200 cycles before the CRC beat of a corrupt row 8,
       layer 0. Row 7 leaves first with its flag clear, and row 31 can miss
       its own error
     - serious
     - a row leaves only after all eight links gave the final status of rows
       r and r+1 of its layer (row 31 only itself)
     - ``latecrc``
   * - S4
     - Uplink outputs must be valid 438 ps after the ``clk`` port edge and
       ``tready`` 408 ps. A balanced tree from a west pin reaches them only
       after about 490 um of trunk and a partition tree
     - serious
     - clock latency budgets of 300 ps (uplink) and 270 ps (``tready``) for
       the output registers, which hang on early branches from a ``clk`` pin
       in the middle of the south edge. PKR's uplink registers sit on the
       first branch after its clock pin
     - top timing run, port budgets and latency of every port register
   * - S5
     - M7 straps every 30 um repeat with the COR step of 240 um in rev A and
       235 um in rev B, so COR 3 sees a 27.5 um end segment fed from one
       side, over three times the drop of the signed-off case
     - serious
     - straps placed at the same offsets from every COR instance's origin in
       both steppings, and COR's IR run fed at exactly those offsets
     - COR IR run, top IR runs of both steppings
   * - S6
     - ``cfg_rst_n`` falls just before a ``cfg_clk`` edge during a
       calibration write. The request register still captures 1 while some
       address bits are reset, and the core writes a wrong word
     - serious
     - both assertion and release pass the domain's two-flop synchronizer,
       and the minimum lengths include that delay
     - ``cfg_reset``, ``both_resets`` (a reset in each cycle of a transfer),
       sign-off clock-domain check
   * - N1
     - At L = 2 link 7 delivers the end of pass (row 6, layer 0) 20 cycles
       late. With a lag of six cycles the window of columns 63 and 0 of row 5
       is formed before the west COR's column 127 of row 6 exists. At L = 1
       any bubble does the same to an east neighbour
     - serious
     - the lag is counted in slots. Window slot s is formed when input slot
       s+6 leaves offset and gain, and the window drains after the second
       flush pass
     - ``slowlinks`` with irregular gaps, compared with the model
   * - N2
     - Strobe B is queued during A. Link 0 finishes A while link 5 is three
       passes behind, and link 0's next packet, row 0 of B, fails the tag
       check against A and is discarded, so link 0 is padded for all of B
     - serious
     - a link that has the final status of every pass of the open reading
       takes no beat until the next reading opens
     - ``strobes``, ``workload``
   * - N3
     - A calibration write waits behind a fill and ``cfg_rst_n`` pulses for
       four cycles. The front end then takes a read of ID, and the engine,
       finishing the old write later, acknowledges while the read's request
       is high. The read returns without being performed
     - serious
     - the engine drops a waiting access when its request falls and
       acknowledges only while it sees the request. An access already sent
       to a COR completes
     - ``cfg_reset`` (a reset while a write waits for a fill)
   * - N4
     - The link and strobe inputs have a minimum input delay of 0 ps.
       Captured on the balanced tree (about 250 ps at FF) they need about
       250 ps of hold delay on each of 433 bits, thousands of buffers in a
       20 um strip
     - serious
     - port inputs are captured on the early branches, about 80 ps at FF
     - top timing run, hold at FF
   * - N5
     - From the north-west control region, admission travels about 700 um to
       COR 3's far input pins and to link 7's FIFO. Two register stages give
       hops of about 350 um, over the 300 um a cycle allows
     - serious
     - the sequencer sits in the middle of the ingress strip, and the strobe
       is pipelined to it
     - top placement timing run
   * - N6
     - VDD and VSS straps each every 30 um but offset by 15 um leave one
       rail's end segments over a 222 um COR 21 um long and fed from one
       side, 21\ :sup:`2`/2 = 220 against 30\ :sup:`2`/8 = 113 between
       straps
     - serious
     - straps in VDD and VSS pairs with the outer pairs within half a pitch
       of each COR edge, and COR instances placed R0 or MX only
     - COR IR run with sources at the pair offsets, top IR run
   * - N7
     - At the 0.16 um\ :sup:`2` per cell used for COR, PKR at 99 x 140 um
       holds 8,498 um\ :sup:`2` at 61.3%, over its 60%
     - minor
     - PKR 102 x 140 um in rev A and 92 x 140 um at 66% in rev B, until
       synthesis gives the count
     - floorplan check on both steppings
   * - N8
     - Software clears RUN to load calibration while the gantry strobes three
       times. The modules advance their count by three, a chip that counts
       only accepted and dropped strobes does not, and every later packet is
       discarded for its tag
     - serious
     - the strobe count advances on every strobe pulse, whatever RUN is
     - ``strobes`` (strobes with RUN at 0)
   * - N9
     - Link 4 stops after the last data beat of row 31, layer 1 and no
       further strobe comes. No slot waits for admission, so the timer never
       runs and rows 30 and 31 of layer 1 never leave
     - serious
     - the timer also runs in the flush passes while a link owes the CRC
       beat of row 31, layer 1, and the last flush slot waits until no link
       owes it, so a reading ends only when every link's last status is in
       and a closure always names the reading the link collects. Such a
       closure errors that pass alone (rows 30 and 31 of layer 1 flagged),
       counts once in LINK_TIMEOUTS and not in LINK_ERRORS, and ends the
       packet, so that the module's next packet can start the next reading.
       Before the fix the next reading's timer closed the link under that
       reading's number, which the link, still in the last one, ignored
     - ``deadlink`` (link 3 leaves out the CRC beat of row 31, layer 1 in the
       first of three readings), link ingress protocol model
       (``link_ingress_fault1`` deadlocks without the rule)
   * - N10
     - Software lowers TIMEOUT from 4,096 to 100 while the saturating timer
       is at 2,000. An equality compare never fires, and the waiting links
       are never closed
     - minor
     - a link closes when the timer is at or above TIMEOUT
     - ``deadlink`` (TIMEOUT written during a wait)
   * - N11
     - A core reset alone sets the strobe count to 0 while the modules'
       counts stand at 2. Every packet is discarded for its tag and every
       reading times out on all links
     - serious
     - no fix in the chip, which cannot see the modules' counts. The
       interface requires the system reset that drives ``rst_n`` to reset
       them too
     - ``core_reset`` (bench modules reset their counts with ``rst_n``)
   * - R1
     - A module sends the first beats of a reading's row 0, layer 0 packet
       just before the sequencer has seen the reading's strobe. The ingress
       took them from the port, matched them to no reading and dropped them,
       so every link missed the packet's start, was padded and timed out,
       and every row header carried all eight error flags
     - serious
     - the ingress keeps a beat in its two-beat input buffer until the beat's
       reading is open or queued, and drops at once only what is left of a
       reading the link abandoned
     - every case run of the bench
   * - R2
     - At L = 3 a queue of four entries per COR writing one word a cycle
       overflows after 33 cycles under the uplink pattern
       ``000110111110001111101111100000100``. The plan had expected at most
       three words in a queue
     - serious
     - eight entries per COR queue and two writes a cycle, one to an even and
       one to an odd bank
     - exhaustive enumeration of the queues at L = 3, ``queue_room``
       assertion of the packer in every bench run
   * - R3
     - Both resets fall together at power-up and end at their old minimum
       lengths (32 ``clk`` cycles and 3 ``cfg_clk`` periods for ``rst_n``).
       The register engine leaves reset while the front end, reset only at
       the 5th ``cfg_clk`` edge, still drives an unknown request, and an
       unknown access reaches every COR
     - serious
     - ``rst_n`` held for at least 64 ``clk`` cycles and 6 ``cfg_clk``
       periods, so the front end's request is 0 before the core leaves
       reset. ``cfg_ack`` is 0 from the 5th ``cfg_clk`` edge of a cfg reset
     - four-state reset check on the chip netlist (both resets at minimum
       length), ``both_resets``
   * - R4
     - A part-select written at a variable position becomes a shift with a
       negative base once the RTL is read into a netlist, and the cycle
       simulator reads that base wrongly. In the mutant runs calibration
       entries 1 to 3 and some packer bank selects read back zero
     - serious
     - every such write is a compare per position, with constant part
       selects
     - mutant runs of sign-off, the pass with no mutant on
   * - R5
     - Link 0's module is silent for reading 0 while the uplink holds it
       open. Strobes 1 and 2 are queued, 3 and 4 dropped, and link 0, still
       waiting for a row 0 packet with tag 0, takes the first packet of
       strobe 4 into reading 0. A module four strobes behind does the same
       with its late packets after the timeout has closed its links
     - serious
     - no change in the chip. The interface states a system limit, under
       which no strobe may be issued while a module still owes a packet of
       the fourth strobe before it. The timing block and the modules
       guarantee it
     - link ingress protocol model, run with the limit. No bench run, since
       such traffic is outside the specification

Cases worked that held: the pin counts against the edges (273 west pins on
370 um, 409 south pins on 705 um, 131 uplink pins on the 185 um notch edge),
calibration banks read per slot at every L (at most two), line-buffer
capacity at every L, PKR's row store (16 slots of 128 words fill the 2,048
words) and its bank map for two reads and four new writes a cycle, the
derated calibration read (about 490 of 688 ps), the edge exchange of COR 0
and COR 1 in four cycles with two registers, the minimum reset lengths
against the synchronizers and the tree for each reset alone (both together
failed, see R3), the uplink backlog of 2 cycles per row at L = 2 against 16
row slots, and the rev B fit of both bands with 10 um channels.
