Top early check on the placed layout
====================================

We ran ``signoff run signoff/raja_das.toml --early build/raja_das/placed.def``
on the placement of run 040 (the netlist of run 041, COR's and PKR's views
from their own layouts). It fails in one check::

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   FAIL  sdc          19 of 21 items passed
         fail input_delay/func: scan_in[83]: no [[timing.port]] gives input_ns (the SDC has [0, 4.5] ns as written at SS)
         fail output_delay/func: scan_out[83]: no [[timing.port]] gives output_ns (the SDC has [0, 4.5] ns as written at SS)

``scan_in[83]`` and ``scan_out[83]`` belong to the chain on ``cfg_clk``. The
functional constraints give them the register port's 4.5 ns, and no port
limit covers them. The other scan ports escape the check, because their setup
is a false path in this mode, but only toward ``clk``. With the two false
paths written for every clock (``-from [get_ports scan_in*]`` and ``-to
[get_ports scan_out*]``), a scratch copy of the constraints and of the
configuration gave ``SIGNOFF PARTIAL`` with all five checks passing. The
committed constraints are unchanged, so the early check of the top still
fails until they are.
