Sign-off of the routed top
==========================

Second run
----------

The top was built again by ``make all`` at f1f01d5 around the slice of its
fourth sign-off run: every placer repeater outside the reset tree removed
(f3829c9), the core grid 0.54 um from the slices (78e9776), and the closure's
ECO round (36fc59f), which this time missed setup by more (-190.5 ps on the
synchronised reset's paths) and was not kept. ``signoff run
signoff/zouk_blt.toml`` first gave SIGNOFF FAIL only on the output setup row,
under which nothing failed any more. With the pending rows of 6de4098 the
recorded run gave:

::

   OPEN  electrical   7 of 13 items passed
   OPEN  slack        29 of 36 items passed
   OPEN  clocks       11 of 16 items passed
   OPEN  ir           0 of 2 items passed
   OPEN  levels       0 of 1 items passed
   SIGNOFF OPEN zouk_blt (not signed off): 24 passed

.. list-table::
   :header-rows: 1

   * - figure
     - first run (a49225f)
     - second run
   * - setup slack, func SS
     - -189.3 ps
     - -24.0 ps (``sti_valid[6]`` to ``g_port[6].u_sti.in_ready``)
   * - hold slack, SS and FF
     - -25.2 ps, -20.6 ps
     - -19.9 ps, -19.3 ps
   * - slew over 120 ps, SS
     - 435 pins, worst 448 ps
     - 515 pins, worst 436 ps (``clock_slice_half_1/A``)
   * - port skew, SS
     - 125.3 ps
     - 150.3 ps (``g_port[7].u_res.in_ready``)
   * - clock slew, TT
     - 79 ps at 2 pins
     - 77.0 ps at 2 pins
   * - IR drop, VDD and VSS
     - 7.48%, 9.72%
     - 7.46%, 7.35%, at the slices' lumped nodes
   * - worst drop at the top's own cells
     - 0.42% on VDD, 9.72% on VSS
     - 0.41% on VDD, 0.43% on VSS
   * - power at the workload
     - 628.5 mW
     - 626.8 mW
   * - DRC, router violations, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - mutants
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

Structure and crossings now pass in the full run. The VSS figure of the first
run was real: the last row of the south strip and of the row channel had its
outer VSS rail fed only in the channels, every 157 um, since the M5 straps
ended below it; with the grid 0.54 um from the slices every strap reaches it.
What the command reports now is each slice's own current put on one node at
its centre (``u_slice_0`` on M1 at (84.4, 247.1) um, 52.2 mV), while no cell of
the top reads more than 2.98 mV. A run of the command's own IR script on the
top of a49225f with the slices' power set to zero read 2.90 mV (0.41%) on the
same grid. The row is listed with a reason that starts with ``tool:``, and
``scripts/checks/ir_split.py`` stands in with the top's own cells: 0.426% on
VSS, 1.015% with the slice's 0.590%.

The project's own checks on this layout: SLVT 6.1%, channels 11.772 to
11.988 um and aspect 1.935 pass, the four-state simulation and the scan shift
through all 34 chains pass; hold buffers are 9.57% of the cell area (5,709)
against under 8%. Flat timing across the hierarchy gives setup -45.5 ps (SS
func, the same input ports) and hold -14.2 ps (FF, ``g_port[6].u_sto``), and
the sample clock spreads 231.6 ps at SS (180.8 ps at FF) against 100 ps, from
the top's register slices at 507 ps to ``g_port[7].u_res`` at 739 ps: the
slices' registers now lie among the top's, and the spread is the top's own.

First run
---------
The top of a49225f (runs, Routing the top, Final run) with the slice of
680e49e as its hardened block was given ``signoff run signoff/zouk_blt.toml
--record`` in full, with the configuration and pending rows of 62b97bf:

::

   FAIL  structure    4 of 6 items passed, 41 s
   FAIL  crossings    5 of 6 items passed, 400 s
   FAIL  electrical   7 of 13 items passed, 578 s
   FAIL  slack        27 of 36 items passed, 578 s
   FAIL  clocks       11 of 16 items passed, 912 s
   FAIL  ir           0 of 2 items passed, 1177 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL zouk_blt (not signed off): 22 passed; failed: structure, crossings, ir, slack, clocks, electrical;
   open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Design, bench, coverage, mutants (29 of 30, 19 of 20 in control logic), gate
simulation, equivalence, placement, grid, routing, macros, parasitics,
corners, power (628.5 mW at the workload), DRC (0 violations, 2,640 s),
LVS, constraints and exceptions passed. ``levels`` is OPEN because the
slice's own run is OPEN.

Two checks failed on what the specification asks for, and pass once it is
listed in the configuration (a49225f's layout, ``--only structure`` and
``--only crossings``, each in an out folder of its own):

- structure: ``hreadyout`` and ``hresp`` are constant and 11 AHB inputs are
  unread (``haddr[1:0]``, ``htrans[0]``, ``hwdata[31:24]``). The register
  file answers every access at once with OKAY, its registers are words, it
  takes NONSEQ and SEQ alike, and no field lies above bit 23. They are now
  under ``[[allow]]`` with those reasons.
- crossings: the raw reset reaches the slices' ``sample_rst_n`` pins, which
  the check reads as no flip-flop, since the top sees the slice as a macro.
  Each pin feeds only the slice's own synchroniser, which the slice's
  crossing check passes; it is listed under ``[[crossing]]`` with scheme
  ``other``, which the command prints as listed and not verified.

No second full run was made after those entries.

The misses, each now in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - setup, func SS
     - -189.3 ps, 11 endpoints (-43.9 ps at TT)
     - ``sto_ready[0]`` to the clock gate of ``g_port[0].u_sto``: the port's
       budget counts from the mean clock arrival, the gate is clocked about
       100 ps ahead of its registers and needs about 100 ps of setup
   * - output setup, func SS
     - -17.1 ps, ``sto_last[0]``
     - one port path; the closure round was not kept
   * - hold
     - -25.2 ps at SS, -20.6 ps at FF, 400 endpoints at SS
     - slice outputs into the register slices and shift paths; the closure
       round reached -15.3 ps at the cost of 17.6 ps of setup
   * - slew
     - 435 pins at SS, worst 448 ps
     - the slices' half-die clock buffers, driven over the row channel
   * - port skew
     - 125.3 ps at SS (at most 55.6 ps), 20 of 3,858 port registers
     - the east register slices' gated subtrees are clocked late
   * - clock slew
     - 79 ps at TT at 2 pins (at most 60 ps)
     - ``smp_open[2]``
   * - IR drop
     - 7.48% on VDD, 9.72% on VSS (at most 1.5%)
     - fed only over the 59 and 60 M7 pin shapes at the die edge

The project's own checks on the same layouts (``scripts/signoff.sh``'s
steps, run one by one):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing across the hierarchy, SS and FF, func and shift
     - FAIL: setup -282.7 ps at SS func (``sto_ready[0]`` to the top's clock
       gate), hold -177.6 ps at SS and -194.1 ps at FF (inside slice 1, the
       slice's own worst path)
   * - sample-clock skew across the hierarchy
     - FAIL: 486.8 ps at SS, 426.3 ps at FF (limit 100 ps)
   * - SLVT share, top
     - PASS: 6.2%
   * - hold-buffer area, top
     - FAIL: 9.25% (5,466 buffers)
   * - outline and channels
     - PASS: 641.520 x 331.560 um, aspect 1.935, channels 11.772 to
       11.988 um
   * - IR split
     - FAIL: slice 0.863%, top 9.724% (each at most 1.5%), 10.587% in all
       (at most 3%)
   * - four-state simulation, top
     - PASS: 858 sample_clk and 482 hclk cycles, no control output unknown
   * - scan shift, top
     - PASS: 34 chains, 56,937 flops
   * - four-state and scan shift, slice
     - PASS; PASS (4 chains, 6,363 flops)

Sign-off of 951cc08
-------------------

Both levels were built by ``make all`` from 951cc08 (the slice's stages in a
worktree of the same commit, copied into the build) and signed off with
``signoff run --record`` on each level; the project's own checks of
``scripts/signoff.sh`` were then run one by one on the same build, not as one
``make signoff``. The scan chain list of the slice came from the global stage
of the earlier build, whose global placement is byte-identical.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff run``, slice
     - SIGNOFF OPEN, 27 pass; electrical open (10 data pins)
   * - ``signoff run``, top
     - SIGNOFF FAIL, 24 pass; slack and port skew failed only on pending rows
       that no longer had a miss (removed after the run); electrical, clock
       slew at TT, IR and levels open
   * - SLVT share
     - slice 10.1%, top 6.0%, pass
   * - hold-buffer area
     - slice 5.02%, top 5.94%, pass
   * - slice utilisation and outline
     - 52.0% placed (55.1% routed), 145.044 x 145.260 um, pass
   * - top aspect and channels
     - 1.935, 11.772 to 11.988 um, pass
   * - clock pins over 90 ps at SS
     - slice 2 (96.9 ps), top 21 (121.8 ps), fail
   * - IR split
     - slice 0.621%, top 1.530% at the slices' pins, 2.152% in all; fails on
       the top's 1.5%
   * - flat timing
     - SS func setup -24.6 ps, fail; FF func and both shift runs pass
   * - sample-clock skew across the hierarchy
     - 123.4 ps at SS (fail), 83.9 ps at FF
   * - four-state simulation
     - slice and top pass
   * - scan shift
     - slice (4 chains) and top (34 chains) pass

Clean build of ceef46b
----------------------

``make -j2 signoff`` ran at 8 threads in a fresh clone of ceef46b with an
empty build folder, from 17:58. It built the slice (35 minutes of stages),
its views and its production ECO (12 minutes), and the top (80 minutes, 38
of them in the global route stage and 32 in the detailed route). The top's
production ECO was stopped in its route after about 95 minutes
(``runs/zouk_blt_eco.rst``), so ``make signoff`` did not reach
``scripts/signoff.sh``. The build's stage logs are in the clone's
``build/LEVEL/``.

The sign-off command then ran with ``--record`` on the slice, the production
slice and the top of that build, in the clone at 1dd5eea: two commits made
during the build (009df4b, 1dd5eea) changed only ``signoff/pending`` and
records, no stage input. The project's own checks ran one by one as
``scripts/signoff.sh`` runs them; those that read the command's netlists and
parasitics read the outputs of runs of the command without ``--record``, made
on the same layouts into folders of their own while the build went on.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff run``, slice
     - SIGNOFF PASS, 28 checks pass: setup +26.5 ps at SS, hold +6.7 ps at
       FF, no slew, capacitance or fanout miss, 0 DRC and 0 router
       violations, LVS, IR drop 0.62%, 76.2 mW
   * - ``signoff run``, production slice
     - SIGNOFF OPEN, 28 checks pass; electrical open (21 data pins over
       90 ps at SS, worst 104.4 ps); setup +26.9 ps, hold +2.1 ps at FF;
       frozen items pass
   * - ``signoff run``, top
     - SIGNOFF OPEN, 25 checks pass (DRC, LVS, levels among them); open:
       slack (setup -5.3 ps at SS, hold -21.5 ps at FF), clocks (port skew
       77.4 ps at SS), electrical (201 pins at SS) and IR (``tool:`` row,
       3.32% and 3.42%)
   * - SLVT share
     - slice 10.1%, top 5.4%, pass
   * - hold-buffer area
     - slice 5.18% (3,003), top 6.34% (3,763), pass
   * - slice utilisation and outline
     - 52.0% placed (55.2% routed), 145.044 x 145.260 um, pass
   * - top aspect and channels
     - 1.935, 11.772 to 11.988 um, pass
   * - clock pins over 90 ps at SS
     - slice 1 (96.6 ps at ``clkbuf_leaf_21_sample_clk/A``), top 4 (113.5 ps
       at ``clock_pad_48/A``), fail
   * - IR split
     - slice 0.621%, top 1.561% at the slices' pins, 2.182% in all; fails on
       the top's 1.5%
   * - flat timing
     - fail: hold -36.9 ps at SS and -38.2 ps at FF in both modes; setup
       +5.4 ps at SS func
   * - sample-clock skew across the hierarchy
     - 145.8 ps at SS, 104.5 ps at FF, fail
   * - four-state simulation
     - slice and top pass
   * - scan shift
     - slice (4 chains) and top (34 chains) pass

The slice signs off for the first time: the closure's first round took the
two buffers along the detoured net and routed its 461 changed nets with no
router marker (``runs/closure_reroute.rst``). The top of this commit is worse
than the top of 951cc08 on hold, port skew and slew, because of its second
clock balance on routed estimates (``runs/zouk_blt_clock.rst``, variant B),
and the flow went back to the balance at the clock tree stage at 21253ef,
which has not been built.
