Production-stepping ECO of the slice
====================================

The production stepping raises the hold uncertainty from 5 to 10 ps and
tightens the data-net transition at SS from 120 to 90 ps
(``constraints/blt_slice_prod.sdc``, read after the base constraints). The
ECO is ``make eco``: ``eco/eco.tcl`` repairs the routed engineering slice,
legalises the new and resized cells and routes them globally, and
``eco/route.tcl`` routes in detail. The runs below are on the engineering
build of bc80e70, copied to a folder of their own because the engineering
slice was being built again, at 4 threads.

Starting point
--------------

Under the production constraints the engineering slice held setup and hold,
but 1,239 data pins were over 90 ps at SS, up to 134.8 ps, and hold at FF
fell from +8.2 to +3.2 ps. Thirteen clock pins were over 90 ps too, up to
143.0 ps at the macro clock buffers' inputs. OpenSTA holds a propagated
tree's pins to the design's transition limit, and the stepping leaves the
tree as it is, so those pins stay over in the production revision (the
engineering slice of 951cc08, with its macro clocks fed every 40 um, has two).

Repair
------

``repair_design`` on the extracted parasitics with a 5% slew margin found
508 nets over 85.5 ps, resized 203 cells and inserted 490 buffers in 457
nets. The buffers sped up 29 hold paths, down to -15.1 ps at a window
macro's ``wd_in``, which 36 hold buffers mended; setup needed nothing. A
20% margin had taken 2,902 cells, 7.3% of the instances, past the
stepping's 6%. Every cell that was there stays locked while the new cells
are legalised, and then each resized cell may move 1 um on each axis. Seven
resized cells found no room and got their old sizes back:

::

   eco: u_result_stage.read_select\[1\]$_SDFFE_PP0P_ finds no room as SDFHx2_ASAP7_75t_R within the move limit, and is SDFHx1_ASAP7_75t_L again
   eco: hold12166 finds no room as BUFx3_ASAP7_75t_R within the move limit, and is BUFx2_ASAP7_75t_R again
   eco: 526 cells added, 196 resized, 55 moved (largest move 0.973 um)
   eco: 1444 nets changed

Routing
-------

The global route is incremental: only the 1,444 nets whose pins changed got
new global routes. The detailed router did not converge over kept wires,
and each attempt below was stopped:

.. list-table::
   :header-rows: 1

   * - nets whose wires were taken away
     - markers at the first iteration
     - markers when stopped
   * - the 1,458 changed nets (an earlier legalisation)
     - 7,959
     - 41 after 36 iterations, 70 minutes
   * - the 1,444 changed nets and 3,735 whose M1 global routes cross a
       changed cell
     - 15,714
     - 92 after 14 iterations
   * - every data net, the 910 clock nets kept
     - 14,311
     - 98 after 6 iterations, 39 of them on M4
   * - every signal net
     - 13,724
     - 11 after 44 iterations, then one iteration ran past 14 minutes

The last attempt is what ``eco/route.tcl`` does, stopped at 20 iterations,
with the nets at the router's markers routed again. At 20 iterations 17
markers were left, 12 of them spacing and shorts against the obstructions of
``g_memory[1]``'s state macros, at their pin edge:

::

   violation type: Metal Spacing
   	srcs: inst:g_memory\[1\].u_half_memory.u_state_high.u_macro net:net15340
   	bbox = (62.6300, 11.9520) - (62.6350, 11.9700) on Layer M2

The first pass over the ten nets named there rose to 157 markers and stood at
62 after five iterations, when it was stopped for time. Every signal net's
detailed wires therefore change, along global routes that stay as they were
wherever pins did not change. The specification's frozen items (outline,
pins, macros, power grid and clock tree cells) are untouched, but routing
does not change on the touched nets alone, as the stepping asked.

The changed cells crowd that pin edge: twenty of them (hold buffers resized
to ``BUFx3``, two new ``HB4xp67`` delay cells and new wire buffers) stand
within 3.5 um east of ``g_memory[1]``'s high state macro. Keeping new cells
out of a band in front of the macros' pin edges while they are legalised is
the next step; it was not tried.

Results
-------

The figures are the ECO session's own extraction, timed with the production
constraints one corner a session, for the layout routed once (20
iterations, no pass over the markers).

.. list-table::
   :header-rows: 1

   * - figure
     - engineering slice, production constraints
     - production slice
   * - setup WNS, SS / TT / FF
     - +27.1 / +130.8 / +200.6 ps
     - +22.9 / +126.0 / +197.5 ps
   * - hold WNS, SS / TT / FF
     - +16.7 / +8.7 / +3.2 ps
     - +12.0 / +5.7 / +1.9 ps
   * - data pins over 90 ps, SS
     - 1,239, worst 134.8 ps
     - 120, worst 115.9 ps
   * - data pins over 90 ps, TT / FF
     - 52 / 39
     - 10 / 4
   * - clock pins over 90 ps, SS
     - 13, worst 143.0 ps
     - 13, worst 142.2 ps
   * - instances touched
     -
     - 722 of 39,673 (1.82%): 526 added, 196 resized, 55 moved
   * - largest move
     -
     - 0.973 um
   * - hold buffers, share of cell area
     - 6.55% (3,841)
     - 6.54% (3,877)
   * - SLVT share
     - 10.0%
     - 10.1%
   * - router markers
     - 0
     - 17

The own checks on the production database against the engineering one:

::

   PASS eco_touch blt_slice: 722 of 39673 instances touched, 1.82% (at most 6%): 526 added, 196 resized, 55 moved; largest move 0.973 um at u_working_set.g_writeback_select\[1\].select_q\[3\]$_SDFFE_PP0P_ (at most 2 um); 0 removed
   PASS eco_frozen blt_slice: 10 macros and 2 supply nets (45415 shapes) against the start, unchanged

Setup and hold stay non-negative at every corner, and the share of touched
instances, the largest move, the hold-buffer and SLVT shares hold. The
transition target is not met: 120 data pins stay over 90 ps at SS. The
repair times the nets that it creates without wires (EST-0027, wire load
models), and the detailed route, which takes every net again, lengthens
others; the worst, ``_39561_/C`` at 115.9 ps, was 118.6 ps before the ECO.
A second repair on the routed layout's extraction would take most of them,
at the cost of another detailed route.

Sign-off
--------

``signoff run`` of ``signoff/blt_slice_prod.toml``, with its paths pointed at
the copies, ``--only frozen,timing,placement,routing,grid,macros -j 3``:

::

   PASS  placement    4 of 4 items passed, 24 s
   FAIL  grid         5 of 7 items passed, 42 s
           fail connected/VDD: 2 pins and shapes are cut off: u_result_stage.read_select[11]$_SDFFE_PP0P_/VDD, ...
   PASS  frozen       5 of 5 items passed, 92 s
   FAIL  electrical   7 of 13 items passed, 201 s
           fail slew/func/SS: 133 pins over; worst clock_macro_buffer_8/A 0.1422 ns (at most 0.09), ...
   PASS  slack        42 of 42 items passed, 202 s
   PASS  macros       11 of 11 items passed, 301 s
   FAIL  routing      4 of 10 items passed, 372 s
           fail shorts: 4 shorts: VDD to VSS on M1 at 43.578 16.740 um, ...
   PASS  clocks       10 of 10 items passed, 483 s
   PASS  sdc          22 of 22 items passed, 484 s
   SIGNOFF FAIL blt_slice-prod (not signed off): 10 passed; failed: grid, routing, electrical; ...

The frozen logic, clock tree, pins, pin order and outline pass, and so do
slack in both modes at every corner, clocks, constraints and exceptions. Electrical counts the 120 data and 13
clock pins. Routing fails on the 17 markers, and grid and routing on a
resized flop whose old size came back flipped: a failed legalisation had
left it in R0 where it stood in MX, so its rails met the wrong supplies.
``eco/eco.tcl`` now restores each resized cell's orientation with its place;
that change has not been run.


Not run or not met
------------------

- The layout keeps 17 router markers, so the production slice is not clean,
  and routing does not change on the touched nets alone.
- The 13 clock pins over 90 ps stay, since the tree is frozen.
- The top's ECO was not run: the slice's route alone took about 50 minutes
  at 4 threads without converging, and the top has five times the cells.
- The sign-off command was run only on the checks listed above, on
  ``--only``, so the function, decks, power and drop checks and the record
  were not run on the production slice.
- The marker passes of ``eco/route.tcl`` and the orientation fix of
  ``eco/eco.tcl`` were not run to the end.


On the slice of 951cc08, with pin-edge bands and changed-net routing
--------------------------------------------------------------------

The ECO ran again on a copy of the engineering slice of 951cc08 at 4 threads
(20.5 minutes in all, 13 minutes 50 s of them in the detailed route), with
two changes to the scripts of the runs above. ``eco/eco.tcl`` puts a hard
placement blockage 3.5 um deep in front of each kit macro's pin edge while
the new cells are legalised, and takes the blockages away after; the cells
already there stay. ``eco/route.tcl`` then routes only the nets whose pins
changed (``flow/common/reroute.tcl``); every other wire stays as it was.

::

   eco_start: setup WNS 27.5 ps, TNS 0.0 ps, hold WNS -1.1 ps, TNS -1.1 ps
   [INFO RSZ-0034] Found 267 slew violations.
   [INFO RSZ-0039] Resized 74 instances.
   [INFO RSZ-0038] Inserted 267 buffers in 236 nets.
   [INFO RSZ-0032] Inserted 28 hold buffers.
   eco: 10 bands in front of the kit macros' pin edges
   eco: 295 cells added, 72 resized, 18 moved (largest move 0.844 um)
   eco: 737 nets changed
   eco: 737 changed nets are routed again, 0 of them still with detailed wires
   eco: 0 router violations
   eco_final: setup WNS 28.3 ps, TNS 0.0 ps, hold WNS 2.1 ps, TNS 0.0 ps

The route converged with no marker, and routing changed on the 737 touched
nets alone. Data pins over 90 ps at SS fell from 501 to 24, the worst
``wire14933/A`` at 297.5 ps, whose route detours round a state macro
column (``runs/closure_reroute.rst``); the ECO now inserts buffers along such
routes before its repair, which has not run in an ECO yet. The slice's
abstract written from the production database equals the engineering one
byte for byte, and its timing view at SS reads a clock insertion of 209.8 to
295.3 ps (209.6 to 297.1 in the engineering view). The sign-off command has
not been run on this copy; the production revision that the flow of ceef46b
builds is signed off in the record of that run.


A second round, and drivers sized on their extracted wires (trial on ceef46b)
-----------------------------------------------------------------------------

The production slice of ceef46b kept 21 pins over 90 ps at SS after the one
round (its sign-off record, ``runs/zouk_blt_signoff.rst``). The ECO's own
report of the routed result, ``reports/eco_final.electrical.rpt``, lists the
same 21, so they came from the round's own routes and not from a difference
between extractions:

::

   place9404/A                            90.00  104.41  -14.41 (VIOLATED)
   g_channel[0].u_noise_tracker.s2_variance[1]$_DFF_P_/D   90.00  102.89  -12.89 (VIOLATED)
   clkbuf_leaf_21_sample_clk/A            90.00   96.55   -6.55 (VIOLATED)
   _47472_/Y                              90.00   96.32   -6.32 (VIOLATED)
   ...
   _35387_/B2                             90.00   90.26   -0.26 (VIOLATED)

A second round of ``eco/eco.tcl`` and ``eco/route.tcl`` from that database,
on its own extraction and with the same 5% slew margin, at 8 threads:

::

   [INFO RSZ-0034] Found 20 slew violations.
   [INFO RSZ-0038] Inserted 10 buffers in 20 nets.
   eco: 10 cells added, 0 resized, 0 moved (largest move 0.000 um)
   eco: 18 changed nets are routed again, 0 of them still with detailed wires
   eco_final: setup WNS 27.4 ps, TNS 0.0 ps, hold WNS 4.4 ps, TNS 0.0 ps

Fifteen pins stayed over, 14 of them with the very slews they had
(``place9404/A`` 104.41 ps again): the repair judges a net by its own estimate
of the route, which read those nets under the limit, and left them alone.
Their routes are kept, so their drivers are what can change. The ECO now
gives the driver of each pin still over the limit on the extracted wires the
next stronger size of its cell (a faster threshold voltage at the largest
size), and times it again on the same wire, up to four times; sequential
cells and the clock tree's cells keep their sizes. The same second round with
that step:

::

   eco: round 1 of the drivers' sizes: 7 drivers stronger
   eco: round 2 of the drivers' sizes: 1 drivers stronger
   eco: round 3 of the drivers' sizes: 1 drivers stronger
   eco: round 4 of the drivers' sizes: 1 drivers stronger
   eco: 10 cells added, 7 resized, 5 moved (largest move 0.905 um)
   eco: 38 changed nets are routed again, 0 of them still with detailed wires
   eco: 0 router violations
   eco_final: setup WNS 27.3 ps, TNS 0.0 ps, hold WNS 4.3 ps, TNS 0.0 ps

   clkbuf_leaf_21_sample_clk/A            90.00   96.56   -6.56 (VIOLATED)
   hold12888/A                            90.00   92.34   -2.34 (VIOLATED)

Two pins are left. ``clkbuf_leaf_21_sample_clk/A`` is on the frozen clock
tree: its net ``clknet_1_0__leaf_sample_clk`` runs 60 um from a BUFx12f to
it past a CKINVDCx20 dummy load of the tree builder, and read 58.2 ps on the
clock tree stage's estimate. ``hold12888/A`` hangs on a scan flop's ``QN``
(``u_swapper.in_beat[64]``, SDFHx3), whose size the ECO does not change. The
round took 8 minutes 10 s of routing. ``eco/eco.mk`` now runs two rounds on
the slice, each in a folder of its own (``build/blt_slice_prod/roundN``), a
cell that an earlier round moved is not resized again, and the top runs one.
A cell's move is still at most 1 um on each axis against the engineering
layout. The sign-off command has not been run on this trial; the production
slice of the release build is signed off in its record.
