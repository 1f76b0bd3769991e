The top of 75c9536: delay cells out of its closure's first round
================================================================

Where the rounds went
---------------------

The top of 75c9536 (RTL of 9fdade7) was routed and in its closure rounds
when ``runs/signoff_slice_closure.rst`` was written. Its rounds, from
``build/zouk_blt/repair/round*/eco.log`` of that build, at 8 threads:

.. list-table::
   :header-rows: 1

   * - round
     - change
     - setup / hold after it (own extraction)
   * - start
     - the closure stage's routed database
     - -36.5 / -6.4 ps (TNS -960.8 ps)
   * - 1
     - 2,275 cells added, 331 resized, 74 moved; 1,060 nets over the
       electrical limits; 291 clock pads in front of early registers
     - -62.0 / -17.7 ps (TNS -439.5 ps)
   * - 2
     - 1,501 cells added, 119 resized; 1,045 clock pads in front of
       early registers; route 61 minutes
     - -70.9 / -6.1 ps (TNS -835.7 ps)
   * - 3
     - 246 cells added, 71 resized (delay cells free); the build was
       stopped in its route
     - not read

The rounds did not converge: each made the worst setup slack worse.

The cause
---------

A session that loads the start as ``eco/eco.tcl`` does (both corners, the
first round's extraction, the port budgets moved onto sign-off's reference
registers) and reports the worst paths at SS, with clocks expanded,
outside make. Every failing path ran from an ``sti_data`` input of port 1
(bits 128 to 255) into ``g_port[1].u_sti.skid_data`` or ``out_data``.
Their cells lie together at the south edge (x 70 to 120 um, y 0 to
11 um); each path goes pin, HB4xp67 (``hold33xxx``, of the route stage's
hold repair), HB4xp67 (``hold28xxx``, of the clock tree stage's), the
BUFx2 input buffer, HB4xp67, register. The worst, ``sti_data[173]``, read
setup -36.5 ps at SS, of which the three delay cells took 131, 174 and
125 ps, and hold +77.0 ps at FF, where the same cells took 45, 64 and
43 ps. The flow's hold repair had put in far more delay than hold needs
at the reference registers that the ECO times the ports against, and the
closure's repair only adds and resizes. The delay cells' outputs read 112
to 160 ps at SS, over the closure's 90 ps target, so the first round put
``slew_split`` buffers and wire buffers behind them, which made setup
worse again.

The change
----------

``eco/delay_trim.tcl`` (from ddf2341), sourced at the end of
``eco/clock_balance.tcl``, which ``eco/eco.tcl`` reads in the engineering
top's closure alone, ahead of the incremental global route. A delay cell
(HB1 to HB4) whose output's setup slack is under the closure's setup
margin (20 ps) goes where its output's hold slack less its own earliest
delay keeps at least 15 ps (the closure's hold margin of 5 ps, the
production stepping's added 5 ps, and 5 ps for the merged net's new
route), worst setup first, with the timer brought up to date after each
removal. Its loads join its input net. The slice's closure and the
production stepping do not read the file.

Tried alone on the closure stage's database and the first round's
extraction of it, outside make: 69 of 239 delay cells under 20 ps of
setup out, 93 kept for hold; setup from -36.5 to -13.1 ps at SS (TNS
-960.8 to -29.7 ps), hold unchanged at -6.4 ps (TNS -138.0 ps), with the
merged nets not yet routed again. What then failed: ``u_slice_7/cfg_rank[0]``
at -13.1 ps, ``g_port[1].u_sti.out_data[114]`` at -11.0 ps, three more
``g_port[1].u_sti.skid_data`` registers at -2.5 to -0.6 ps.

The build with the change
-------------------------

``make build/zouk_blt/final.gds`` at ``THREADS=8`` with an empty
``HOME``, from 14:38, in the build folder of 75c9536 (clone at ddf2341).
The stamps are content hashes: the top's closure stage ran again (its
inputs now list ``eco/delay_trim.tcl``; same routed start, -41.1 / -6.4 ps
on its own extraction), and so did all four rounds, whose keys hash the
ECO's scripts. Nothing before the closure ran again. From
``build/zouk_blt/repair/round*/eco.log`` and ``route.log``:

.. list-table::
   :header-rows: 1

   * - round
     - change
     - setup / hold after it (own extraction)
     - route
   * - start
     - the closure stage's routed database
     - -36.5 / -6.4 ps (TNS -960.8 ps)
     -
   * - 1
     - 69 delay cells out (93 kept for hold); 2,272 cells added, 290
       resized, 66 moved (largest 114.3 um); 1,060 nets over the
       electrical limits; 291 clock pads in front of early registers;
       3 clock nets split; 20 port buffers moved; 3,865 nets changed
     - -30.0 / -16.1 ps (TNS -106.8 / -254.7 ps)
     - 0 router violations, about 25 minutes
   * - 2
     - 10 delay cells out (7 kept); 1,414 cells added, 44 resized, 8
       moved; 235 nets over the limits; 876 clock pads in front of early
       registers; 1,991 nets changed
     - +5.3 / -3.7 ps (TNS 0 / -18.5 ps)
     - 0 router violations after 14 iterations, about 58 minutes
   * - 3
     - delay cells free; 1 delay cell out (3 kept); 207 cells added, 9
       resized, 2 moved (largest 1.9 um); 68 nets over the limits; 10
       clock pads; 381 nets changed
     - +8.8 / +4.6 ps
     - 0 router violations after 11 iterations (96 markers from the
       8th to the 10th), 48 minutes
   * - 4
     - 1 delay cell out; 19 cells added, 5 resized, 1 moved; 16 nets over
       the limits; no clock pad
     - see below
     - see below

After the first round the worst setup paths were
``u_sample_regs.config_copy[0]`` to ``u_slice_7/cfg_rank[0]`` (-30.0 ps:
a wire of 13 buffers, 598 ps at SS, from a register whose clock the
closure's pads put at 683.1 ps) and six ``sti_data`` paths of port 1 still
through two HB4xp67 cells (-20.9 to -4.5 ps), whose third delay cell the
second round's trim took out (hold 70 to 79 ps at their outputs before it,
40 to 45 ps of earliest delay each). The hold misses after the first
round were scan-in pins of ``g_port[0]``, ``[4]`` and ``[6]``'s register
slices (-16.1 ps at ``g_port[6].u_sti.out_data[21]/SI``), which the
second and third rounds' hold repair took. After the third round the
worst setup path is ``config_copy[29]`` to ``u_slice_7/cfg_vmin[13]``
(+8.8 ps) and no pin is over the electrical limits on the extraction.

The fourth round read setup +15.8 ps and hold +4.9 ps on its own
extraction, 0 router violations (33 markers from its 6th to its 7th
iteration, then none). The four rounds and the GDS ended at 18:27.

Sign-off of the top
-------------------

``scripts/signoff.sh top`` at ``THREADS=8``, ``TOP_THREADS=14``, with an
empty ``HOME``, from 18:28; the production ECO, started beside it, was
stopped after five minutes (below). From
``build/signoff/logs/top.verdicts`` and
``build/signoff/zouk_blt/report.json``::

   SIGNOFF OPEN zouk_blt (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
     drop/VDD: 2.9461 % (at most 1.5), 20.6 mV at u_slice_0  (pending, tool:)
     drop/VSS: 3.4011 % (at most 1.5), 23.8 mV at u_slice_0  (pending, tool:)
   PASS slvt_share zouk_blt: SLVT 7.7% of 40142 cells (at most 35%)
   PASS hold_buffers zouk_blt: 4940 hold buffers, 464.4 of 6082.2 um2, 7.64% of cell area (under 8%)
   FAIL clock_slew zouk_blt: 5 of 11667 clock pins over 90 ps at SS, worst 114.1 ps at g_port[1].u_sti.u_out_gate.u_icg/CLK
   PASS top_channels zouk_blt: outline 641.574 x 331.560 um, aspect 1.935; 14 channels from 11.718 to 11.988 um

The command's run took 4,618 s (its DRC over some 440 windows ended at
4,602 s). Setup +14.1 ps at SS, hold +5.0 ps at FF (+5.6 ps at SS), both
modes; clock slew 41.8 ps at TT at the registers; port skew 46.1, 51.7
and 54.6 ps at SS, TT and FF against 55.6 ps, all at ``sto_data[98]``;
no data or clock pin over 120 ps (worst the clock pin of
``g_port[1].u_sti.u_out_gate.u_icg``, 114.1 ps at SS and 117.7 ps at
FF); 0 DRC and 0 router violations; LVS passes. The IR items are the
``tool:`` row's lumping, retried on this top. The record item wrote the
top's figures to ``runs/signoff.csv`` (wire length 730,951 um, cell area
6,082.2 um2).

What was not run or not read
----------------------------

- Of the own checks after ``top_channels``: the IR split passes (0.734%
  at the slices' pins, 0.323% at the top's own cells, sum 1.536% of
  3.0%). Flat timing across the hierarchy (``scripts/flat/run.sh``, 848 s)
  FAILS: setup +1.2 ps and hold +5.6 ps at SS pass, but hold at FF reads
  -4.8 ps in function mode (TNS -46.1 ps) and -9.7 ps in shift mode (TNS
  -234.8 ps), and the sample-clock spread across the hierarchy is 139.5 ps
  at SS (575.1 ps at ``u_slice_7/u_input_stage.pin_out_data[25]`` to
  714.6 ps at ``u_slice_4/u_swapper.g_chunk[0].chunk_q[3]``) and 110.3 ps
  at FF, against the specification's 100 ps (88.2 ps at SS on 95538e6).
  Not traced: the closure's 1,177 clock pads in front of early registers
  (291, 876 and 10 in the first three rounds) are one candidate, not
  shown. The four-state simulation and scan shift of the top were
  running when this record was written; their verdicts are not in it.
- The production top: ``make build/zouk_blt_prod/final.odb``, started
  beside the sign-off, began the production slice's ECO again, since its
  round keys hash every ``eco/*.tcl`` and make judged its scripts by date
  on the new clone; it was stopped in that slice's first round, so the
  production slice stays that of 75c9536 and the production top of this
  RTL has no layout and no sign-off.
- The layout picture of the top was not drawn again.
- The clock pin of ``g_port[1].u_sti.u_out_gate.u_icg`` and the other four
  pins over 90 ps at SS: not traced.
