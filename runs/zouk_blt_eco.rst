Production-stepping ECO of the top
==================================

The top's ECO is ``eco/eco.tcl`` and ``eco/route.tcl``, as for the slice
(``runs/blt_slice_eco.rst``), run by ``make eco`` after the slice's, with the
production slice's views (``BLOCK_VIEWS``). The production slice keeps the
engineering abstract byte for byte, which the rule checks with ``cmp``, since
the top's database holds the engineering abstract.

Trial on the top of 951cc08
---------------------------

A copy of the routed top of 951cc08, with the production slice that the ECO
made of the slice of 951cc08, at 4 threads:

::

   eco_start: setup WNS 2.7 ps, TNS 0.0 ps, hold WNS 0.6 ps, TNS 0.0 ps
   [INFO RSZ-0034] Found 1473 slew violations.
   [INFO RSZ-0039] Resized 662 instances.
   [INFO RSZ-0038] Inserted 1110 buffers in 1365 nets.
   [INFO RSZ-0046] Found 593 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 344 hold buffers.
   eco: 1454 cells added, 524 resized, 42 moved (largest move 1.288 um)
   eco: 3562 nets changed

Under the production constraints 2,172 of the top's pins were over 90 ps at
SS before the repair. The repair took 111 s. Twenty-one resized cells found
no room within the move limit and got their old sizes back, most of them
scan flops of the register slices.

The detailed route of the 3,562 changed nets stopped twice at the pin
access stage, each time about ten minutes in, at scan enables of the
register slices beside new cells:

::

   [ERROR DRT-1231] Pin g_port\[5\].u_smp.in_ready$_SDFF_PP0_/SE does not have access point
   [ERROR DRT-1231] Pin g_port\[7\].u_sti.out_data\[117\]$_DFF_P_/SE does not have access point

Restarted within the same session after each stop, with the stuck net's
wires taken away, the router began at 66,483 markers; the same restart had
left the top's closure round at 28,239 markers from its 8th to its 64th
iteration (``runs/closure_reroute.rst``), so this trial was stopped. In a
new session for each restart, as ``eco/eco.mk`` now runs it, the route began
at 30,054 markers and reached 35 by its 30th iteration:

::

   30054 3501 2485 719 363 223 135 89 66 60 50 44 44 35 35 35 35 68 41 39 39 38 38 37 34 56 38 38 36 35 35

The pass over the 20 nets at those markers started at 225 and stood at 74
after four iterations, when the trial was stopped. The passes do not mend
this route; the markers that the route of the clean build leaves are in the
sign-off record of that run.
