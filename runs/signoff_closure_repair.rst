Make signoff of 07b0658: the root buffer moved at the slice, and the top's closure with clean nets kept from the electrical repair
=================================================================================================================================

What was run
------------

``make -j3 signoff`` at ``THREADS=8`` with an empty ``HOME``, on a fresh
clone whose build folder started empty, at commit 4584b85 (which builds the
slice's root-buffer move of db342ab). Make was stopped during the top's
global placement and the production slice's first ECO round, the clone
was moved to 07b0658, which changes only ``eco/eco.tcl`` (the top's closure
and the ECO's repair script), and ``make -j3 signoff`` was started again
(20:23 to 00:03). Every stage of the slice ran once, at 4584b85, with
inputs that 07b0658 holds unchanged; the top's stages from global placement
on, both production ECOs and every sign-off part ran at 07b0658. This is
two make commands, not the single one from an empty folder that the
closure's goal asks for. It ended with ``24 passed, 4 failed`` (make exit
2). The ECO's register buffer, the production slice's third round
(9373865) and the wider leaf split (e128abe) came after it and are not in
it.

The tool's lines
----------------

From ``build/signoff/logs/*.verdicts`` and the runs' logs::

   SIGNOFF PASS blt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS clock_slew blt_slice: 0 of 9115 clock pins over 90 ps at SS, worst 81.3 ps at clkbuf_leaf_21_sample_clk/A
   PASS hold_buffers blt_slice: 3347 hold buffers, 338.9 of 5904.0 um2, 5.74% of cell area (under 8%)
   SIGNOFF OPEN blt_slice-prod (not signed off): 28 passed; open: electrical; ...
     fail slew/func/SS: 3 pins over; worst hold12888/A 0.09271 ns (at most 0.09), _38462_/C 0.09132 ns (at most 0.09)
   SIGNOFF FAIL zouk_blt (not signed off): 27 passed; failed: clocks; open: ir; ...
     fail port_skew/func/SS/sample_clk: 0.056218 ns (at most 0.05555), sto_data[260]$_DFF_P_/CLK at 0.662, mean 0.6058; 2 of 3858 port registers over
   PASS clock_slew zouk_blt: 0 of 9529 clock pins over 90 ps at SS, worst 89.7 ps at clkbuf_4_4__f_clock_gate_59/A
   PASS hold_buffers zouk_blt: 3882 hold buffers, 362.5 of 5819.5 um2, 6.23% of cell area (under 8%)
   PASS slvt_share zouk_blt: SLVT 5.6% of 37661 cells (at most 35%), 19818 L, 15738 R, 2105 SL
   PASS ir_split: ... 0.734% at the slices' pins ... and 0.366% at its own cells ..., sum 1.355% (at most 3.0%)
   flat SS func: PASS setup WNS 15.0 ps, hold WNS 9.4 ps
   skew SS: FAIL sample_clk spread 103.0 ps over 56731 clock pins (112 of macros), 604.3 ps at u_slice_7/u_quantile_sequencer.window_low[94]$_DFF_P_/CLK to 707.3 ps at sto_data[260]$_DFF_P_/CLK; limit 100 ps
   flat FF func: PASS setup WNS 271.2 ps, hold WNS 1.8 ps
   skew FF: PASS sample_clk spread 84.2 ps
   flat SS shift: PASS hold WNS 9.4 ps; flat FF shift: PASS hold WNS 3.6 ps
   SIGNOFF FAIL zouk_blt-prod (not signed off): 26 passed; failed: clocks; open: ir, electrical, levels; ...
     fail slew/func/SS: 7 pins over; worst wire36717/A 0.2421 ns (at most 0.09), wire36718/A 0.1128 ns (at most 0.09)
     fail port_skew/func/SS/sample_clk: 0.056806 ns (at most 0.05555), sto_data[260]$_DFF_P_/CLK at 0.6627
   PASS eco_touch zouk_blt: 738 of 37669 instances touched, 1.96% (at most 6%)
   flat FF func (production top): FAIL hold WNS -0.7 ps TNS -2.1 ps; skew SS 103.4 ps FAIL

The command's figures: the top's setup +21.7 ps at SS and hold +4.6 ps at
FF, no data pin over 120 ps, the command's clock slew at TT passes; the
production top's setup +18.4 ps and hold +2.0 ps. The four-state
simulation and the scan shift through all 34 chains pass on both levels,
and so do the slice's outline and the top's channels. ``runs/signoff.csv``
is this build's ``--record``.

The top's closure
-----------------

From ``build/zouk_blt/repair/round*/`` (each round's own extraction):

.. list-table::
   :header-rows: 1

   * - round
     - setup / hold
     - nets kept from ``repair_design``; nets it buffered
     - drivers given a buffer beside them
   * - start (routed, extracted)
     - +8.6 / -10.3 ps
     -
     -
   * - 1
     - +3.7 / -3.0 ps
     - 35,478; 944
     - 3 (``load_slew22573`` with 37 loads behind a BUFx6f, two HB4xp67 hold cells)
   * - 2
     - -3.9 / +2.7 ps (``u_slice_1/scan_out[0]`` to ``scan_out[4]``)
     - 38,145; 174
     - 0
   * - 3
     - +24.2 / +5.4 ps
     - 38,602; 20
     - 0
   * - 4
     - +24.2 / +5.4 ps, no pin over the base limits
     - 38,643; 8
     - 0

Diagnosis of the misses
-----------------------

- Port skew and skew across the hierarchy at SS: both end at
  ``sto_data[260]``, whose clock arrives at 662 ps against a mean of
  606 ps over the port registers. Its clock pin hangs on
  ``clock_split_net33731`` behind ``clock_split33732``, the BUFx12f that
  the closure's first round put in front of the two far registers of
  ``clknet_4_5__leaf_clock_gate_46`` (90.0 to 99.1 um from the driver, up
  to 73.0 ps at SS before the split): the split mends their slew and
  makes them a buffer late. The wider leaf split of e128abe does not
  address this; the split buffer's delay against the port registers'
  spread is the next thing to weigh (for example a split that keeps the
  far registers' arrival, or a limit on the arrival it may add).
- The production top's seven pins over 90 ps: ``wire36717/A`` at 242 ps,
  on a net that its ECO's routes loaded; the production top runs two ECO
  rounds. Not traced further in this session.
- The production top's flat hold at FF (-0.7 ps in function mode) and the
  production slice's three pins (``runs/blt_slice_eco_rounds.rst``, whose
  fix came after this build).
- The command's IR figure stays on its ``tool:`` row; the split check
  passes.

Against af2c58c (``runs/signoff_slice_split.rst``), the three misses of
that top are gone: the scan port's path, the NAND2x1's slow pins and the
clock slew at TT.
