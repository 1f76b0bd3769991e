Make signoff of 75c9536: the slice's closure rounds and leaf driver move in make
===============================================================================

What was run
------------

8131ed5 puts into the slice's closure what was tried outside make on the
slice of 9fdade7 (``runs/signoff_last_gating.rst``): after the closure
stage, two rounds of ``eco/eco.tcl`` with ``ECO_MODE=closure`` (the
``run_eco`` of ``eco/eco.mk``, as the top's closure runs it), then
``eco/leaf_driver.tcl``, which now finds its leaves itself: a clock leaf of
two or more registers (the tree builder's dummy loads and macros aside)
whose driver stands at least 10 um from every register and whose registers'
clock pins read over 62 ps at SS on the last round's extraction. Its
driver moves to the middle of its registers and its two nets are routed
again; with no such leaf the layout stays as it is. 75c9536 removes the
slice's two pending rows and the production slice's clock row, which the
trial had mended.

``make -j3 signoff`` at ``THREADS=8`` with an empty ``HOME``, from 22:07,
in the clone and build folder of the build of 9fdade7, moved to 8131ed5
and at 23:30 to 75c9536 (``signoff/pending`` only). The stamps are
content hashes: the slice's stages up to its route have the same inputs
as on 9fdade7 and were not run again; its closure and everything after it
were. The RTL is that of 9fdade7.

The slice's closure
-------------------

From ``build/blt_slice/closure.log``, ``repair/round*/eco.log`` and
``leaf_driver/move.log``:

.. list-table::
   :header-rows: 1

   * - step
     - change
     - setup / hold (own extraction)
     - time at 8 threads
   * - closure stage
     - routed start +11.3 / +0.7 ps; two rounds (+23.5 / +7.7 and
       +23.4 / +10.0 ps); keeps round 1 (3 slew and capacitance misses)
     - +17.4 / +7.7 ps on the ECO's extraction of it
     - 2,394 s
   * - ECO round 1
     - 16 cells added, 13 resized, 7 moved; 2 buffers on detoured nets;
       0 clock nets split; 0 router violations
     - +36.6 / +1.1 ps
     - 2,453 s for both rounds
   * - ECO round 2
     - 7 cells added, 1 resized; 0 router violations
     - +36.6 / +5.2 ps
     -
   * - leaf driver
     - 1 leaf: ``clkbuf_2_2__f_u_result_stage.g_entry[11].entry_clk``,
       8 registers, nearest 12.2 um, 70.3 ps; from (38.2, 26.7) to
       (23.1, 26.2); 0 router violations
     - +36.6 / +5.2 ps
     - 900 s

The rounds read the same figures as the trial at 4 threads, and the leaf
driver picked the leaf that the trial had named by hand and legalised it
at the same place.

The tool's lines
----------------

From ``build/signoff/logs/slice.verdicts`` and ``slice_prod.verdicts``::

   SIGNOFF PASS blt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS slvt_share blt_slice: SLVT 10.5% of 39525 cells (at most 35%), 13415 L, 21966 R, 4144 SL
   PASS hold_buffers blt_slice: 3181 hold buffers, 322.7 of 5918.4 um2, 5.45% of cell area (under 8%)
   FAIL clock_slew blt_slice: 4 of 9135 clock pins over 90 ps at SS, worst 96.3 ps at clkbuf_leaf_144_sample_clk_regs/A
   PASS slice_outline blt_slice: placed utilisation 52.1% (52% +- 2), routed 55.5%
   FOURSTATE PASS blt_slice, SCAN PASS 4 chains, 6363 flops
   SIGNOFF OPEN blt_slice-prod (not signed off): 28 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults, record
     slew/func/SS: 5 pins over; worst clkbuf_leaf_144_sample_clk_regs/A 0.09659 ns (at most 0.09)
     slew/func/TT and FF: 4 pins over; worst the same pin at 0.09563 and 0.09814 ns
   PASS slvt_share blt_slice (production): SLVT 10.5% of 39744 cells
   PASS hold_buffers blt_slice (production): 3220 hold buffers, 5.50% of cell area
   PASS eco_touch blt_slice: 248 of 39535 instances touched, 0.63% (at most 6%): 219 added, 29 resized, 5 moved; largest move 0.764 um
   PASS eco_frozen blt_slice: 10 macros and 2 supply nets (45415 shapes) against the start, unchanged

The slice signs off: setup +36.3 ps at SS, hold +5.2 ps at FF, clock slew
57.4 ps at TT (the limit is 60 ps), no data pin over 120 ps, DRC and LVS
clean, IR drop 0.80%; the bench, coverage (100% of lines and branches),
mutants, gate-level simulation and equivalence pass. Its run took
1,882 s beside the production ECO and the top's stages. The record item
wrote the slice's figures to ``runs/signoff.csv`` (wire length
332,145 um, 2.3% over 07b0658's, which the record item would have
failed against).

The production slice (three ECO rounds, 4,205 s: setup +36.1 / +36.5 /
+36.5 ps, hold +3.0 / +3.0 / +3.1 ps on its own extraction, 0 router
violations) is OPEN on its pending row: setup +36.1 ps at SS, hold +2.1 ps
at FF with its 10 ps of hold uncertainty. Its five pins over 90 ps at SS
are the four leaf buffers of ``clknet_4_0__leaf_sample_clk_regs`` on the
frozen clock tree (96.6, 95.5, 93.8 and 92.4 ps) and ``hold12511/A`` at
90.4 ps. The 10 pins of the production slice of 9fdade7 (``_45504_/A`` at
130.5 ps) are gone.

Open after this build
---------------------

- The four leaf buffers of ``clknet_4_0__leaf_sample_clk_regs`` read 92 to
  97 ps at SS on the engineering slice (the own check) and on the
  production slice (its electrical item): their net is a branch of the
  tree, not a leaf of registers, so the leaf driver's move does not take
  it, and the closure's split finds no gap among its loads. Not mended.
  On this build's slice (signoff's SS extraction) the net's BUFx24 driver
  stands at (63.8, 32.4) with seven BUFx12f loads at 5.7, 23.5, 28.9,
  34.5, 36.1, 38.5 and 43.4 um (Manhattan): the one wide gap leaves a
  single near load, and the split's search keeps two loads on each side,
  so both closure rounds printed "has no gap of 10 um among its loads'
  distances (widest 6.9 um)" and "(widest 7.1 um)". The five far loads
  over 79 ps are ``clkbuf_leaf_146``, ``_145``, ``_144``, ``_12`` and
  ``_0`` of ``sample_clk_regs``.
- The top of 75c9536: its stages ran on from the slice's views (floorplan
  at 23:57, global 658 s, resize 1,024 s, groute 2,041 s, then route);
  see below for where the build stood when this record was written.

Where the top stood
-------------------

The top's stages ran on from the slice's views: floorplan 21 s, global
658 s, resize 1,024 s, detail 36 s, clock tree 102 s, global route
2,041 s, detailed route 4,156 s (0 violations), closure stage 93 s, all at
8 threads beside the slices' sign-off and the production ECO. Its routed
start read setup -41.1 ps (TNS -1,277.3 ps) and hold -6.4 ps on its own
extraction (-18.3 and -12.5 ps on 9fdade7). At 02:15, in the route of the
first of its four closure rounds, the build was stopped and started again
at 2236a03 (``make -j3 build/zouk_blt/final.gds
build/zouk_blt_prod/final.gds``), whose ECO rounds leave a key when they
end, so that a build stopped during them takes up from the first round not
finished; the closure stage ran again and its rounds from the first.
At 03:32 the first round had ended and left its key: 2,275 cells added,
331 resized and 74 moved (largest 114.3 um, logic far from its ends),
3 clock nets split, 20 port buffers moved, 291 clock pads in front of early
registers, 3,873 nets changed; its route stopped once at a pin without
access point and ran again, with 0 router violations. On its own
extraction it read setup -62.0 ps (TNS -439.5 ps) and hold -17.7 ps, from
-36.5 and -6.4 ps at its start: worse slack and less TNS. The second
round was running. This record was written then; the later rounds, the
top's sign-off and the production top are not in it, and whether the
rounds converge on this top was not known.

What was not run or not read
----------------------------

- The tops of 75c9536: not laid out to the end, not signed off.
- The four tree pins over 90 ps at SS: not mended (above).
- ``make handoff`` on this build: not run.
