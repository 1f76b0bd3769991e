Make signoff of 9fdade7: sto_last gated by the reset, both levels laid out again
===============================================================================

What was run
------------

The ``sto_last`` port fell only with the register slice's valid, so after
``sample_rst_n`` fell with beat 511 on offer and ``sto_ready`` low,
``sto_valid`` was low at once and ``sto_last`` stayed high until the next
``sample_clk`` edge. 9fdade7 gates ``sto_last`` as ``sto_valid`` is gated:
by the synchronised reset in the slice's swapper and by ``sample_rst_n``
at the top, whose bound from ``sample_rst_n`` to its gated ports now
names ``sto_last``. Both levels were laid out again from RTL.

``make -j3 signoff`` at ``THREADS=8`` with an empty ``HOME``, on a fresh
clone of 9fdade7 whose build folder started empty, from 14:41. At 15:01,
while the slice was in global route, the clone was moved to 4e44b9f,
which changes only the testbenches, a case file, ``scripts/ci.sh`` and
documents (no stage input), so that the sign-off runs take the new bench.
One make command; every stage ran once.

The slice's stages, its production ECO (three rounds) and both slices'
sign-off runs ended by 18:30. The top's stages reached its closure, whose
routed start read -18.3 ps of setup and -12.5 ps of hold with 128 slew and
capacitance misses on its own extraction; its first ECO round took 4
clock nets split, 22 port buffers moved and 204 drivers made stronger, and
its route stopped once at a pin without access point (DRT-1231,
``g_port[0].u_res.skid_data[3]``) and ran again. The build was stopped at
20:25, in that second route session, so that the session could end: the
top's closure, its sign-off, the production top and the hand-off did not
run, and this build has no top result. The tops of 07b0658
(``runs/signoff_closure_repair.rst``) hold the RTL before 9fdade7.

The tool's lines
----------------

From ``build/signoff/logs/*.verdicts`` and the runs' logs::

   SIGNOFF FAIL blt_slice (not signed off): 26 passed; failed: clocks, electrical
     fail slew/func/SS: 3 pins over; worst _38040_/C 0.2946 ns (at most 0.12), _39517_/C 0.2945 ns (at most 0.12)
     fail slew/func/TT: 67.491 ps (at most 60), u_result_stage.g_entry[11].entry_q[16]$_DFF_P_/CLK; 8 of 6365 pins over
   FAIL clock_slew blt_slice: 5 of 9133 clock pins over 90 ps at SS, worst 106.4 ps at clkbuf_leaf_19_sample_clk/A
   PASS slvt_share blt_slice: SLVT 10.5% of 39502 cells (at most 35%)
   PASS hold_buffers blt_slice: 3174 hold buffers, 322.0 of 5915.1 um2, 5.44% of cell area (under 8%)
   PASS slice_outline, FOURSTATE PASS, SCAN PASS 4 chains, 6363 flops
   SIGNOFF FAIL blt_slice-prod (not signed off): 27 passed; failed: clocks; open: electrical
     fail slew/func/SS: 10 pins over; worst _45504_/A 0.1305 ns (at most 0.09), _45516_/A1 0.1305 ns (at most 0.09)
     fail slew/func/TT: 67.159 ps (at most 60), u_result_stage.g_entry[11].entry_q[16]$_DFF_P_/CLK; 8 of 6365 pins over
   PASS eco_touch blt_slice: 248 of 39512 instances touched, 0.63% (at most 6%)
   PASS eco_frozen blt_slice: 10 macros and 2 supply nets (45415 shapes) against the start, unchanged

The slice's setup slack is +14.4 ps at SS and its hold slack +7.7 ps at
FF; the bench, mutants, coverage, equivalence, gate-level simulation, DRC,
LVS and IR pass. Its closure stage ended with 3 slew and capacitance
violations on its own extraction after two rounds, and kept the first.

Diagnosis of the slice's misses
-------------------------------

- Electrical: ``net14864`` runs from the BUFx12f ``wire14865`` at
  (60.3, 10.5) to two AND3x1 inputs at (45.2, 30.2) and (47.4, 29.7),
  about 25 um apart, but the detailed router laid 182 um of wire in 133
  segments, out to (88, 66), already in the route stage. At every corner
  the loads read 285 to 295 ps, which is the wire's RC and not the
  driver's. The closure's repair did not take the net up.
- Clock slew at TT: all 8 pins over 60 ps are the registers of one gated
  leaf, ``clknet_2_2__leaf_u_result_stage.g_entry[11].entry_clk``. Its
  BUFx12f stands beside the tree builder's dummy load at (38.2, 26.7), and
  the 8 registers lie 12 to 17 um west of it at (21.0 to 25.9, 17.6 to
  28.4), so every load is far and none is near. The split of slow leaf
  nets at global route needs a gap of 10 um among the loads' distances,
  and so it left this net alone.
- The own check's clock pins at SS: ``clkbuf_leaf_19_sample_clk/A`` at
  106.4 ps, on ``clknet_1_0__leaf_sample_clk`` (4 pins, 55 um from its
  BUFx12f at (52.1, 41.9) to (87.7, 21.6)), which the split leaves alone
  because it has three loads, and the four leaf buffers of
  ``clknet_4_0__leaf_sample_clk_regs``.

Tried outside make on the slice of this build
---------------------------------------------

Two closure rounds of ``eco/eco.tcl`` (``ECO_MODE=closure``, as the top's
closure runs it, with its clock balancing left out, since that names the
slices' clock pins) on ``build/blt_slice/final.odb``, at 4 threads:

.. list-table::
   :header-rows: 1

   * - round
     - change
     - setup / hold (own extraction)
   * - start
     -
     - +17.4 / +7.7 ps
   * - 1
     - 16 cells added, 13 resized, 7 moved (largest 0.692 um); 2 buffers
       on detoured nets; 0 clock nets split
     - +36.6 / +1.1 ps
   * - 2
     -
     - +36.6 / +5.2 ps

``signoff run --only electrical,clocks`` on round 1's layout: electrical
PASS (13 of 13), clocks FAIL with the same 67.5 ps at TT on the same
leaf. The repair mends the detoured net, and nothing in it moves the
gated leaf's driver.

Then the gated leaf's driver moved to the middle of its 8 registers
(``eco/leaf_driver.tcl``: from (38.2, 26.7) to (23.1, 26.2) after
legalisation, its two nets routed again by ``eco/route.tcl``, 0 router
violations, setup +36.6 ps and hold +4.6 ps on its own extraction). The
registers read 22.6 to 25.1 ps at SS on that extraction. The commands are
committed as ``eco/slice_trial.sh`` with ``eco/leaf_driver.tcl`` (0729512; make runs the steps from 8131ed5, and the trial script went);
the trial ran from an equal copy of the same steps, and the committed
``eco/leaf_driver.tcl`` gave the same placement and nets again.

A whole ``signoff run`` of that slice (GDS streamed by ``scripts/gds.sh``,
the synthesised netlist of this build) read::

   PASS  electrical   13 of 13 items passed
   PASS  clocks       10 of 10 items passed
   PASS  slack        42 of 42 items passed
   FAIL  record       16 of 17 items passed
     fail wire_length_um: 3.3214e+05, recorded as 3.2465e+05 (within 6.49e+03)
   figures: ... setup_slack_ns=0.03707 hold_slack_ns=0.00459 ...
   SIGNOFF FAIL blt_slice (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check of the layout passes (setup +37.1 ps, hold +4.6 ps, DRC, LVS,
bench, gate-level simulation, mutants); the record item compares with
``runs/signoff.csv``, which holds 07b0658's figures, and the lock was not
compared, since the copy that ran it had no locked limits beside it. The
own clock-pin check at SS on that run's parasitics still fails: 4 of 9135
pins over 90 ps, worst 96.3 ps at ``clkbuf_leaf_144_sample_clk_regs/A``,
on ``clknet_4_0__leaf_sample_clk_regs``, whose loads the leaf split finds
no gap among.

What was not run or not read
----------------------------

- The closure-mode rounds and the driver move are not in make, and no
  top was built on their slice.
- The top and the production top of 9fdade7: not laid out to the end and
  not signed off (above).
- The production slice's 10 pins over 90 ps: not traced past the net.
- ``runs/signoff.csv`` was not replaced: the build's record holds only the
  two slices, and the file would mix them with the tops of 07b0658.
