Sign-off of the routed slice
============================

Fourth run
----------

The slice of 7332b77's floorplan and clock layers, with the core for 1.07
times the synthesised cells (f1f01d5) and the closure's ECO round.
``signoff run signoff/blt_slice.toml --record`` gave:

::

   OPEN  electrical   7 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   SIGNOFF OPEN blt_slice (not signed off): 26 passed; open: electrical

Setup is +26.2 ps at SS and hold +8.2 ps, with 0 DRC and 0 router
violations, LVS, IR drop (0.59%, 4.1 mV), mutants (30 of 30, 19 of 20 in
control logic), coverage, gate simulation, equivalence and crossings passing.
The only open item is 14 slew pins at SS (3 at TT and FF), up to 143.0 ps:
three macro clock buffers' inputs, the state macro's clock pins and one leaf
buffer on clock nets, which the closure's ``repair_design`` leaves alone, and
nine data pins of 123 to 135 ps whose wires the closure round's detailed
route made longer than its repair had estimated. The clock tree's latency is
281 ps and its skew 63 ps; port skew 23.4 ps, clock slew 43 ps. Power at the
workload is 76.1 mW, of which 61.4 mW in the macros.

The project's own checks on this layout: SLVT 10.0% and hold buffers 6.55%
of the cell area (3,841) pass, the four-state simulation and the scan shift
through all four chains pass, and utilisation is 55.4% routed (52.0% placed)
against 52% +- 2, which stays listed. The macros are clocked -18.2 to
+54.7 ps from their launching registers at the tree stage (estimated wires),
outside the plan's 20 ps, against -3.1 to +12.8 ps at 680e49e. Since then
the clocks moved to M4 and M5 and a macro buffer that moves up the tree
stands halfway to its new driver; which of the two made half B's window
macros late was not separated.

Third run, with the larger core
-------------------------------

The slice was built again with the state macro rows and clock layers of
7332b77, the core of 3b597a5 (sized for 1.21 times the synthesised cells) and
the closure's ECO round of 36fc59f (runs, State macro rows and clock layers;
Closing the routed slice). That core was given up afterwards, since the
placed slice read 48.9% against the plan's 52%.
``signoff run signoff/blt_slice.toml --record`` first gave SIGNOFF FAIL on a
hold miss of 0.8 ps, the result bus registers' port skew and the clock slew
of five result stage entries, which the pending rows did not yet name. With
those rows, the second run gave:

::

   OPEN  electrical   7 of 13 items passed
   OPEN  slack        40 of 42 items passed
   OPEN  clocks       5 of 10 items passed
   SIGNOFF OPEN blt_slice (not signed off): 24 passed; open: electrical, slack, clocks

.. list-table::
   :header-rows: 1

   * - figure
     - second run (680e49e)
     - third run
   * - setup slack, SS
     - -130.7 ps
     - +17.9 ps
   * - hold slack, FF
     - -198.6 ps
     - -0.8 ps (``res_ready`` to the result register slice's clock gate)
   * - slew over 120 ps, SS
     - 848 pins, worst 638 ps
     - 14 pins, worst 256 ps, all on clock nets
   * - clock slew, TT
     - 307 ps at 26 pins
     - 62.7 ps at 5 pins (at most 60 ps)
   * - port skew, SS
     - 56.5 ps at 1 register
     - 66.9 ps at 32 of 562 registers (at most 55.6 ps)
   * - clock latency, skew
     - 351 ps, 292 ps
     - 296 ps, 143 ps
   * - utilisation
     - 54.8%
     - 52.3%
   * - static IR drop
     - 0.86%
     - 0.77% (5.4 mV)
   * - power at the workload
     - 76.3 mW
     - 76.0 mW
   * - outline
     - 145.044 x 145.260 um
     - 149.634 x 149.850 um

Mutants (30 of 30, 19 of 20 in control logic), coverage, gate simulation,
equivalence, crossings, DRC, LVS, routing and IR drop passed. The remaining
misses all sit on the register tree: seven leaf buffers driven by one delay
buffer over a wide net, the state macros' clock pins, and the branch that
clocks the result bus registers late. A tree with a buffer every 60 um
(``-distance_between_buffers 60``) took the leaf buffers off the slew list at
global route, with setup at +23.1 ps and hold at +9.8 ps there; the state
macros' clock pins still read 147 to 177 ps. It was not taken into this
build, since a new slice rebuilds the top from its floorplan. The
figures of this run were recorded in ``runs/signoff.csv`` and are replaced
there by the next run's.

Second run
----------

The slice was built again from the RTL of e2f6b5b (the ports close on the
synchronised reset) with the flow of 680e49e: the plain tree, hold repair on
placement estimates at global route (the repair on routed estimates is
skipped, since 9 gcells overflow), one detailed route, and a closure stage
that keeps the routed layout with its fillers (runs, Closing the routed
slice). ``signoff run signoff/blt_slice.toml --record``, with the pending rows
of this commit, gave:

::

   OPEN  electrical   7 of 13 items passed
   OPEN  slack        35 of 42 items passed
   PASS  crossings    4 of 4 items passed
   OPEN  exceptions   2 of 3 items passed
   OPEN  clocks       7 of 10 items passed
   SIGNOFF OPEN blt_slice (not signed off): 23 passed; open: slack, clocks, electrical, exceptions

Every miss stands in ``signoff/pending`` with its figure and cause, so the
run is OPEN rather than FAIL. The crossing check now passes. The figures are
in ``runs/signoff.csv``; the main ones follow.

.. list-table::
   :header-rows: 1

   * - figure
     - first run (836496b)
     - second run
   * - setup slack, func SS
     - -244.6 ps
     - -130.7 ps (``smp_valid`` to the pin register's clock gate)
   * - hold slack, FF
     - -104.8 ps
     - -198.6 ps (scan shift paths into working-set entries)
   * - slew over 120 ps, SS
     - 875 pins, worst 664 ps
     - 848 pins, worst 638 ps
   * - clock slew, TT
     - 57 ps (SS)
     - 307 ps at 26 pins (at most 60 ps)
   * - port skew
     - within limit
     - 56.5 ps at one register (at most 55.6 ps)
   * - clock latency, skew
     - 314 ps, 182 ps
     - 351 ps, 292 ps
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
   * - utilisation
     - 56.0%
     - 54.8%
   * - static IR drop
     - 0.78%
     - 0.86% (6.0 mV)
   * - power at the workload
     - 76.5 mW
     - 76.3 mW, of which 61.4 mW in the macros
   * - synthesised cells
     - 31,691
     - 31,555

The new exception miss is the constraint that bounded the raw reset's path
to the gated ready and valid ports: since e2f6b5b it matches no path.
Removing it changes the slice's constraints and so reruns its whole flow; it
was left for the next run. The hold misses and the clock slew come from the
same working-set branches, whose wires the router put on M2 and M3.

First run
---------

The first run (836496b) repaired once on the routed stage's parasitics and
rerouted in full without timing the result again; it gave SIGNOFF FAIL on
slack (-244.6 ps setup, -104.8 ps hold), electrical (875 slew pins, 9 to 10
capacitance pins) and crossings (the raw reset reached ``sts_tile_out`` and
``u_input_stage.open_tiles``, whose scan connections broke the synchroniser
rule). 24 checks passed, DRC, LVS, routing, IR drop, equivalence and gate
simulation among them.
