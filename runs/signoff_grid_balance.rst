Make signoff of 95538e6 from an empty build folder: the new grid and the clock balance
======================================================================================

What was run
------------

One ``make -j3 signoff`` at ``THREADS=8`` on a fresh clone of commit 95538e6,
with an empty build folder and an empty ``HOME``: every stage of both
levels, the top's closure (four rounds), both production ECOs and every part
of the sign-off. It ran from 06:39 to 10:35, 3 hours 56 minutes, and ended
with ``27 passed, 1 failed`` (make exit 2): the one failure is the slice's
clock-pin slew check. This is the first build with the closure's clock
balance on each round's extraction (6938a10), the guard against delay-cell
swaps (76ab9e7) and the top's grid with a second M6 pair over the slices'
state macros (b2613f0); the commits after 95538e6 were not in it.

The tool's lines
----------------

From ``build/signoff/logs/*.verdicts``::

   SIGNOFF PASS blt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL clock_slew blt_slice: 1 of 9113 clock pins over 90 ps at SS, worst 96.6 ps at clkbuf_leaf_21_sample_clk/A
   SIGNOFF OPEN blt_slice-prod (not signed off): 28 passed; open: electrical; ...
   SIGNOFF OPEN zouk_blt (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   PASS clock_slew zouk_blt: 0 of 9295 clock pins over 90 ps at SS, worst 82.5 ps at clock_pad_41/A
   PASS hold_buffers zouk_blt: 4531 hold buffers, 427.5 of 6014.4 um2, 7.11% of cell area (under 8%)
   PASS ir_split: blt_slice 0.621%, zouk_blt 0.734% at the slices' pins (u_slice_7 on VDD at (492.78, 92.51))
     and 0.460% at its own cells (FILLER_97_5995 on VSS) (each at most 1.5%), sum 1.355% (at most 3.0%);
     the command reads 3.391% with each slice on one node
   flat SS func: PASS setup WNS 5.4 ps TNS 0.0 ps, hold WNS 15.5 ps TNS 0.0 ps, ...
   skew SS: PASS sample_clk spread 88.2 ps over 56731 clock pins (112 of macros), 582.2 ps at
     u_slice_3/u_quantile_sequencer.window_low[106]$_DFF_P_/CLK to 670.4 ps at
     u_slice_0/u_swapper.g_chunk[1].chunk_q[9]$_DFF_P_/CLK; ...; limit 100 ps
   flat FF func: PASS setup WNS 263.3 ps TNS 0.0 ps, hold WNS 4.4 ps TNS 0.0 ps, ...
   skew FF: PASS sample_clk spread 62.4 ps ...
   flat FF shift: PASS setup WNS 6439.6 ps TNS 0.0 ps, hold WNS 5.0 ps TNS 0.0 ps, ...
   FLAT PASS
   SIGNOFF OPEN zouk_blt-prod (not signed off): 27 passed; open: ir, electrical, levels; ...
   PASS eco_touch zouk_blt: 127 of 39327 instances touched, 0.32% (at most 6%): 127 added, 0 resized, 0 moved; ...
   skew SS: PASS sample_clk spread 88.4 ps ... (production top)
   flat FF shift: PASS setup WNS 6439.6 ps TNS 0.0 ps, hold WNS 0.1 ps TNS 0.0 ps, ... (production top)

Every other own check of both levels passed: the slice's SLVT share (10.1%),
hold buffers (5.18%), outline (52.0% placed), four-state simulation and
scan shift; the top's SLVT share (5.5%), channels, four-state simulation
and scan shift through its 34 chains; the production levels' SLVT and
hold-buffer shares, ECO touch and frozen checks, IR split and flat timing.

Figures, before and after
-------------------------

.. list-table::
   :header-rows: 1

   * - top
     - 0db9ee5 (``runs/closure_far_cells.rst``)
     - 95538e6
   * - verdict
     - OPEN, 28 pass, open: IR (``tool:``)
     - OPEN, 28 pass, open: IR (``tool:``)
   * - setup, SS / hold, FF
     - +11.5 / +5.2 ps
     - +8.3 / +5.2 ps (hold +15.5 ps at SS)
   * - port skew, SS (at most 55.6 ps)
     - 50.6 ps
     - 37.3 ps
   * - clock slew, TT (at most 60 ps)
     - 53.1 ps
     - 52.8 ps
   * - worst clock pin, SS
     - 88.4 ps
     - 82.5 ps (``clock_pad_41/A``)
   * - worst data pin, SS (at most 120 ps)
     - 116.2 ps
     - 100.3 ps (``output1521/A``)
   * - sample-clock skew across the hierarchy, SS / FF
     - 118.4 / 82.4 ps
     - 88.2 / 62.4 ps
   * - IR split, at the slices' pins / own cells
     - 1.530% / 0.331%
     - 0.734% / 0.460%
   * - command's IR (``tool:`` row)
     - 2.94% VDD, 3.39% VSS
     - 2.94% VDD, 3.39% VSS
   * - hold buffers
     - 7.13%
     - 7.11%
   * - closure
     - 4 rounds, 133 minutes, first round's route restarted three times
     - 4 rounds, 72 minutes (4,299 s), first round's route restarted once

The closure's rounds (``eco_final`` on each round's own extraction): setup
-0.7, -3.0, +8.1 and +8.4 ps; hold +2.5, -1.7, +4.1 and +4.9 ps. Its clock
balance took two pads out of the branch of ``u_slice_0`` and ``u_slice_2``
and of ``u_slice_4`` in round 1 (slice clock pins 345.6 to 372.8 ps at SS,
the latest 385.3 ps before) and two more in round 2 (344.2 to 359.6 ps),
padded 11 early top registers in round 1, and found nothing to change in
rounds 3 and 4 (latest register 669.9 ps, the slices' and the top's own
666.7 ps). Round 1 split two clock nets, round 2 moved the far NOR2
``_22829_`` 159.2 um back to its ends, and rounds 3 and 4 swapped no buffer
to a delay cell.

The slice is the same as on 0db9ee5 to the digit (setup +26.5 ps at SS,
hold +6.7 ps at FF, IR 0.62%), and so is its production stepping (7 pins
over 90 ps at SS). The production top: setup +10.1 ps at SS, hold +3.0 ps
at FF with 10 ps of hold uncertainty, clock slew 52.8 ps at TT, 127
instances added; open on electrical with two pins, ``output1521/A`` at
100.6 ps and ``_15457_/Y`` at 100.4 ps, the INVx1_R that drives it, which
found no room as an INVx2 within the 1 um move limit in both rounds.

Diagnosis
---------

The grid did what the check's solve on the release top had said: the worst
drop at the slices' pins moved from midway between the strap pairs over the
state macros (``u_slice_5`` on VSS) to ``u_slice_7`` on VDD and fell from
1.530% to 0.734%; the top's own cells rose from 0.331% to 0.460%. The
command's figure did not move, since it is the drop along each slice pin's
own metal to the one node on which the command puts the slice's current.

The balance brought the slices' clock pins within 15.4 ps of each other and
the top's earliest registers up to 588.9 ps, so that the skew across the
hierarchy runs from a register inside ``u_slice_3`` to one inside
``u_slice_0``: both ends now lie inside the slices, within the slice's own
spread behind its pin.

Still open after this build
---------------------------

- The slice's clock pin at 96.6 ps: a change to the slice's tree, and so a
  new slice and a new top (``runs/blt_slice_clock_split.rst``).
- The production slice's 7 pins and the production top's 2 (the ECO's
  threshold-voltage fallback of 0870a7d came after this build).
- The command's IR (``tool:`` row).
- Flat hold at FF on the production top is +1.4 ps in function and +0.1 ps
  in shift mode: it passes, with little margin.
