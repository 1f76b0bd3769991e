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

In the clean build of ceef46b
-----------------------------

``make -j2 signoff`` from an empty build folder at ceef46b (8 threads) ran the
top's ECO on its engineering top, whose routed layout missed hold by
21.5 ps (``runs/zouk_blt_clock.rst``, variant B). Under the production
constraints it started at -26.5 ps of hold with 2,577 pins over 90 ps at SS:

::

   eco_start: setup WNS -2.0 ps, TNS -2.4 ps, hold WNS -26.5 ps, TNS -2975.0 ps
   [INFO RSZ-0034] Found 1555 slew violations.
   [INFO RSZ-0039] Resized 798 instances.
   [INFO RSZ-0038] Inserted 1068 buffers in 1428 nets.
   [INFO RSZ-0046] Found 892 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 657 hold buffers.
   eco: 1725 cells added, 629 resized, 56 moved (largest move 1.288 um)

170 resized cells found no room within the move limit and got their old
sizes back. The route of the 4,353 changed nets stopped once at a pin
without access point (``u_ahb_regs.select[3]$_SDFF_PN0_/SI``), and in its
new session fell from 33,044 markers to 58 and ended at 65. The first pass over the 40 nets at those markers
began at 509 and stood at 126 after 25 iterations, when the run was stopped
to keep the session's time for the sign-off of what was built; the top's
production revision was therefore not finished, and ``make signoff`` did not
reach ``scripts/signoff.sh``.

Not run or not met
------------------

- The top's production revision of neither 951cc08 nor ceef46b exists: the
  route of the changed nets alone ends with 35 (trial) and 65 (ceef46b)
  markers, and passes over the nets at the markers make it worse. More
  iterations, or a wider set of nets routed again around the markers, are
  the next attempts.
- The top's share of touched instances, moves and frozen items have not been
  measured on a finished production top, and its sign-off has not run. By the
  ECO's own counts the run of ceef46b touched 2,410 cells (1,725 added, 629
  resized, 56 moved), 6.8% of the 35,374 cells of its engineering top
  (``scripts/checks/slvt_share.tcl``'s count), over the stepping's 6%; the
  trial on 951cc08 touched 2,020. Fewer touched cells (a smaller slew margin
  at the top, or the repair limited to the pins over 90 ps) go with the
  route's convergence as the next attempts.
