Release candidate of 20d75df
============================

This build was made to be release 1.0: both levels of both revisions,
built and signed off from a fresh clone with an empty build folder by
``make -j2 signoff`` at 8 threads, then ``signoff run --release`` on each of
the four configurations. Release 1.0 is not declared. The build needed three
invocations of ``make`` rather than one, the sign-off step did not finish as
``scripts/signoff.sh`` runs it (the kernel ended its top-level runs for want
of memory, and the runs one at a time would not have finished in the
time left), the production top was never run under ``--release``, and the
production top misses setup by 86.1 ps at its outputs and 45.4 ps inside
(89.7 ps on the ECO's own extraction). What each configuration reads, and
how each figure was made, is below.

How the build was made
----------------------

The build was not one uninterrupted command, and this is how it ran:

1. A fresh clone of 25900ff, ``build`` a link to an empty folder, and
   ``env -i PATH HOME TMPDIR TERM FLOW_HOME PDK_ROOT THREADS=8 make -j2
   signoff``, started at 23:32:53. It built the slice, its views, the
   production slice (two ECO rounds) and the top, and stopped at 02:07:14 in
   the top's ECO: after its route (37 minutes, 15 router markers left)
   ``check_placement`` found 11 overlapping cells (DPL-0033).
2. The cause was in ``eco/eco.tcl``: a resized scan flop that found no room
   went back to its old size, place and orientation in that order, and
   ``setOrient`` after ``setLocation`` moved the origin of a flop that stood
   in MX down by one row onto its neighbour
   (``g_port[3].u_res.skid_data[12]`` from y = 2.430 to 2.160 um; the same
   calls in the other order keep 2.430). Commit 20d75df restores the
   orientation first and checks the placement before the route; it changes
   ``eco/eco.tcl`` alone.
3. The clone was brought to 20d75df and ``make -j2 signoff`` ran again in the
   same build folder at 02:15:58. The engineering stages follow their inputs'
   content, which 20d75df does not change, so none of them ran again; both
   production ECOs ran again, since ``eco/eco.tcl`` is an input of each, and
   then ``scripts/signoff.sh``. Before the sign-off step began, the clone
   took 37b5c3c, which changes only ``signoff/pending`` and the top's picture.

4. In that sign-off step the kernel ended the two chains' top-level runs
   (``Killed`` in ``build/signoff/logs/run-zouk_blt.log`` after 780 s and
   ``run-zouk_blt_prod.log`` after 366 s): beside them ran two more top-level
   runs under ``--release`` that had been started separately, and each top run
   holds about 12 GB in its main process and up to 4 GB in each of its
   timing processes, against the machine's 48 GB. The slices' recorded runs
   had finished (SIGNOFF PASS and OPEN). The sign-off step was stopped, and
   df99c1b makes ``scripts/signoff.sh`` run one top-level run at a time.
5. ``make -j2 signoff`` ran a third time in the same folder at df99c1b
   (03:55:16): nothing to build, and the slices' recorded runs again (the
   same verdicts, below). Its top runs waited for the ``--release`` run of the
   top that was still going; a top run had taken 70 minutes in a preview of
   this layout (its DRC deck alone 68 of them), so two in turn would not have
   finished in the time left, and the step was stopped at 04:31.
6. The production top's run was then started outside the script, with the script's
   command (``signoff run signoff/zouk_blt_prod.toml --record -j 4``), and the
   engineering top is judged by its ``--release`` run, whose checks and
   figures are those of a plain run under stricter bars. The project's own
   checks that need a top run were run outside the script on those runs' outputs, with
   the commands of ``scripts/signoff.sh`` (below).

The levels of the engineering revision are therefore those of the clean run
of 25900ff, whose flow files equal those of 20d75df, and the production
levels are those of 20d75df in that folder. The slice of this build equals
the slice of ceef46b's clean build figure for figure (the same flow at
8 threads; the stage logs read the same slack at every stage).

Stage times at 8 threads: the slice as in ceef46b's build (about 45 minutes
to its views, with the top's synthesis beside it); the top 65 minutes
(global route 19, detailed route 32); the slice's ECO 24 to 27 minutes in
two rounds; the top's ECO 41 minutes (its route 37).

The production ECO
------------------

Slice, round 1 on the engineering extraction and round 2 on round 1's:

::

   round 1: eco: 175 cells added, 38 resized, 13 moved (largest move 0.905 um)
   eco_final: setup WNS 27.3 ps, TNS 0.0 ps, hold WNS 4.3 ps, TNS 0.0 ps
   eco: 0 router violations
   round 2: eco: 11 cells added, 1 resized, 1 moved (largest move 0.346 um)
   eco_final: setup WNS 27.3 ps, TNS 0.0 ps, hold WNS 4.3 ps, TNS 0.0 ps
   eco: 0 router violations

The ECO's own report after round 2 lists four pins over 90 ps at SS
(``clkbuf_leaf_21_sample_clk/A`` 96.5 ps on the frozen tree, ``_39588_/C``
94.8 ps, ``_38341_/C`` 94.8 ps, ``hold12888/A`` 92.4 ps); the sign-off
command reads six. The slice's abstract from the production database equals
the engineering one byte for byte.

Top, one round:

::

   eco_start: setup WNS 2.0 ps, TNS 0.0 ps, hold WNS -7.1 ps, TNS -46.0 ps
   [INFO RSZ-0034] Found 1432 slew violations.
   [INFO RSZ-0039] Resized 626 instances.
   [INFO RSZ-0038] Inserted 1107 buffers in 1305 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 547 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 387 hold buffers.
   eco: 1494 cells added, 497 resized, 32 moved (largest move 1.265 um)
   eco: 0 router violations
   eco_final: setup WNS -89.7 ps, TNS -430.9 ps, hold WNS -1.5 ps, TNS -4.7 ps

The route of the 3,572 changed nets converged with no marker, in one session
and without a stop at a pin. Timing did not hold. Read at SS on the ECO's
extraction in mode ``func``:

- ``g_port[0].u_sto.out_data[128]`` to ``sto_last[0]``, -89.7 ps: the path
  runs through two ``BUFx2_ASAP7_75t_L`` buffers that the ECO's
  ``repair_design`` put on long wires (``wire34262`` drives 17.6 fF at
  118.7 ps, ``wire34105`` 15.2 fF at 79.2 ps). The repair judged them on its
  estimate of the global routes; routed, they are slow.
- ``sti_data[873]`` to ``g_port[6].u_sti.skid_data[105]``, -41.8 ps, and
  ``sti_data[874]``, -34.3 ps: three ``HB4xp67`` delay cells in a row on the
  input (about 127 ps each at SS), two of them (``hold35136``,
  ``hold35137``) from the ECO's hold repair, which kept setup on its
  estimate and not on the routed result.
- 928 pins stay over 90 ps at SS on the ECO's extraction (2,154 before), the
  worst the ECO's own long-wire buffers' inputs (``wire34174/A`` 218.7 ps)
  and output ports (``scan_out[6]`` 232.4 ps). Driver sizing on extracted
  wires skips output ports: the name of a port has no instance part.

What the ECO would need next, not run: buffers of BUFx4f and up for its
long wires at the top, setup repair after its hold repair, a second round on
its own extraction as the slice has, and the ports in the driver sizing.

Sign-off
--------

Each run below is of this build's layouts. "Recorded" runs are those of
``scripts/signoff.sh`` with ``--record`` (their figures in
``runs/signoff.csv``); "release" runs are ``signoff run --release``, which
allows nothing open.

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - verdict
   * - ``blt_slice``
     - recorded (``make signoff``, third invocation)
     - SIGNOFF PASS, 28 passed
   * - ``blt_slice``
     - release (separate run, -j 6)
     - SIGNOFF PASS, 29 passed (the record check too)
   * - ``blt_slice-prod``
     - recorded (``make signoff``, third invocation)
     - SIGNOFF OPEN, 28 passed; open: electrical (6 pins over 90 ps at SS)
   * - ``blt_slice-prod``
     - release (separate run, -j 4)
     - SIGNOFF FAIL, 29 passed; failed: electrical
   * - ``zouk_blt``
     - release (separate run, -j 4)
     - SIGNOFF FAIL, 26 passed (DRC, LVS, routing, levels and record among them); failed: slack, electrical, clocks, IR (each with a pending row)
   * - ``zouk_blt``
     - recorded
     - not run in this build: the recorded run of the second invocation was
       ended by the kernel, and the third invocation's was stopped before it
       began (above); ``runs/signoff.csv`` keeps the top's figures of
       ceef46b
   * - ``zouk_blt-prod``
     - recorded (outside the script, its's command, -j 4)
     - SIGNOFF FAIL, 25 passed (DRC on 442 windows, LVS, routing, frozen among them); failed: slack, electrical, clocks, IR; open: levels (the production slice reads OPEN)
   * - ``zouk_blt-prod``
     - release
     - not run: there was no time left for a third top-level
       run after the recorded one. Its slack, electrical, clocks and IR
       checks fail in the recorded run, so the release bars could not pass

The project's own checks, on the same layouts (logs in
``build/signoff/logs/`` for the production chain's checks that ran in the
second invocation, and ``build/signoff/logs/hand/`` for those run outside the script
with the script's commands, on the top's ``--release`` outputs):

.. list-table::
   :header-rows: 1

   * - check
     - engineering
     - production
   * - SLVT share
     - slice 10.1%, top 5.8%: pass
     - slice 10.2%, top 5.9%: pass
   * - hold-buffer area
     - slice 5.18%, top 6.77%: pass
     - slice 5.17%, top 7.11%: pass
   * - touched instances, largest move
     -
     - slice 225 (0.57%), 0.905 um; top 1,991 (5.59%), 1.265 um: pass
   * - macros and supply wires unchanged
     -
     - slice and top: pass
   * - clock-pin slew at SS, 90 ps
     - slice 1 pin (96.6 ps), top 5 pins (95.6 ps at ``clock_pad_134/A``): FAIL
     - the frozen tree
   * - slice utilisation and outline
     - 52.0% placed, 55.2% routed: pass
     -
   * - top aspect and channels
     - 1.935, channels 11.772 to 11.988 um: pass
     -
   * - IR split
     - at the slices' pins 1.530%, own cells 0.439%; split 0.621% + 1.530% = 2.152%, fails on the top's 1.5%
     - 1.530% at the slices' pins, own cells 0.440%, sum 2.152%: FAIL (the top's 1.5%)
   * - flat timing, SS and FF, both modes
     - setup -17.7 ps (SS func), hold -0.1 ps (SS), -13.4 ps (FF): FAIL
     - setup -73.0 ps (SS func, ``sample_rst_n`` to ``smp_ready[0]``), hold -3.5 ps (SS), -15.7 ps (FF, ``hresetn`` to ``u_ahb_regs.flush_pending``): FAIL
   * - sample-clock skew across the hierarchy
     - 105.9 ps at SS, 72.5 ps at FF: FAIL
     - 104.3 ps at SS, 73.0 ps at FF: FAIL
   * - four-state simulation
     - slice and top: pass
     -
   * - scan shift through every chain
     - slice 4 chains (6,363 flops), top 34 chains (56,937 flops): pass
     -


Not met, and why
----------------

- One ``make signoff`` from a clean checkout: the first invocation stopped
  on the ECO's orientation fault, the second's sign-off step lost its top
  runs to the kernel, and the third's was stopped for time. ``scripts/signoff.sh``
  now runs one top-level run at a time; a clean run of it has not been made.
- The production top: setup -86.1 ps at the outputs and -45.4 ps inside,
  928 pins over 90 ps at SS, its clock pins at TT loaded by resized flops;
  the ECO's repair choices at the top are the cause (above).
- The engineering top: setup -1.9 ps and hold -3.7 ps at SS on one endpoint
  each, 117 slew pins, clock slew at TT (65.4 ps) and IR, which the command
  lumps (``tool:`` row, retried with the same figures).
- Flat timing, the skew across the hierarchy and clock pins over 90 ps at
  SS in both levels, as in the table above.
- The slice's clock pin at 96.6 ps: its net runs 60 um from a BUFx12f past a
  CKINVDCx20 dummy load of the tree builder, and read 58.2 ps on the clock
  tree stage's estimate; the production stepping cannot repair it.
