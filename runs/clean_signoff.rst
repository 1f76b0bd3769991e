One make signoff from a clean checkout, commit e718998
=======================================================

What was run
------------

A fresh clone of commit e718998, with ``build/`` a link to an empty folder,
in an empty environment (``PATH``, an empty ``HOME``, ``TMPDIR``, ``TERM``,
``FLOW_HOME`` and ``PDK_ROOT`` only), and one command::

    THREADS=8 make -j3 signoff

It started at 14:02:57 and built the slice, its views, the top and its three
closure rounds, the production stepping of both levels, and ran the four
parts of ``scripts/signoff.sh`` as their layouts were ready. The commit
differs from the closed top of b02246c in the slice's timing views, which
are corrected with the slice's own derated timing (``runs/slice_views.rst``),
and in make's order of the sign-off parts. The slice's stages are the same
in content as before, and its figures came out identical to the digit.

The command's runs are ``signoff run --record``; their figures are in
``runs/signoff.csv`` as this run wrote them. Beside the make, ``signoff run
--release`` ran on the slice and the production slice once their parts had
recorded.

Times
-----

Stage times at 8 threads, with up to three jobs beside each other:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - slice, synthesis to its closure stage
     - 43 minutes (route 818 s, closure 656 s)
   * - slice's views
     - 2 minutes (44 s a corner)
   * - top, synthesis to detailed route
     - 46 minutes (global route 1,164 s, detailed route 1,848 s)
   * - top's closure, three ECO rounds
     - 88 minutes (5,304 s); round 1's detailed route stopped three times
       at pins without access points (``scan_en`` pins of the register
       slices' flops) and routed on the fourth
   * - production slice's ECO, two rounds
     - 23 minutes
   * - production top's ECO, two rounds
     - 39 minutes (beside the top's sign-off)
   * - the top's ``signoff run`` at 14 jobs
     - 34 minutes (2,064 s; DRC the last step at 2,057 s)
   * - the production slice's and slice's runs at 8 jobs
     - 12 and 13 minutes

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - command
     - own checks
   * - ``blt_slice``
     - SIGNOFF PASS, 28 checks; ``--release`` SIGNOFF PASS, 29 checks
     - SLVT 10.1%, hold buffers 5.18% (3,003), utilisation 52.0% placed
       (55.2% routed), four-state and scan shift pass; clock pins at SS
       FAIL: 1 of 9,113 over 90 ps (96.6 ps at ``clkbuf_leaf_21_sample_clk/A``)
   * - ``blt_slice-prod``
     - SIGNOFF OPEN, 28 pass, open: electrical (6 pins over 90 ps at SS,
       listed); ``--release`` SIGNOFF FAIL on the same item
     - SLVT 10.2%, hold buffers 5.17%, 225 of 39,194 instances touched
       (0.57%), largest move 0.905 um, macros and supply wires unchanged
   * - ``zouk_blt``
     - SIGNOFF FAIL, 25 pass; failed: slack, electrical; open: clocks, ir
     - SLVT 6.3%, hold buffers 7.08% (4,394), channels pass, four-state and
       scan shift (34 chains) pass; clock pins at SS FAIL (12 of 9,281 over
       90 ps, worst 116.2 ps at ``clkbuf_4_14_0_clock_gate_36/A``); IR split
       FAIL (1.530% at the slices' pins, 0.333% at the top's own cells);
       flat timing FAIL (hold -1.4 ps at FF); skew FAIL (119.7 ps at SS)

The top's misses
----------------

From the top's recorded run (``build/signoff/logs/run-zouk_blt.log``):

- ``fail output_setup/func/SS: -0.003647 ns``, ``g_port[0].u_sto.out_valid``
  to ``sto_last[0]``, 1 of 1,386 endpoints. Round 1 of the closure left
  ``sto_last[0]`` at -57.8 ps by the rounds' own extraction (from
  ``g_port[0].u_sto.out_data[128]``), round 2 at -8.8 ps and round 3 at
  +8.5 ps; the command's extraction reads 12 ps less.
- ``fail hold/func/FF`` and ``hold/shift/FF: -0.001404 ns``,
  ``g_port[2].u_sto.skid_data[106]`` to ``sto_data[356]`` (its scan input),
  6 of 13,704 endpoints, -4.9 ps in all: round 3's repair session read
  hold at +4.8 ps on round 2's extraction, so it added no hold buffer, and
  the extraction after its routes reads the same -1.4 ps.
- ``fail slew/func/SS: wire37406/A 0.1409 ns``: a BUFx4f wire buffer that
  drives a net spanning 52.6 x 45.4 um.
- ``fail slew/func/FF: 4 pins over; clkbuf_4_14_0_clock_gate_36/A 0.1262
  ns``: the four leaf buffers of ``clock_gate_36`` on the net
  ``clknet_0_clock_gate_36``, 16 loads over 58.8 um. The closure rounds'
  repair sessions read 104.3, 100.1 and 103.6 ps at SS at the worst of them;
  rounds 1 and 2 found no room for a BUFx24 at the driver
  (``clkbuf_0_clock_gate_36``) within the move limit and kept its BUFx12f,
  round 3 placed a BUFx24 and estimated 92.9 ps after it, and the command's
  extraction reads 116.2 ps at SS and 126.2 ps at FF on the rerouted net.
- ``fail slew/func/TT: 70.541 ps``, ``sto_data[258]$_DFF_P_/CLK``, 1 of
  6,045 clock pins (open, listed; 65.2 ps at 4 pins on the top of b02246c).
- IR: 3.391% at the slices' lumped nodes (open, ``tool:`` row, the same
  figure with signoff 1.6d).

Flat timing and skew across the hierarchy
-----------------------------------------

``scripts/flat/run.sh`` on both levels' sign-off netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - run
     - this build (e718998)
     - closed top of b02246c
   * - SS func
     - PASS: setup +8.3 ps, hold +17.5 ps
     - FAIL: setup -12.9 ps
   * - FF func
     - FAIL: hold -1.4 ps (TNS -4.9 ps)
     - FAIL: hold -11.4 ps
   * - SS shift
     - PASS: hold +17.5 ps
     - PASS
   * - FF shift
     - FAIL: hold -1.4 ps
     - FAIL: hold -11.4 ps
   * - sample-clock skew, SS
     - 119.7 ps (582.2 ps at ``g_port[2].u_sti.out_data[93]`` to 701.9 ps
       at ``u_slice_2/u_swapper.g_chunk[1].chunk_q[9]``)
     - 108.6 ps
   * - sample-clock skew, FF
     - 82.4 ps
     - 72.7 ps

With the corrected views, flat timing reads what the top's own run reads:
the one hold miss left is the top's own scan path, at the same -1.4 ps, and
the setup misses at the slices' inputs and the hold misses at their outputs
are gone. The skew grew by 11 ps at SS; the top's tree of this build is not
the tree of b02246c, since the top was placed and its tree built again on
the new views.

Production top
--------------

The ECO's two rounds on this top added 83 cells and resized 2 (85 of 39,121
instances, 0.22%), moved none, and left macros and supply wires unchanged
(``eco_touch.tcl``, ``eco_frozen.tcl``). Their own extraction read setup
+12.5 ps and hold +3.0 ps. The recorded run, SIGNOFF FAIL with 25 checks
passing:

- ``fail output_setup/func/SS: -0.00024 ns``, ``g_port[0].u_sto.out_valid``
  to ``sto_last[0]`` (the engineering top's -3.6 ps, taken to -0.24 ps).
- ``fail hold/func/FF: -0.000547 ns``, ``sto_ready[2]`` to
  ``g_port[2].u_sto.out_valid``, with 10 ps of hold uncertainty.
- electrical (listed, open): 18 pins over 90 ps at SS, 12 of them the
  frozen leaf buffers behind ``clock_gate_36`` (117.1 ps), 6 on data nets
  whose drivers found no room for a larger size within the move limit.
- ``levels``: ``fail blt_slice: build/signoff/release_blt_slice_prod/report.json
  says FAIL``. The check takes the block's run from anywhere under
  ``build/signoff``, and it found the production slice's ``--release`` run,
  which had been written there beside the make. The recorded run of the
  production slice, in ``build/signoff/blt_slice_prod``, is OPEN, which
  would have left this item open. A ``--release`` run must write its output elsewhere.
- clocks at TT (70.5 ps, the engineering tree) and IR (``tool:``): open.

Own checks: SLVT 6.3%, hold buffers 7.12%; IR split 1.530% at the slices'
pins (FAIL, the same grid); flat timing under the production constraints
passes in all four runs (setup +10.5 ps at SS, hold +3.0 ps at FF with 10 ps
of hold uncertainty), and the check fails on sample-clock skew alone (120.1
ps at SS, 82.7 ps at FF).

``make`` and the summary
------------------------

``make -j3 signoff`` ended at 18:39:33, 4 hours 37 minutes after it
started, with ``20 passed, 8 failed`` from ``scripts/signoff.sh summary``
(make's exit status 2). The eight failed steps: the slice's clock pins, the
top's run, the top's clock pins, the IR split, flat timing, the production
top's run, its IR split and its flat timing (skew). Every part finished.
The slice's and the production slice's ``--release`` runs took 21 and 27
minutes beside the top's build.

``signoff run --only slack,electrical`` on both tops with the new pending
rows, from the same build: SIGNOFF PARTIAL, slack and electrical open on
each top's own rows.

A fourth closure round, tried after the run
-------------------------------------------

Not part of the make: one more round of the closure on this build's top,
by the commands that ``eco/eco.mk``'s ``run_eco`` gives a round, with
``ECO_ROUND=4`` and ``ECO_MODE=closure`` at 8 threads, into a folder of its
own (15 minutes, its route ran once with no stop). It added 38 cells and
resized 6, moved none. By the round's own extraction: setup +11.8 ps (from
+8.5 ps; ``sto_last[0]`` the worst), hold +4.9 ps (from -1.4 ps),
``wire37406/A`` no longer over the limit, and the four leaf buffers behind
``clock_gate_36`` still at 123.2 to 127.0 ps in its report, since sizing
their BUFx24 driver is all the round may do. The sign-off command was not
run on it. So a fourth round would take the top's slack misses and its data
pin, and the tree's net needs a change of its own: its 16 loads split under
a second buffer, or a tree built with a smaller fanout on that gate.

What this run is and is not
---------------------------

It is the first ``make signoff`` from a clean checkout that ran every part
to its end in one command. It is not release 1.0: both tops fail slack by
small amounts (3.6 and 1.4 ps; 0.24 and 0.55 ps) and the engineering top
fails electrical, against the closed top of b02246c, which passed both but
missed flat hold by 11.4 ps. The ``--release`` runs of the two tops have not
been made.
