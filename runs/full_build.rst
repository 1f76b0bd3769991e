The build of c787ece: every level from an empty build folder
============================================================

What was built
--------------

``make`` at ``THREADS=8`` with an empty ``HOME``, in a clone of c787ece
whose build folder started empty, from 14:09 on 2027-01-01. The RTL is that
of 9fdade7 (with the ``sto_last`` gate). What the flow does differently from
the layouts before it:

- e91d780: each stage's timing summary lists its worst hold paths
  (``reports/STAGE.hold_paths.txt``) beside its setup paths, so that every
  round of the production stepping names its hold endpoints after its route
  (``reports/eco_final.hold_paths.txt`` in the round's folder).
- ecf0107: the split of slow clock-tree nets (``eco/clock_split.tcl``, at
  the slice's global route and in both closures) may cut a net of the
  tree's buffers after its first load, or before it. On the slice of
  75c9536 the four leaf buffers of ``clknet_4_0__leaf_sample_clk_regs``
  read 92 to 97 ps at SS, over the production stepping's 90 ps, since the
  only wide gap among that net's seven loads left one load near its driver.
- 48bdbdf: the production stepping's further round takes the hold mend
  alone where the last round met setup and the electrical limits but read
  hold under 2 ps, and one more full round where a data pin is over the
  limits (``eco/eco.mk``, ``eco/eco.tcl``, ``eco/route.tcl``).
- c787ece: the top's closure pads slices whose clock pin arrives 25 ps or
  more before the latest slice pin (``eco/clock_balance.tcl``).

The slice
---------

Stage times at 8 threads, from ``build/blt_slice/times.txt``: synthesis
123 s, floorplan 15 s, global placement 445 s, resize 36 s, detailed
placement 16 s, clock tree 259 s, global route 1,693 s, detailed route
1,910 s, closure stage 7,274 s, the closure's two ECO rounds 3,164 s, the
leaf driver's move 781 s, views 9 s and 72 to 76 s a corner.

At global route the split took four nets on the global-route estimate
(``build/blt_slice/groute.log``)::

   clock_root: clkbuf_0_sample_clk on sample_clk, 104.4 um from the port on the north edge, moves 29.4 um towards it
   clock_split: clknet_1_0__leaf_sample_clk: 1 of 3 loads, 55.1 to 55.1 um from the driver and up to 134.2 over 100 ps, behind clock_split14235 at (70.3, 31.9)
   clock_split: clknet_4_0__leaf_sample_clk_regs: 6 of 7 loads, 22.8 to 44.1 um from the driver and up to 110.6 over 100 ps, behind clock_split14236 at (54.9, 28.8)
   clock_split: delaynet_17_sample_clk: 2 of 6 loads, 47.9 to 49.5 um from the driver and up to 138.7 over 100 ps, behind clock_split14237 at (56.1, 27.9)
   clock_split: clknet_4_14__leaf_sample_clk_regs: 1 of 9 loads, 28.7 to 28.7 um from the driver and up to 155.1 over 100 ps, behind clock_split14238 at (59.2, 129.5)

The first two are the nets that the old rule left alone (the slice of
9fdade7 had ``clkbuf_leaf_19_sample_clk/A`` at 106.4 ps on the first, the
slice of 75c9536 the four leaf buffers on the second). On the routed slice
(``build/blt_slice/route.odb`` and the route stage's extraction),
``scripts/checks/clock_slew.tcl`` read::

   PASS clock_slew blt_slice: 0 of 9137 clock pins over 90 ps at SS, worst 78.9 ps at clock_macro_buffer_5_feed_1/A

The closure stage's own two rounds did not route clean: each left 140
router markers after three passes of 64 iterations over the 143 nets at
them (shorts and spacing on M2 and M3, many against the supply rails,
spread over the slice), so the stage kept the routed layout
(``closure: the final layout is closure_routed``, hold -7.7 ps, 25 slew
and capacitance violations) after 7,274 s; the slice of 75c9536 took
656 s there. Those passes were not traced further. The closure's ECO
rounds then took it from there:

.. list-table::
   :header-rows: 1

   * - round
     - change
     - own extraction after its route
   * - start
     - the closure stage's layout
     - setup +15.6 ps, hold -9.9 ps
   * - 1
     - 164 cells added, 65 resized, 17 moved (largest 0.692 um); 12 buffers
       on detoured nets; the route stopped once on a pin without access
       point and ran again
     - +48.5 / +4.8 ps; 2 data pins over the limits; 0 router violations
   * - 2
     - 8 cells added, 3 resized, 2 moved
     - +48.5 / +5.8 ps; no pin over the limits; 0 router violations
   * - leaf driver
     - ``clkbuf_2_2__f_u_result_stage.g_entry[11].entry_clk`` moved to
       the middle of its 8 registers (69.2 ps before)
     - +48.5 / +5.8 ps; 0 router violations

The slice's clock behind its pin
--------------------------------

On the final layout and its extraction at SS, with the constraints'
derates, in a session outside make: the slice's 6,375 register and macro
clock pins arrive from 266.7 ps (``u_input_stage.pin_out_data[25]``, below
the input register slice's clock gate) to 351.0 ps
(``g_channel[0].u_noise_tracker.s4_deviation[9]``, behind the split's
``clock_split14236``), a spread of 84.4 ps; the next latest are the
swapper's ``g_chunk[0]`` and ``g_chunk[4]`` registers at 348.0 to
349.1 ps. These are the same two ends that flat timing named on the top of
ddf2341 (``u_slice_7/u_input_stage.pin_out_data[25]`` and
``u_slice_4/u_swapper.g_chunk[0].chunk_q[3]``), so the 139.5 ps spread
there held about 84 ps of the slice's own and some 55 ps between the two
slices' pins. The same session read the slice's hold at FF +5.80 ps
with the constraints' BUFx4 on the clock port, with a BUFx12f, and with
the BUFx4 at 40 ps of input slew: the slice's own hold does not move with
the clock port's driver.

Sign-off of the slice
---------------------

``scripts/signoff.sh slice`` at ``THREADS=8``, with an empty ``HOME``, from
18:32, beside the production slice's ECO and the top's first stages. From
``build/signoff/logs/slice.verdicts``::

   SIGNOFF PASS blt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS slvt_share blt_slice: SLVT 10.5% of 39472 cells (at most 35%), 13383 L, 21940 R, 4149 SL
   PASS hold_buffers blt_slice: 3136 hold buffers, 318.3 of 5914.3 um2, 5.38% of cell area (under 8%)
   PASS clock_slew blt_slice: 0 of 9137 clock pins over 90 ps at SS, worst 78.3 ps at clock_macro_buffer_5_feed_1/A
   PASS slice_outline blt_slice: placed utilisation 52.1% (52% +- 2), routed 55.4%; ...
   FOURSTATE PASS blt_slice: 865 cycles after reset x 9 control outputs checked, none unknown (512 image beats, 128 samples, 128 results, 1 flush)
   PASS scan shift blt_slice: 4 chains, 6363 flops, each at its length

The command's run took 1,627 s. Its figures: setup +48.8 ps at SS, hold
+5.8 ps at FF, clock slew 59.9 ps at TT against 60 ps
(``u_result_stage.g_entry[5].entry_q[2]``), port skew 37.3 ps at SS, no
data pin over 120 ps (worst ``hold12511/A`` at 91.8 ps at SS), IR drop
0.64%, 0 DRC and 0 router violations, LVS passes, wire length 331,810 um,
cell area 5,914.3 um2. The record item wrote the slice's figures to
``runs/signoff.csv``.

The production slice
--------------------

``make build/blt_slice_prod/final.gds`` and the production slice's views
from 18:32 (its ECO, three rounds and up to two more). Round 1 started at
setup +48.5 ps and hold +0.8 ps under the production constraints on its
own extraction; its hold repair left no endpoint under the 3 ps margin
(``hold_mend: 0 endpoints under the hold margin of 3 ps after the hold
repair``), and it added 176 cells, resized 28 and moved 6 (largest
0.054 um). Its route, one session so far, was still iterating over its
last two router markers when this record was written, so the production
slice of this build has no layout and no sign-off yet.

The top
-------

``make build/zouk_blt/final.gds``, at a lower priority than the runs
beside it, from 18:32, on the new slice's views. Stage times at 8 threads:
floorplan 19 s, global placement 466 s, resize 857 s, detailed placement
29 s, clock tree 105 s, global route 1,504 s; the detailed route was
running when this record was written. The clock tree stage read setup
-134.4 ps and hold -99.6 ps on placement estimates (``cts:`` in the stage's
log); the global route stage, with no gcell over after its route and its
repair, read setup +7.1 ps and hold -6.7 ps (TNS -20.8 ps) on the
global-route estimate. On the tree stage's placement estimates, in a
session outside make, no clock pin of the top read over 90 ps at SS; the
two over 80 ps were ``clock_pad_101/A`` (84.5 ps, on
``clknet_1_0__leaf_clock_south_tap_2_1_net``) and ``clock_pad_129/A``
(80.4 ps).

Not run or not shown
--------------------

- The production slice, the top and the production top of this build: not
  finished, so not signed off (above). The top's closure rounds, with the
  pads in front of early slices' pins, and the production top's rounds of
  the hold mend alone have not run.
- Flat timing across the hierarchy, the skew across it and the top's clock
  pins: not run on this build, which has no routed top yet.
- The closure stage's 140 router markers on the slice: not traced.
