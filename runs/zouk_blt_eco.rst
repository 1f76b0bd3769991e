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

On the closed top of b02246c
----------------------------

The engineering top now ends with three closure rounds of the same scripts
under the base constraints (``runs/zouk_blt_closure_eco.rst``), which repair
its data nets to 90 ps at SS, and its ECO runs two rounds. At the top the
ECO bars BUFx2, BUFx3 and BUFx4 as wire buffers, keeps every register's
size, takes HB1xp67 alone for hold with a 10 ps setup margin, and sizes the
drivers of slow output ports. One run at 8 threads, on the production
slice of 20d75df, each round on the flow's extraction of the one before:

.. list-table::
   :header-rows: 1

   * - round
     - cells added / resized / moved
     - setup WNS at SS
     - hold WNS at FF (10 ps uncertainty)
     - pins over 90 ps at SS
   * - start (closed top)
     -
     - +4.7
     - -1.5
     - 7
   * - 1
     - 55 / 3 / 2 (largest move 0.162 um)
     - -7.2 (``u_slice_7/scan_out[0]`` to ``scan_out[28]``, mode shift)
     - +1.4
     - 2
   * - 2
     - 5 / 2 / 0
     - +11.2
     - +3.0
     - 2

Round 1 took 32 minutes (its route restarted once at a pin that lost its
access point), round 2 20 minutes. Left over 90 ps: ``sto_data[615]``
(113.0 ps) and its driver's output ``output2281/Y`` (109.9 ps): the output
buffer is a BUFx2, and a BUFx4f in its place found no room within the 1 um
allowed on each axis, so the script gave it its old size back.

``signoff run signoff/zouk_blt_prod.toml --record -j 14`` (47 minutes):

::

   FAIL  slack        36 of 39 items passed
           fail pending/output_setup/*: nothing fails under the pending row zouk_blt-prod:slack:output_setup/*: remove the row
           fail pending/setup/*: nothing fails under the pending row zouk_blt-prod:slack:setup/*: remove the row
           fail pending/hold/*: nothing fails under the pending row zouk_blt-prod:slack:hold/*: remove the row
   OPEN  electrical   11 of 13 items passed
           fail slew/shift/SS: 2 pins over; worst sto_data[615] 0.113 ns (at most 0.09), output2281/Y 0.1099 ns (at most 0.09)
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 65.184 ps (at most 60), sto_data[258]$_DFF_P_/CLK; 4 of 6045 pins over
   OPEN  ir           0 of 2 items passed
   OPEN  levels       0 of 1 items passed
           fail blt_slice: build/signoff/blt_slice_prod/report.json says OPEN [open: listed at the block's level]
   PASS  frozen       5 of 5 items passed
   PASS  drc          3 of 3 items passed
   figures: ... setup_slack_ns=0.009582 hold_slack_ns=0.002784 ...
   SIGNOFF FAIL zouk_blt-prod (not signed off): 25 passed; failed: slack; open: ir, clocks, electrical, levels

Setup (+9.6 ps) and hold (+2.8 ps with the stepping's 10 ps of hold
uncertainty) pass at every corner in both modes; the slack group failed
only on the three pending rows of the misses of 20d75df, which are removed.
The clock slew at TT is the engineering top's (the ECO may not touch the
tree), the electrical row is the two pins above, ``levels`` reads the
production slice's OPEN verdict, and IR is the command's ``tool:`` row.

The project's checks on the production top: 64 of 38,624 instances touched
(0.17%: 60 added, 4 resized, 2 moved, none removed), largest move 0.162 um
at ``output1573``; the 8 slices and both supply nets (144,307 shapes)
unchanged; SLVT 5.9%; hold buffers 6.48% of cell area.

Not run or not met
------------------

- The production tops of 951cc08 and ceef46b were not finished (their
  routes ended with markers, above); that of 20d75df missed setup by
  89.7 ps (``runs/release_candidate.rst``). The production top of the closed
  top of b02246c is the current one.
- Two pins of the production top stay over 90 ps at SS (above), where the
  move limit leaves no room for a stronger output buffer.
