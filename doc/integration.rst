Zouk-BLT integration notes
==========================

``zouk_blt`` is delivered as a hard block of 641.52 x 331.56 um in ASAP7. It
holds eight hardened ``blt_slice`` macros (145.04 x 145.26 um each) in two
rows of four, the AHB-Lite register file and a two-entry register slice on
every bus. It is routed on M1 to M7, and its LEF blocks those layers over the
whole outline, so the chip can route over it on M8 and M9 only. Two revisions
are delivered with the same outline, pins, macros, power grid and clock tree:
the engineering stepping at the base limits, and the production stepping,
which a timing ECO repairs under 10 ps of hold uncertainty and a 90 ps
transition limit. Only the engineering slice is signed off (see Open
items). The figures below are those of release 1.0: the build of commit
e0aa790 by ``make signoff`` and its ``make handoff``
(``runs/release_1_0.rst``), unless a figure names another build.

Hand-off files
--------------

``make handoff`` writes each revision's files to
``build/handoff/REVISION/LEVEL/``, with REVISION ``engineering`` or
``production`` and LEVEL ``zouk_blt`` or ``blt_slice``. The production files
are built from the ECO's databases (``make eco``). None of these files is
kept in the repository, except the pin order as ``doc/pin_order.csv``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.odb``
     - the routed OpenROAD database
   * - ``LEVEL.gds``
     - the layout, the top's with the slices' layouts inside it and the
       SRAM macros as empty cells, as the kit ships no layout for them
   * - ``LEVEL.lef``
     - the abstract, with every routed layer blocked over the outline
   * - ``LEVEL.v``
     - the final netlist, in which the top instantiates ``blt_slice``
   * - ``LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the timing abstract in mode ``func``, one corner per file
   * - ``LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the level's own nets, extracted as the flow and the
       sign-off extract them
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode, as the timer resolves them on the
       routed layout
   * - ``pin_order.csv``
     - the top's south-edge pins in order (top only)

ASAP7 has one set of extraction rules, so the three SPEF files of a level
hold the same values. The SDC files open with ``set_units -time ps
-capacitance fF``, and every time in them is in ps. Each names a register
near the mean clock arrival over all three corners as its port budgets'
reference, where the sign-off chooses one at each corner, so slack read with
these files can differ by a few ps (on the slice of 47bfe1b, +27.4 ps with
them against +26.2 ps in its sign-off run, on the same parasitics). The production SDC files add the stepping's hold uncertainty
and transition limit.

Clocks
------

Both clocks come from the chip, enter on the north edge and are
asynchronous to each other. The block has no clock generator or divider.

.. list-table::
   :header-rows: 1

   * - port
     - mode ``func``
     - mode ``shift``
     - registers
   * - ``sample_clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - slices, port register slices, configuration copy, status collection,
       scan chains 0 to 32
   * - ``hclk``
     - 2.0 ns (500 MHz)
     - 10 ns
     - AHB-Lite register file, scan chain 33

The chip's tree must bring both clocks to the block's pins with the
insertion below already inside the block. These are the earliest and latest
clock arrivals at the registers, from the clock pin with no driver, on the
hand-off's parasitics and the slices' hand-off views, with the 5% derates
(``report_clock_latency -include_internal_latency``, written by ``make
handoff`` as ``zouk_blt_latency_CORNER.rpt`` from
``scripts/handoff/latency.tcl``). They include each slice's own tree from its
Liberty view (209.8 to 297.5 ps at SS behind the slice's clock pin). Figures
of the engineering revision (rising edges), from ``make handoff`` on the
build of e0aa790; the production revision keeps the same tree.

.. list-table::
   :header-rows: 1

   * - corner
     - ``sample_clk``
     - ``hclk``
   * - SS
     - 489.9 to 670.7 ps
     - 82.5 to 110.9 ps
   * - TT
     - 372.7 to 509.3 ps
     - 63.1 to 87.3 ps
   * - FF
     - 307.2 to 421.5 ps
     - 51.9 to 74.1 ps

The earliest ``sample_clk`` arrival is at an output register of the south
strip (``sto_data[295]`` at SS, ``g_port[2].u_sti.out_data[93]`` at FF) and
the latest at SS and TT inside a slice, behind its clock pin (375.3 ps at SS
at ``u_slice_0``) and its own tree; at FF the latest is a register of the
south strip (``g_port[6].u_sto.out_data[128]``). Balance the
chip's tree to the table above. The timing abstract's
``min_clock_tree_path`` and ``max_clock_tree_path`` of ``sample_clk`` do not
agree with it: on the release candidate of 20d75df, 333.3 to 715.1 ps at SS, 254.0 to 298.2 ps at TT and 206.0
to 439.9 ps at FF, the rise and fall values far apart, since
``write_timing_model`` takes some sinks through a slice without the slice's
own tree (``runs/handoff_views.rst``).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - assertion
     - release
     - minimum length
   * - ``sample_rst_n``, active low
     - asynchronous, at any time
     - through a two-flop synchroniser in the top and in every slice
     - 16 ``sample_clk`` cycles
   * - ``hresetn``, active low
     - synchronous to ``hclk``
     - on an ``hclk`` edge, by the AHB-Lite system
     - 4 ``hclk`` cycles

Each reset acts on its own domain only. The block asks for its configuration
again after ``sample_rst_n``, and the register file returns to its reset
values after ``hresetn`` (the design specification, Clocks, resets and
modes). ``sample_rst_n`` closes every ready and valid port and ``sto_last``
at once, so its
path to those ports is bounded by one sample cycle plus the port's budget
and has no hold check. Its other paths must settle within one sample cycle.

Ports and budgets
-----------------

Every bus between the slices and the fabric leaves on the south edge, and
AHB-Lite, clocks, reset and scan enter on the north edge. The budget is the
time the chip may use outside the block, in each direction. An input may
arrive up to its budget after the clock edge and an output gives the chip
its budget before the next edge, both counted from the mean clock arrival at
the top's registers (the SDC names a register near that mean as the
reference pin). The minimum delay is 0 ps at every port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - mode ``func``
     - mode ``shift``
   * - ``smp_valid``, ``smp_first``, ``smp_data``, ``smp_ready``
     - ``sample_clk``
     - 390 ps
     - 3,000 ps
   * - ``res_valid``, ``res_data``, ``res_ready``
     - ``sample_clk``
     - 450 ps
     - 3,000 ps
   * - ``sti_*``, ``sto_*``
     - ``sample_clk``
     - 550 ps
     - 3,000 ps
   * - ``h*`` (AHB-Lite), ``scan_in[33]``, ``scan_out[33]``
     - ``hclk``
     - 900 ps
     - 3,000 ps
   * - ``scan_en``, ``scan_in[32:0]``, ``scan_out[32:0]``
     - ``sample_clk``
     - 390 ps
     - 3,000 ps

The block was timed with a ``BUFx4_ASAP7_75t_R`` driving every input and
5 fF on every output. The chip's own drivers and loads replace these once
the block is read through its timing abstract.

Timing abstract
---------------

``zouk_blt_SS.lib``, ``_TT.lib`` and ``_FF.lib`` model the top in mode
``func``, and the chip times the block's ports with them. Each was written
in an OpenROAD session of its own with one corner loaded, from the extracted
parasitics read back from the written SPEF, and from the top's constraints
without ``set_driving_cell``. Written with a driving cell on the clock port,
or with several corners loaded, a view takes that cell's delay or the slow
corner's clock to output into every arc. The top's abstract is built on the
slices' abstracts of the same revision, written the same way.

``write_timing_model`` writes every arc nominally, without the constraints'
5% derates, and a clocked output's arc from its latest path alone
(``runs/slice_views.rst``). From commit e718998 on, the slice's views are
corrected with the slice's own derated timing: each input's checks, each
output's arc for late delays, and a second file per corner
(``blt_slice_CORNER.min.lib``) for min delays, read with ``read_liberty
-min``. The top's abstract, which has two clocks, is not corrected: it
carries the model's nominal arcs. Apply the chip's own derates to its delay
arcs, and allow for its checks carrying none (on the slice, the derates
moved the checks by 9 to 14 ps at FF and 16 to 24 ps at SS) and for its
outputs' early arrivals, which can lie 20% below the arc.

The abstract has no mode ``shift``. Shift at 10 ns with 3,000 ps budgets is
timed with the netlist, the SPEF files and ``zouk_blt_shift.sdc``, or flat
with the slices' netlists and SPEF files (``read_spef -path u_slice_N``).
Timing read through the abstract leaves out the paths inside the block, whose
misses are listed under Open items.

Pin order
---------

``doc/pin_order.csv`` lists the 2,584 pins of the south edge from west to
east, with the slice that owns each bit, its direction, its x position at
the pin's centre and its layer. It was written by
``scripts/handoff/pin_order.tcl`` from the routed top of 6de4098; the same
script on the closed top of b02246c and on both revisions of e0aa790 (``make
handoff``) writes it unchanged. Every pin is on M5
at the die's edge, 0.24 or 0.288 um from the next, on the M5 track grid.
Slice 0 is at the west and slice 7 at the east, and slices ``2c`` and
``2c+1`` share the span of column ``c``. Each slice has 323 pins, in the
order sample (27), result (34), state-in (131) and state-out (131). Each bus
starts with its handshake (valid, ready, then ``smp_first`` or ``sti_last``
or ``sto_last``) and then runs from data bit 0 eastwards.
The 159 north-edge pins lie on M5 between x = 261.1 and 380.4 um.

Supplies and IR drop
--------------------

The block has one supply, ``VDD``, and one ground, ``VSS``, at 0.7 V at TT.
Its pins are the M7 straps of its grid, 0.288 um wide and vertical over the
whole height (y = 1.07 to 330.49 um). Each net has a strap every 10.8 um,
each ``VDD`` strap 0.096 um east of a ``VSS`` strap (59 ``VDD`` and 60
``VSS`` pin shapes, as the sign-off command reads them). The chip's M8
straps must land on them.
At the workload of the top-level testbench, the block draws 627.9 mW at TT,
including the slices' own runs' power (``signoff run`` of the top of
e0aa790).

The specification limits static IR drop to 3% a rail in all, and the
project gives 1.5% of it to the slice and 1.5% to the top, both counted
from the top's M7 pins. The slice reads 0.62% (``signoff run`` of the slice
of e0aa790), and the top's grid drops 1.530% at the slices' pins and 0.332% at its own
cells (``scripts/checks/ir_split.py`` on the build of e0aa790), 2.152% in all with the slice's share.
The sign-off command reads 2.94% on VDD and 3.39% on VSS, with each slice's
current on one node (its ``tool:`` row). That leaves 0.85% of the 3% to the
chip by the split check's figures, and none by the command's; the top's own
1.5% is exceeded by 0.03 points.

Scan
----

In mode ``shift``, ``scan_en`` is 1 and both clocks run at 10 ns. Every flop
is a scan flop except the synchronisers' stages. The chains are stitched by
location. ``SDFHx1`` has only an inverted output, so each stage inverts a
shifted bit.

.. list-table::
   :header-rows: 1

   * - chain
     - scan ports
     - clock
     - flops
   * - slice ``i``, chain 0
     - ``scan_in[4i]``, ``scan_out[4i]``
     - ``sample_clk``
     - 1,590
   * - slice ``i``, chains 1 to 3
     - ``scan_in[4i+1]`` to ``[4i+3]``
     - ``sample_clk``
     - 1,591 each
   * - top, ``sample_clk``
     - ``scan_in[32]``, ``scan_out[32]``
     - ``sample_clk``
     - 5,693
   * - top, ``hclk``
     - ``scan_in[33]``, ``scan_out[33]``
     - ``hclk``
     - 340

The 34 chains hold 56,937 flops, and the scan shift simulation on the top's
sign-off netlist shifts through all of them at their lengths (``scripts/scan_shift.sh`` on the build
of e0aa790).

Estimates
---------

The window and state SRAMs (``fakeram_256x64``, ``fakeregfile_128x64``) have
typical views only, which every corner reads with a 10% derate. Every timing
figure on a path into or out of an SRAM, and so the slices' abstracts and
the top's, is an estimate. Power and IR drop count 3.0 mW for each
``fakeram_256x64`` and 2.0 mW for each ``fakeregfile_128x64``, so they are
estimates too. The kit ships no layout for these macros, and their cells are
empty in the GDS.

Open items
----------

Only the engineering slice is signed off. These misses are listed in
``signoff/pending`` and under Open work in the README, with the figures of
release 1.0 (the build of e0aa790).

.. list-table::
   :header-rows: 1

   * - item
     - engineering
     - production
     - limit
   * - top setup and hold
     - setup -1.8 ps at ``sto_last[0]``; hold +5.7 ps
     - setup -2.6 ps at ``sto_last[0]``; hold +3.1 ps with 10 ps of hold uncertainty
     - 0
   * - top data transition, SS
     - passes
     - 2 pins over 90 ps, worst 98.6 ps (``sto_data[615]``)
     - 120 ps, 90 ps
   * - top clock slew, TT
     - 70.9 ps at 1 pin
     - 70.9 ps at 1 pin
     - 60 ps
   * - clock pins at SS
     - slice 1 pin (96.6 ps); the top passes (86.4 ps)
     - frozen tree
     - 90 ps
   * - slice data transition, SS
     - passes
     - 7 pins over 90 ps, worst 96.5 ps
     - 120 ps, 90 ps
   * - IR drop, top and split
     - top 1.530% at the slices' pins (the command 3.39% with each slice lumped), 2.152% in all
     - the same grid
     - 1.5% a level, 3% in all
   * - flat timing
     - passes (setup +4.7 ps at SS, hold +5.7 ps at FF)
     - passes (setup +4.9 ps at SS, hold +3.1 ps at FF)
     - 0
   * - sample-clock skew across the hierarchy
     - 124.5 ps at SS, 82.4 ps at FF
     - 126.1 ps at SS, 82.1 ps at FF
     - 100 ps

The top's figures were timed with the slices' views that ``make all``
writes, which the hand-off's slice views equal in recipe: one corner a
session, from the written SPEF, without ``set_driving_cell``.
