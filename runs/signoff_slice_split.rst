Make signoff of af2c58c from an empty build folder: the slice's split clock net, and three new misses at the top
=================================================================================================================

What was run
------------

One ``make -j3 signoff`` at ``THREADS=8`` on a fresh clone of commit af2c58c,
with an empty build folder and an empty ``HOME``: every stage of both
levels, the top's closure (four rounds), both production ECOs and every part
of the sign-off. It ran from 14:41 to 19:01, 4 hours 20 minutes, and ended with ``22
passed, 6 failed`` (make exit 2): the slice's clock-pin check, the
command's runs of the production slice, the top and the production top,
and flat timing of both revisions. Against the build of 95538e6
(``runs/signoff_grid_balance.rst``) it holds two changes: the ECO's
fallback to a faster threshold voltage of the same footprint for a cell
that finds no room for its larger size (0870a7d), used by the top's closure
and by both production ECOs, and the slice's split of clock-tree nets that
read over 100 ps at global route (af2c58c). The root-buffer move of db342ab
came after it and is not in it.

The tool's lines
----------------

From ``build/signoff/logs/*.verdicts`` and the runs' logs::

   SIGNOFF PASS blt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL clock_slew blt_slice: 1 of 9115 clock pins over 90 ps at SS, worst 90.2 ps at clkbuf_0_sample_clk/A
   PASS hold_buffers blt_slice: 3204 hold buffers, 324.6 of 5890.1 um2, 5.51% of cell area (under 8%)
   SIGNOFF FAIL blt_slice-prod (not signed off): 27 passed; failed: routing; open: electrical; ...
     fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: inst:g_memory[1].u_half_memory.u_state_high.u_macro and net7812 at 62.556 12.876 um
     fail slew/func/SS: 6 pins over; worst _39561_/C 0.09736 ns (at most 0.09), _38182_/C 0.09733 ns
     fail slew/func/TT: 2 pins over; worst _39561_/C 0.09083 ns (at most 0.09), _38182_/C 0.0908 ns
   SIGNOFF FAIL zouk_blt (not signed off): 25 passed; failed: slack, clocks, electrical; open: ir; ...
     fail setup/func/SS: -0.003031 ns (at least 0), scan_in[4] to u_slice_1/scan_in[0]; 1 of 13717 endpoints miss
     fail slew/func/TT: 73.3 ps (at most 60), sto_data[260]$_DFF_P_/CLK; 5 of 6045 pins over
     fail slew/func/SS: 2 pins over; worst _16082_/B 0.1234 ns (at most 0.12), _16081_/Y 0.1227 ns (at most 0.12)
   PASS clock_slew zouk_blt: 0 of 9395 clock pins over 90 ps at SS, worst 88.0 ps at clkbuf_4_4__f_clock_gate_48/A
   PASS hold_buffers zouk_blt: 4367 hold buffers, 418.0 of 5989.7 um2, 6.98% of cell area (under 8%)
   PASS slvt_share zouk_blt: SLVT 6.3% of 39039 cells (at most 35%), 20164 L, 16398 R, 2477 SL
   SIGNOFF FAIL zouk_blt-prod (not signed off): 25 passed; failed: slack, clocks, levels; open: ir, electrical; ...
     fail setup/func/SS: -0.001349 ns (at least 0), scan_in[4] to u_slice_1/scan_in[0]; 1 of 13717 endpoints miss
     fail slew/func/TT: 73.275 ps (at most 60), sto_data[260]$_DFF_P_/CLK; 5 of 6045 pins over
     fail blt_slice: build/signoff/blt_slice_prod/report.json says FAIL
   PASS eco_touch zouk_blt: 99 of 39047 instances touched, 0.25% (at most 6%): 98 added, 1 resized, 0 moved; ...
   flat SS func: FAIL setup WNS -11.1 ps TNS -11.1 ps, hold WNS 9.2 ps TNS 0.0 ps, ...
   skew SS: PASS sample_clk spread 92.7 ps over 56731 clock pins (112 of macros), ...
   flat FF func: PASS setup WNS 255.6 ps TNS 0.0 ps, hold WNS 4.9 ps TNS 0.0 ps, ...
   skew FF: PASS sample_clk spread 75.3 ps over 56731 clock pins (112 of macros), ...
   flat SS func: FAIL setup WNS -8.8 ps TNS -8.8 ps, hold WNS 5.6 ps TNS 0.0 ps, ... (production top)
   flat FF func: PASS setup WNS 258.4 ps TNS 0.0 ps, hold WNS 3.1 ps TNS 0.0 ps, ... (production top)

The four-state simulation and the scan shift through all 34 chains pass
on both levels, and so do the top's channels, the IR split (0.734% at the
slices' pins, 0.386% at the top's own cells, 1.355% in all) and the
production levels' SLVT, hold-buffer, touch and frozen checks. Flat
timing's failing endpoint is the scan flop
``u_slice_1/u_working_set.g_bank[0].g_entry[5].variance_q[5]`` behind
``u_slice_1/scan_in[0]``, on the path from ``scan_in[4]``
(``build/flat/setup_SS_func.rpt``).

Figures, before and after
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 95538e6 (``runs/signoff_grid_balance.rst``)
     - af2c58c
   * - slice verdict, setup SS / hold FF
     - PASS, +26.5 / +6.7 ps
     - PASS, +32.1 / +9.5 ps
   * - slice's worst clock pin, SS
     - 96.6 ps (``clkbuf_leaf_21_sample_clk/A``)
     - 90.2 ps (``clkbuf_0_sample_clk/A``)
   * - slice hold buffers
     - 5.18%
     - 5.51%
   * - production slice
     - OPEN: 7 pins over 90 ps at SS
     - FAIL: routing (1 M4 spacing violation), 6 pins over 90 ps at SS and 2 at TT
   * - top verdict
     - OPEN, 28 pass, open: IR (``tool:``)
     - FAIL, 25 pass: slack, clocks, electrical; open: IR (``tool:``)
   * - top setup SS / hold FF
     - +8.3 / +5.2 ps
     - -3.0 / +4.9 ps
   * - top clock slew, TT (at most 60 ps)
     - 52.8 ps
     - 73.3 ps (``sto_data[260]``, 5 pins)
   * - top port skew, SS (at most 55.6 ps)
     - 37.3 ps
     - 39.6 ps
   * - top worst data pin, SS (at most 120 ps)
     - 100.3 ps
     - 123.4 ps (``_16082_/B``)
   * - top SLVT / hold buffers
     - 5.5% / 7.11%
     - 6.3% / 6.98%
   * - IR split (slices' pins / own cells)
     - 0.734% / 0.460%
     - 0.734% / 0.386%
   * - flat timing, SS setup / FF hold (function mode)
     - +5.4 / +4.4 ps
     - -11.1 / +4.9 ps
   * - skew across the hierarchy, SS / FF (at most 100 ps)
     - 88.2 / 62.4 ps
     - 92.7 / 75.3 ps
   * - production top
     - OPEN, 27 pass: electrical (2 pins at 100.6 ps), IR, levels
     - FAIL, 25 pass: slack (-1.3 ps), clocks (73.3 ps at TT), levels; open: electrical (2 pins at 123.7 ps), IR

The top's closure rounds (``eco_final`` on each round's own extraction):
setup -25.6, -16.0, -1.2 and -1.5 ps, hold -3.4, +1.0, +3.8 and +4.9 ps,
from an extraction of the routed top at -17.3 ps (95538e6: -0.7, -3.0,
+8.1, +8.4 ps from -9.4 ps). The global route had left -6.2 ps after
repair (95538e6: +2.1 ps).

Diagnosis
---------

The slice's split did what it was tried for: the leaf pin is no longer
over, and the clock port's net reads 90.2 ps, as in the trial outside
make; the slice's own figures otherwise moved little. The top changed more
than the slice's views did: the slice's setup check at ``scan_in[0]`` in
its SS view moved from 38.1 to 37.0 ps, yet the top's closure started 8 ps worse and ended with three misses, each
of a kind seen before:

- Setup, ``scan_in[4]`` to ``u_slice_1/scan_in[0]``: a wire of ten buffers
  across the die from the port to the slice's pin. It read +35.0 ps at the
  start of round 1 and -25.6 ps at its end, with the round's fallback
  swaps on its buffers (BUFx6f and BUFx4f, SLVT and LVT, against BUFx12f
  SLVT in round 4); rounds 2 to 4 took it back to -1.5 ps. On 95538e6 the
  same path ended at +8.4 ps. What round 1 changed on it was not traced
  further.
- Electrical: ``_16081_``, a NAND2x1 that drives ``_16082_/B``, found no room for a NAND2x2 within the 1 um move limit in every
  round; the fallback of 0870a7d gave it LVT, then SLVT, and its output
  still reads 122.7 ps. A faster threshold voltage does not mend a wire.
- Clock slew at TT: the leaf net ``clknet_4_8_0_clock_gate_34`` has five
  loads 77 um beyond the widest gap (among them ``sto_data[260]``), and the closure splits a leaf net only for at most four far
  registers, so it stayed; its far pins read 73.3 ps at TT.

The fallback of 0870a7d was taken 72 times in the top's first round (6 in its second)
(mostly input and wire buffers that took SLVT in their own place), and
the top's SLVT share rose from 5.5% to 6.3%.

The production slice's ECO left 5 router violations after its marker
passes in its second round (12 in its first), on the new slice's layout;
sign-off reads one of them, an M4 spacing at a state macro. On the slice
with the root move (db342ab, outside make) the same ECO routed both rounds
clean (``runs/blt_slice_clock_split.rst``).

Still open after this build
---------------------------

- The top's three misses above; each needs a change to the closure
  (the far-register limit of the leaf split, room for a driver that no
  size or threshold voltage mends, and the round that broke the scan
  port's path), then a new build.
- The slice's root-buffer move (db342ab), which passed the slice's own
  check and sign-off outside make; no ``make signoff`` has built it.
- The production slice's spacing violation and pins over 90 ps, the
  production top's pins, the command's IR (``tool:`` row).
