The production stepping's hold: a mend after the repair, and more rounds
======================================================================

What failed
-----------

``make signoff`` on clean checkouts of 26c4538 (two machines) read the
production top SIGNOFF FAIL on slack items that ``signoff/pending`` does
not list:

::

   zouk_blt-prod:slack:hold/func/SS: -6e-06 ns (at least 0), g_port[2].u_sto.skid_data[117]$_DFF_P_/QN to sto_data[367]$_DFF_P_/SI; 1 of 13704 endpoints miss
   zouk_blt-prod:slack:hold/func/FF: -0.000303 ns (at least 0), g_port[4].u_sti.skid_data[16]$_DFF_P_/QN to g_port[4].u_sti.out_data[44]$_DFF_P_/SI; 1 of 13704 endpoints miss
   zouk_blt-prod:slack:hold/shift/SS: -6e-06 ns (at least 0), g_port[2].u_sto.skid_data[117]$_DFF_P_/QN to sto_data[367]$_DFF_P_/SI; 1 of 13704 endpoints miss
   zouk_blt-prod:slack: 1 more items fail

Both are scan hops between registers of the top's own register slices.
The stepping's repair (``eco/eco.tcl``) aims at 3 ps of hold over the
production constraints, which already carry 5 ps more hold uncertainty
than the base ones; its production top read +2.8 ps at sign-off on
b02246c (``runs/zouk_blt_eco.rst``). That layout of 26c4538 was not
rebuilt here, so its two rounds' logs were not read and the cause at
these two endpoints is not shown. Two ways for a round to end under its
margin are known, and neither was watched:

- ``repair_timing -hold`` can end with endpoints still under its margin
  (RSZ-0064): it takes an inserted cell back when the driver's slew or the
  design's worst setup slack gets any worse, and stops after a pass that
  inserts nothing.
- A round's repair times the nets that it changes on estimated wires; its
  route is timed afterwards on the round's own extraction (``eco_final``
  in the round's ``route.log``), which the build printed and did not read.
  The production top ended after its second round whatever that line said.

The changes
-----------

- 7233c39, ``eco/hold_mend.tcl``, sourced by ``eco/eco.tcl`` after its hold
  repair in the production stepping only (the closure's code path is
  unchanged, so the engineering layouts are the same as before): each
  endpoint under the margin at either corner takes one HB1xp67 in front of
  its own pin, beside it, in up to three passes, and keeps it only where
  its hold rose, its setup keeps the repair's setup margin and no pin of
  its two nets is newly over the slew or capacitance limits. Each round
  lists what it did in ``reports/hold_mend.txt`` and its log.
- 62a187b, ``eco/eco.mk``: the production slice (3 rounds) and top (2) may
  take up to two more rounds each, one at a time, while the last round's
  ``eco_final`` reads setup under 0 ps or hold under 2 ps. A round without
  that line stops the build. The closures keep their fixed rounds.
- cbc9a1c, ``eco/hold_mend.tcl``: each delay cell goes to its endpoint's
  pin (its shapes' middle) rather than to the cell's origin, which for a
  macro or a slice may lie far from the pin. On the slice's route stage
  the mend reads the same as below.

The mend on the slice's routed layout
-------------------------------------

Tried outside make, at 4 threads, on the slice's route stage
(``build/blt_slice/route.odb`` of this build, before its closure) and its
extraction, under the production constraints, with the mend alone and no
repair before it:

::

   eco_start: setup WNS 4.9 ps, TNS 0.0 ps, hold WNS -6.0 ps, TNS -11.0 ps
   hold_mend: 29 endpoints under the hold margin of 3 ps after the hold repair
   hold_mend: pass 1: g_memory[1].u_half_memory.u_state_high.u_macro/wdata_in[4] takes no HB1xp67_ASAP7_75t_L: hold 1.43 -> 19.47 ps, setup 465.3 ps, new pins over the limits: hold_mend15664/Y
   hold_mend: pass 1: 28 cells kept, 1 taken out again
   hold_mend: u_result_stage.u_out_slice.skid_valid$_SDFF_PP0_/D hold -6.00 -> 3.40 ps, setup 305.6 ps, 1 cells, met
   hold_mend: u_input_stage.pin_out_data[28]$_DFF_P_/SI hold -1.91 -> 5.86 ps, setup 905.8 ps, 1 cells, met
   hold_mend: 28 endpoints meet the margin, 1 left under it, 28 cells added
   hold_mend: 2 endpoints under the hold margin after the mend

(slacks shortened to two places.) The 28 kept cells brought their
endpoints to 3.4 to 14.2 ps, with setup of 305 ps or more at each. The two
left are data pins of a state macro (``wdata_in[4]`` and ``wdata_in[26]``),
where the cell's own output broke the macro pin's limits; after its removal
the first read -0.3 ps on the estimate that replaces the removed net's
extracted wire. A first version that timed each endpoint after each cell
spent minutes an endpoint; the mend now reads every endpoint once before
a pass's cells go in and once after.

The build of 62a187b
--------------------

Two make commands at ``THREADS=8`` with an empty ``HOME``, in an empty
build folder, on a machine slower than the earlier builds' (the slice's
global placement took 441 s against 198 s): ``make -j2
build/blt_slice/route.odb build/zouk_blt/synth.v`` from 18:46, then
``make -j3 signoff-slice_prod build/zouk_blt/final.odb`` from 20:02. The
slice's closure and the production slice's ECO ran with the scripts of
7233c39 (``eco/eco.tcl``'s new lines were in place before the slice's closure,
and ``eco/hold_mend.tcl`` was committed before the ECO began). 62a187b
changes only how many rounds run; the third production-slice round read
hold +3.1 ps, so 62a187b runs no further round and builds the same; and
since no round found an endpoint for the mend, cbc9a1c's change of where
it places a cell leaves the production slice as built (by reasoning; make
at cbc9a1c, which judges the ECO's scripts by date, would run the three
rounds again).

The slice, from ``build/blt_slice/times.txt`` and its logs:

.. list-table::
   :header-rows: 1

   * - step
     - setup / hold (own extraction)
     - time at 8 threads
   * - route stage
     - +14.5 / +9.9 ps (global route)
     - 1,787 s (global route 1,325 s)
   * - closure stage
     - +23.4 / +10.0 ps
     - 2,120 s
   * - closure rounds 1 and 2
     - +36.6 / +1.1 ps, then +36.6 / +5.2 ps, 0 router violations
     -
   * - leaf driver
     - one leaf moved (``u_result_stage.g_entry[11].entry_clk``, 8
       registers, 70.3 ps), +36.6 / +5.2 ps
     -

These are the figures of the slice of 75c9536, whose stage inputs these
are (``runs/signoff_slice_closure.rst``: SIGNOFF PASS, setup +36.3 ps, hold
+5.2 ps); the slice's own ``signoff run`` was not repeated on this build.

The production slice, three rounds in 3,666 s:

.. list-table::
   :header-rows: 1

   * - round
     - hold repair
     - mend
     - cells added / resized / moved
     - after its route (own extraction)
   * - 1
     - 35 endpoints, 38 cells
     - 0 endpoints under 3 ps
     - 205 / 27 / 4
     - +36.1 / +3.0 ps, 0 router violations
   * - 2
     - none found under 3 ps
     - 0
     - 12 / 3 / 1
     - +36.5 / +3.0 ps
   * - 3
     - 1 endpoint, 1 cell
     - 0
     - 2 / 0 / 0
     - +36.5 / +3.1 ps

On the slice the repair reached its margin in every round, and the mend
had nothing to do: this build shows the mend working on the route stage's
layout above, not a leftover of the repair.

``scripts/signoff.sh slice_prod`` (make's ``signoff-slice_prod``; the
command run took 1,250 s at 8 jobs):

::

   SIGNOFF OPEN blt_slice-prod (not signed off): 28 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.036139 hold_slack_ns=0.002057 ...
   PASS slvt_share blt_slice: SLVT 10.5% of 39744 cells (at most 35%)
   PASS hold_buffers blt_slice: 3220 hold buffers, 326.4 of 5938.0 um2, 5.50% of cell area (under 8%)
   PASS eco_touch blt_slice: 248 of 39535 instances touched, 0.63% (at most 6%): 219 added, 29 resized, 5 moved; largest move 0.764 um at place9424 (at most 2 um); 0 removed
   PASS eco_frozen blt_slice: 10 macros and 2 supply nets (45415 shapes) against the start, unchanged

The electrical row is the pending row's: 5 pins over 90 ps at SS, the
four leaf buffers' inputs of the frozen tree (96.6 ps at
``clkbuf_leaf_144_sample_clk_regs/A``) and ``hold12511/A`` at 90.4 ps. The
15 figures that the run wrote to ``runs/signoff.csv`` equal the production
slice of 75c9536's, so the file is unchanged.

Hold reads +2.1 ps at FF at sign-off against +3.1 ps on the last round's
own extraction. The two extractions are the same file but for its header
(``build/blt_slice_prod/final.spef`` against the command's
``parasitics/SS.spef``, which it also uses at TT and FF). The worst path
at FF is an input port's, ``sti_data[23]`` to
``u_swapper.u_in_slice.skid_data[23]/D`` through an HB4xp67, whose
budget the command times from its reference register
``sto_data[0]/CLK`` (158.4 ps); the ECO moves the port budgets onto that
reference in its two-corner session (``eco/port_budgets.tcl``), and 1 ps
stays between them on this path. The production top's two misses are
paths between registers, where no port budget enters.

The top
-------

The top's stages ran beside the production slice's, at a lower CPU
priority (``renice``, which changes no result), from ``build/zouk_blt``:

.. list-table::
   :header-rows: 1

   * - stage
     - time at 8 threads
     - setup / hold at the stage's end
   * - synthesis, floorplan
     - 33 s, 14 s
     -
   * - global placement
     - 423 s
     - -2,819.7 / -1.4 ps (estimated wires, before repair)
   * - resize, detailed placement
     - 763 s, 24 s
     - +26.2 / -2.5 ps
   * - clock tree
     - 85 s
     - -135.2 / -103.7 ps after the tree, -130.4 / +10.0 ps after its
       hold repair
   * - global route
     - 2,187 s
     - -9.6 / +1.8 ps
   * - detailed route
     - 3,977 s, 0 violations
     - -41.1 / -6.4 ps on its extraction (``extracted:`` in
       ``closure.log``), the figures of the top of 75c9536 and ddf2341
   * - closure
     - the closure stage 102 s; its first round was running at landing
     -

The top's closure rounds, the production top and their sign-off were not
finished. The build folder keeps each finished stage, and make takes up
from the first one whose inputs' content changed or that has no
database.

The build of 02337e1
--------------------

A fresh clone of 02337e1 (cbc9a1c's scripts; the later commits change only
documents) on the same build folder as above, ``THREADS=8``, an empty
``HOME``, from 01:03. make took every finished stage by its content, and
ran again what it judges by date or what had not finished.

The production slice ran its three rounds again, since make judges its
ECO's scripts by date and each round's key hashes ``eco/hold_mend.tcl``,
which cbc9a1c changed: 3,138 s at 8 threads, beside the top's closure. Each
round's ``hold_mend:`` lines read 0 endpoints under the 3 ps margin after
the hold repair, and the rounds' ``eco_final`` lines read +36.1 / +3.0,
+36.5 / +3.0 and +36.5 / +3.1 ps, as before. Its ``final.def`` and
``final.v``, its abstract and its nine timing views are byte for byte
those of the build of 62a187b (``cmp``). ``scripts/signoff.sh slice_prod``
(make's ``signoff-slice_prod``; the command run 1,506 s at 8 jobs, beside
the top's closure) read the same as above: SIGNOFF OPEN, 28 passed, open
only on the pending electrical row's 5 pins; setup +36.1 ps, hold
+2.1 ps; the four own checks pass with the same figures; ``--record`` left
``runs/signoff.csv`` unchanged.

The top's closure ran its four rounds (13,942 s at 8 threads, from the
closure stage's database; ``eco_final`` on each round's own extraction):

.. list-table::
   :header-rows: 1

   * - round
     - cells added / resized / moved
     - setup / hold after its route
   * - 1
     - 2,272 / 290 / 66
     - -30.0 / -16.1 ps
   * - 2
     - 1,414 / 44 / 8
     - +5.3 / -3.7 ps
   * - 3
     - 207 / 9 / 2
     - +8.8 / +4.6 ps
   * - 4
     - 19 / 5 / 1
     - +15.8 / +4.9 ps, 0 router violations

These are the figures of the top of ddf2341 round by round
(``runs/zouk_blt_delay_trim.rst``), whose sign-off read setup +14.1 ps
and hold +5.0 ps; this top's own ``signoff run`` was not repeated.

The production top's ECO started at 04:58 on that top and the production
slice's views. Its first round's hold repair left no endpoint under the
3 ps margin (``hold_mend: 0 endpoints under the hold margin of 3 ps after
the hold repair``), and the round added 770 cells, resized 4 and moved 2,
changing 1,296 nets. Its detailed route stopped once at
``u_ahb_regs.status_copy[236]/D`` (DRT-1231, a pin without access point)
and started again in a new session, as ``eco/eco.mk`` provides, and
ended with 0 violations. The round's own extraction after its route
(``eco_final``) read setup -6.4 ps (``sti_data[518]`` to
``g_port[4].u_sti.skid_data[6]/D``) and hold -2.8 ps (TNS -6.6 ps; the
round's reports list the setup paths only, so the hold endpoints are not
named), against +15.8 / -0.1 ps at its start: the route, not the repair,
took this round under its margins, the second of the two ways above.

The second round (from 06:50) read the same way: its hold repair again
left no endpoint under 3 ps (the mend found none), it added 153 cells and
resized 7, its route ended with 0 violations, and its own extraction read
setup +5.4 ps and hold -0.3 ps (TNS -0.3 ps). By 62a187b the build then
started a third round (from about 07:45), which was running at landing;
a fourth may follow. On this top the route of each round has so far taken
hold 3 ps or more below what the repair left; whether the two further
rounds that 62a187b allows bring it to 2 ps or more is not known.

Not run or not shown
--------------------

- The production top with the mend had not finished at landing: on the
  build of 02337e1 its third round was running, and its GDS, its
  sign-off and its own checks had not started. So no
  production top with these changes has been signed off, and which of
  the two ways above left the two endpoints of 26c4538 under the margin
  is not shown.
- The engineering slice's and the engineering top's ``signoff run`` were
  not repeated: their stage inputs are those of 75c9536 and ddf2341 but
  for ``eco/eco.tcl``'s lines that act in the production stepping only,
  and their closures ended at the same figures. The engineering top's GDS
  of this build was not written.
- The mend leaves a state macro's data pin under the margin where one
  HB1xp67 breaks the pin's limits; it tries no other cell.
