The slice's slow clock pins: splits of its tree nets and a root buffer moved towards the clock port
===================================================================================================

The target
----------

The production stepping holds every clock pin to 90 ps of slew at SS while
its ECO may not touch the clock tree, so the base slice's tree must already
meet it. The slice of 0db9ee5 and of 95538e6 (``runs/signoff_grid_balance.rst``)
read, in ``scripts/checks/clock_slew.tcl`` on its sign-off parasitics::

   FAIL clock_slew blt_slice: 1 of 9113 clock pins over 90 ps at SS, worst 96.6 ps at clkbuf_leaf_21_sample_clk/A

and the next pins were the root buffer's input ``clkbuf_0_sample_clk/A`` at
88.9 ps, on the clock port's net, then tree pins at 70 to 72 ps.

Diagnosis
---------

``clkbuf_leaf_21_sample_clk`` hangs on ``clknet_1_0__leaf_sample_clk``,
driven by the BUFx12f ``clkbuf_1_0__f_sample_clk``; three of the net's five
loads lie 26.5 to 59.1 um from the driver, and the route runs on past a
dummy load of the tree builder. The tree stage judges the tree on the
placement estimate, which puts clock wires on M5; at global route, with the
wires on their real layers, that pin read 114.8 ps, and the other tree pins
72 to 77 ps (which routed at 70 to 72 ps). So the estimate that the flow
repairs against is the wrong one for this net, and the global-route
estimate finds it.

The root buffer's input sits 101 um from the clock port, and the port is
driven by the constraints' BUFx4_ASAP7_75t_R (the architecture's port
driver), so the port's net is slow by its length.

What was run
------------

Each attempt is the slice of 95538e6 rebuilt from its tree stage (the same
placement and tree) in a clone of its own at 4 threads, with the split at
global route (``flow/common/groute.tcl`` with ``eco/clock_split.tcl``), then
route and closure as ``make`` runs them. The slews come from an own
extraction of the final layout (``eco/extract.tcl``, which read the same
96.6 and 88.9 ps on the slice of 0db9ee5 as sign-off's parasitics did),
read by ``report`` of each clock pin's worst slew at SS. No ``signoff run``
was made on these layouts.

.. list-table::
   :header-rows: 1

   * - attempt
     - split
     - global route, setup / hold after repair
     - hold buffers added at global route
     - closure
     - worst clock pins, SS
   * - baseline (95538e6, ``make``)
     - none
     - +27.1 / +3.0 ps
     -
     - route left 10 slew and capacitance misses; round 1 (extracted +27.5 / +3.9 ps) kept with 0 router violations
     - 96.6 ps leaf_21, 88.9 ps root input
   * - v1, leaf nets only (committed in af2c58c)
     - ``clknet_1_0__leaf_sample_clk``: 3 of 5 loads behind ``clock_split14404`` at (56.1, 30.8)
     - +31.5 / +9.0 ps
     - 640
     - extracted +42.8 / +5.9 ps; round 1 kept (+43.3 / +9.5 ps), 0 router violations, 0 misses; the same at 4 and at 8 threads
     - 83.7 ps leaf_21, **90.2 ps root input** (over by 0.2 ps)
   * - v2, leaf nets and the port's net, one buffer in front of the root
     - as v1, and ``clock_split14405`` at (70.7, 105.4), 101 um from the port
     - +49.3 / +9.9 ps
     - 504
     - route left 10 slew and capacitance misses; round 1 left 154 router violations after three passes (clusters near (50, 100), (60, 40) and (60, 10)) and was not kept; final layout = routed, 10 misses
     - not measured on the final layout
   * - v5, leaf nets and the port's net, a buffer midway to each of the port's two loads
     - as v1, and ``clock_split14405`` at (80.7, 138.4) for ``delaybuf_19_sample_clk/A`` (15.1 um), ``clock_split14406`` at (70.7, 105.4) for ``clkbuf_0_sample_clk/A`` (101 um)
     - +33.4 / +3.2 ps
     - not counted
     - extracted +38.1 / +2.4 ps with 10 misses; round 1 left 71 router violations after three passes and was not kept; final layout = routed, 10 misses
     - 84.1 ps leaf_21, then 73.2 ps; root input under 69.5 ps
   * - root move with v1's leaf split (committed after the build of af2c58c)
     - the root ``clkbuf_0_sample_clk`` moved 26.0 um north, from 101.0 to 75 um of the port (``move_clock_roots_toward_ports``), then v1's split
     - +31.5 / +3.2 ps
     - 17
     - extracted +39.7 / +1.5 ps with 10 misses; round 1 kept (+37.5 / +8.9 ps), 0 router violations, 0 misses
     - **81.3 ps** leaf_21 (``PASS clock_slew``), root input under 71.7 ps

v1 also raised the slice's hold-buffer share from 5.18% to 5.51% (the
limit is 8%) and left SLVT at 10.1%; the root move gave 5.74% (3,347
buffers) and SLVT 10.1%. The root move was first tried with the root placed
at (60.0, 90.0) by hand: the same closure, 81.9 ps worst, 73.9 ps at the
root's input; the committed script placed it at (59.9, 91.7) by its rule.

Diagnosis of the attempts
-------------------------

The leaf split (v1) cures the pin it aims at. It lengthens the tree under
the root by one BUFx12f on that branch; the root's load changes, and the
port's net, which v1 leaves alone, moves from 88.9 to 90.2 ps.

Both splits of the port's net (v2, v5) brought the slews under the limit
but cost the layout: the route stage left 10 slew and capacitance misses,
as it does in the baseline, which the closure's first round repaired, and
that round's reroute of the repaired nets then left router markers (154, 71) that three passes over
the same nets did not clear, so the closure rejected the round. The
markers lay in clusters, not along the clock nets, and were not traced
further.

A weakness of the closure found here: after a rejected round, the round's
own layout read ``0 slew and capacitance violations`` (v2: ``closure before
round 2: setup 43.3 ps, hold 4.8 ps``; v5: setup 37.3, hold 9.1 ps), and the
loop then ended and kept the routed layout with its 10 misses, instead of
routing that round's layout again. The flow is unchanged in this respect.

The root move
-------------

The port's net is slow by the resistance of its 101 um of wire behind the
constraints' BUFx4_R, which a stronger port driver would not mend; the
tree builder put the root at the tree's centre, between its two children
at (51.2, 86.5) and (52.1, 42.3). Moved 26 um towards the port on the north
edge, the root drives its children over about 17 and 61 um instead of 29
and 31 um, behind its own BUFx12f; the port's net shrinks to 75 um. At
global route the root's input read 90.8 ps in the estimate, against
116.5 ps without the move, and the routed 73.9 ps or less. The global
route's hold repair needed 17 buffers, against 640 with v1 alone.

What was kept, and what limits it
---------------------------------

v1 is in the build of af2c58c (``flow/blt_slice/groute.tcl`` sets
``clock_split_limit`` to 100 ps and leaves ``clock_split_ports`` at 0),
whose slice reads 90.2 ps at the root's input in sign-off's parasitics,
over by 0.2 ps. The root move is committed after that build
(``clock_root_distance`` of 75 um in ``flow/blt_slice/groute.tcl``) and
passes the check outside make. ``signoff run signoff/blt_slice.toml`` on
that layout, outside make (its own folder, 4 jobs), read::

   SIGNOFF PASS blt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +31.5 ps at SS, hold +8.9 ps at FF, IR 0.62% and a clock skew
of 67.4 ps. No ``make signoff`` has built it, and the top has not been
built on that slice. The production ECO of that slice, outside make
(``make build/blt_slice_prod/final.gds`` and ``signoff run
signoff/blt_slice_prod.toml``, 4 threads), routed both rounds with 0
router violations and read::

   SIGNOFF OPEN blt_slice-prod (not signed off): 29 passed; open: electrical

with 3 data pins over 90 ps at SS (worst ``hold12888/A`` 92.7 ps, then
``_38462_/C`` 91.3 ps), no clock pin among them, setup +30.1 ps and hold
+3.9 ps at FF with the stepping's 10 ps of hold uncertainty; SLVT 10.1%,
hold buffers 5.74%. The production slice of the ``make signoff`` of
af2c58c had 6 pins over and a spacing violation
(``runs/signoff_slice_split.rst``). The port driver stays BUFx4_R in the constraints, as the
architecture names it, although the top drives each slice's clock pin with
a BUFx12f of its own. A non-default rule of wider M4 on the port's net was
not possible: the kit's M4 width table allows 0.024 um and then 0.12 um
only.
