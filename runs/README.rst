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
