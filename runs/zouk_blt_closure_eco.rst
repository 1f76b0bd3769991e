The top's closure as an ECO on its routed database
==================================================

Cause
-----

The top's layout came out of its detailed route with hold -3.7 ps at SS on
one port path, setup -1.9 ps on one input path, and 117 pins over the base
limit of 120 ps at SS (signoff 1.6d on the release candidate of 20d75df,
``runs/release_candidate.rst``), and the flow's own closure stage ran no
round at the top: its round rerouted the changed nets in the repair's own
session and did not converge (``runs/closure_reroute.rst``). The production
ECO's scripts, which route in sessions of their own, had routed 3,572
changed nets of the same top with no router marker.

Under the production constraints the same layout had 2,154 pins over 90 ps
at SS on its own extraction; its ECO (one round, BUFx2 and up as wire
buffers, HB1 to HB4 as hold cells) touched 5.59% of the instances, added
long-wire buffers that read slow once routed and hold cells in front of
input registers, and left setup at -89.7 ps and 928 pins over 90 ps.

Fix
---

``make`` now ends the top with the ECO's scripts under the base constraints
(``ECO_MODE=closure`` in ``eco/eco.tcl``), three rounds, each on the
extraction of the round before, from the closure stage's routed layout with
its fillers; the last round's layout is ``build/zouk_blt/final.*``. The
rounds repair data nets to the production stepping's 90 ps, with the flow's
setup margin of 20 ps and a hold margin of 5 ps, so that the production ECO
finds little left. At the top, in both modes of the script:

- BUFx2, BUFx3 and BUFx4 are barred as wire buffers (BUFx4f and up);
- registers keep their sizes, so that no leaf clock net is routed again;
- hold repair takes HB1xp67 only, with the setup margin;
- output ports are sized through their drivers.

In the closure only: output-port buffers more than 40 um from their pin move
beside it (35 of them), the tree's buffers may be sized up, and the third
round repairs setup with the delay cells free to take smaller sizes and
resized cells free to move 2 um on each axis.

Runs
----

All on the routed top of 20d75df with the engineering slice, the flow's own
extraction of each round's layout (``eco_final`` in each round's log), base
constraints; pins over 120 ps at SS from the round's
``reports/eco_final.electrical.rpt``.

.. list-table::
   :header-rows: 1

   * - run
     - cells added / resized / moved
     - setup WNS
     - hold WNS
     - pins over 120 ps
   * - start (routed, fillers)
     -
     - +2.0
     - -2.1
     - 117 at sign-off
   * - one round, 7 threads, trial
     - 2,412 / 256 / 44
     - -25.5
     - +1.6
     - 33
   * - round 1, 8 threads, 35 port buffers moved
     - 2,412 / 256 / 44 and the moves
     - -23.9
     - -1.6
     - 52
   * - round 2
     - 490 / 47 / 6
     - -19.9
     - +4.5
     - 6
   * - round 3, delay cells resizable
     - 85 / 36 / 12
     - +4.7
     - +3.5
     - 0

Round 1's repair_design inserted 2,392 buffers in 1,423 nets, nearly all
BUFx4f; with BUFx2 allowed, the ECO of 20d75df had inserted 1,107. Its
setup repair, on estimated wires, saw 58 endpoints and left none; once
routed, the long output path to ``sto_last[0]`` read -23.9 ps, and the moved
port buffers' new input wires (``output1665/A`` 264.8 ps) were read as
short, since the estimate kept the start's extracted values for nets whose
cells the script moved. Round 2, on the extraction, buffered those wires
(304 slew violations at 90 ps found, 436 buffers) and left the
``sti_data`` inputs of ``g_port[5]`` at -19.9 ps: each runs through two
HB4xp67 cells of the flow's hold repair (about 120 ps each at SS) and a BUFx2
input buffer that found no room to grow within 1 um. Round 3 swapped such
delay cells to faster threshold voltages where they fitted, added one hold
cell, and met setup with +4.7 ps on ``sto_last[0]``.

The three rounds took about 80 minutes at 8 threads, most of it in the
detailed routes, which restarted twice in round 1 at a pin that lost its
access point beside a new cell (``eco/eco.mk`` restarts the route in a new
session, as designed).

Trial of the production ECO on the new settings
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - start
     - cells added / resized / moved (share)
     - setup WNS
     - hold WNS
     - pins over 90 ps
   * - engineering top of 20d75df, ECO of 20d75df (BUFx2 allowed)
     - 1,494 / 497 / 32 (5.59%)
     - -89.7
     - -1.5
     - 928
   * - engineering top of 20d75df, new settings, 7 threads
     - 2,449 / 234 / 33 (7.6%, over 6%)
     - -51.0
     - -0.6
     - 206
   * - one-round closure trial (7 threads), new settings, 6 threads
     - 476 / 28 / 7 (about 1.4%)
     - -13.5
     - +0.1
     - 36

The stronger wire buffers alone take the production ECO past its 6% of
touched instances; after a closure that has already repaired the data nets
to 90 ps, the ECO touches a quarter of that. The production ECO of the
three-round closure (64 instances touched, setup +9.6 ps, hold +2.8 ps at
its sign-off) is in the production ECO's record of the top
(``runs/zouk_blt_eco.rst``, On the closed top of b02246c).

Sign-off of the closed top
--------------------------

``signoff run signoff/zouk_blt.toml --record -j 14`` on the three-round
layout (its figures in ``runs/signoff.csv``), 51 minutes, 30 of them in the
kit's deck over 442 windows:

::

   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row zouk_blt:electrical:slew/*: remove the row
   FAIL  slack        36 of 38 items passed
           fail pending/setup/*: nothing fails under the pending row zouk_blt:slack:setup/*: remove the row
           fail pending/hold/*: nothing fails under the pending row zouk_blt:slack:hold/*: remove the row
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 65.184 ps (at most 60), sto_data[258]$_DFF_P_/CLK; 4 of 6045 pins over
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.9374 % (at most 1.5), 20.6 mV at u_slice_0 (84.432, 247.05)
           fail drop/VSS: 3.391 % (at most 1.5), 23.7 mV at u_slice_0 (84.24, 247.05)
   PASS  drc          3 of 3 items passed, 3025 s
   figures: ... setup_slack_ns=0.005988 hold_slack_ns=0.0035 ...
   SIGNOFF FAIL zouk_blt (not signed off): 25 passed; failed: slack, electrical; open: ir, clocks

Slack (setup +6.0 ps, hold +3.5 ps) and the electrical limits pass; what
fails is the three pending rows of the misses that the closure removed, and
those rows are gone. The clock slew at TT (65.2 ps, against 65.4 before) and
the IR row that the command cannot judge stay open. The machine used at
most 24.1 GB during this run, with the production top's ECO routing beside
it from its 20th minute (``free`` every 15 s), against 48 GB: a top-level run
at 14 jobs and the other top's ECO fit side by side, and ``make signoff``
now runs them so.

The project's own checks on this layout (the slice's as in the release
candidate):

- SLVT share 5.9% (PASS), hold buffers 6.44% of cell area (PASS, 6.77%
  before), channels and aspect PASS;
- clock pins at SS: none over 90 ps, worst 88.8 ps at
  ``clkbuf_4_4__f_clock_gate_28/A`` (PASS; five pins up to 95.6 ps before);
- flat timing at SS, mode func: setup -12.9 ps (FAIL; -17.7 ps before), hold
  +3.8 ps; sample-clock skew 108.6 ps at SS (FAIL; 105.9 ps before).

What flat timing reads differently
----------------------------------

The worst flat hold path at FF, ``u_slice_5/res_data[0]`` into
``g_port[5].u_res.skid_data[0]``, timed by OpenROAD on the closed top with
the slice's FF timing view and the sign-off's FF parasitics of the top, and
by ``scripts/flat/run.sh`` on both netlists and both levels' sign-off
parasitics:

::

   view:  u_slice_5/sample_clk 206.1 ps, arc to res_data[0] 202.5 ps, D at 411.0 ps, hold slack +5.3 ps
   flat:  the slice's tree, register and output buffer, D at 394.3 ps, hold slack -11.4 ps

The capture side is the same in both (the top's own tree, 407.3 ps at the
register's clock pin). The view's early arc from the clock pin to
``res_data[0]`` is about 14 ps longer than the path inside the slice that
flat timing traces, which is optimistic for hold. The cause has not been
found: the view is written in a session of its own for the corner
(``flow/common/timing_view.tcl``), from the flow's own extraction, while
flat timing reads the sign-off's extraction, whose via resistances the
command sets (17.2 to 6.3 ohm) where the kit's LEF has none. The same gap
at SS would make the slices' capture registers earlier in flat timing than
the views say, as the flat setup misses into the slices show. A hold
margin or an early derate on the slices' arcs in the top's closure is the
next attempt.
