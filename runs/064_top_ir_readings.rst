Top: the two ir readings
========================

The tops' ir check had read two sets of figures on byte-identical layout files: 1.57% (VDD) and
2.97% (VSS) on the node at ``u_cor0``'s centre in every whole run and in clean builds, and 0.57%
to 0.73% at leaf clock buffers in ``--only ir`` runs in the developers' build folder
(*Top: IR check under sign-off 1.6d*, *Release sign-off, first attempt*). The check writes the
solver's script with each instance's power (``ir/VDD.tcl`` and ``ir/VSS.tcl`` in its output
folder), so we ran it on the layout of release 1.0 (commit aab26d9) twice, with the partitions'
own sign-off runs in reach and out of reach, and read the instance powers from each script.

- In reach: the clean build of release 1.0, which holds the partitions' whole runs in
  ``build/signoff_cor``, ``build/signoff_pkr`` and ``build/signoff_pkr_b``.
- Out of reach: a clone of aab26d9 whose ``build`` holds links to that build's level folders
  (``cor``, ``pkr``, ``raja_das`` and the rest) and no sign-off run folder.

::

   signoff run signoff/raja_das.toml --only ir -j 4 --out build/ir_probe_reach     (in reach)
   signoff run signoff/raja_das.toml --only ir -j 4 --out build/ir_probe_out       (out of reach)
   signoff run signoff/raja_das_b.toml --only ir -j 4 --out build/ir_probe_out_b   (out of reach)

Each took 11 minutes on four threads. The partitions' lines of the scripts' power list, and the
list's total over 44,729 instances (rev A) and 46,871 (rev B)::

   in reach      "u_cor0" "0.07957903138100181" ... "u_pkr" "0.049014924392032456"   total 0.3800 W
   out of reach  "u_cor0" "0.0" ... "u_pkr" "0.0"                                    total 0.0126 W

.. list-table:: ir check on the layouts of release 1.0
   :header-rows: 1

   * - Top
     - Partitions' runs
     - Partition power in the script
     - VDD
     - VSS
     - Worst node
   * - raja_das
     - in reach
     - 79.58 mW each COR, 49.01 mW PKR
     - 1.5674%
     - 2.9719%
     - ``u_cor0`` (203.868, 257.257)
   * - raja_das
     - out of reach
     - 0
     - 0.566%
     - 0.565%
     - ``clkbuf_leaf_1_clk`` (92.718, 183.33)
   * - raja_das_b
     - in reach (release 1.0 run)
     - 79.58 mW each COR, 49.01 mW PKR
     - 1.5676%
     - 2.9719%
     - ``u_cor0`` (203.868, 257.257)
   * - raja_das_b
     - out of reach
     - 0
     - 0.730%
     - 0.698%
     - ``clkbuf_leaf_12_clk`` (562.248, 15.39)

With the partitions' runs out of reach the check gives each partition instance no current and
says nothing of it. Its report notes only the feed points, and the run passes with the note that
nothing fails under the pending row. The out-of-reach runs give the low readings of the pending
rows to the node (0.57% at ``clkbuf_leaf_1_clk`` in rev A, 0.73% and 0.70% at
``clkbuf_leaf_12_clk`` in rev B), so those readings left the partitions' 380 mW out and counted
the top's own 12.6 mW alone. The developers' build folder held whole runs of COR and PKR from
before the top's RTL change of commit a206fec, whose recorded inputs (``rtl/raja_das.sv``,
``rtl/top/link_ingress.sv``, ``rtl/top/valid_pipe.sv``) are not the present RTL, so the check
took no power from them. A run of the levels check would have failed on those runs, but
``--only ir`` does not run it.

What follows for the rows and the documents:

- Every ir reading that put the worst node at a top cell in a run with partitions left the
  partitions' current out: the 0.57% to 0.73% of *Top: IR check under sign-off 1.6d*, and the
  1.28% on VDD at the control region's rail ends and the pass after the fix in *Shared straps
  and rail ends*. Those figures are the top's own cells' share alone, with no partition current
  on the straps. The readings of *Top: chip grid contract and IR share* came from runs that
  loaded the partitions, since their worst nodes lay at ``u_cor0``.
- The check with the partitions' power reads 1.57% and 2.97% on the one node at each
  partition's centre where it attaches the partition's whole current. The pending rows rest on
  that attachment alone. A partition draws its current over its M6 pins, and its own run, fed at
  the top's crossings, counts the drop in it.
- The strap drop (``make strap-drop``) stays the stand-in for the top's share, 0.71% (rev A) and
  0.74% (rev B) under the chip grid contract, with each partition's current drawn at its own
  crossings. With each partition's own run the sums stay within the 3% per rail of the
  specification (rev A: 1.41% and 1.46% with COR, 1.25% and 1.72% with PKR; rev B: 1.45% and
  1.49% with COR, 1.50% and 1.59% with PKR).

Not run: the check with the partitions' current spread over their pins, which the command does
not offer.
