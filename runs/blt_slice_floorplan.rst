State macro rows and clock layers
=================================

The slice of 680e49e routed with 848 slew misses, setup at -130.7 ps and hold
at -198.6 ps at sign-off, and its closure stage could not repair it. Its
global route had left gcells over capacity, so the repair on routed
estimates was skipped:

::

   groute: 724 gcells with overflow
   groute_first: setup WNS -191.5 ps, TNS -474.8 ps, hold WNS -214.9 ps, TNS -115530.5 ps
   groute: no repair on the routed estimates, since 724 gcells overflow

Of the 724 gcells, 588 had a capacity of 0. They lay over the east state
column's lower macro (x 50 to 70 um, y 0 to 60 um): horizontal wires had been
pushed across it, where M2 and M4 are blocked. The nets there were window
half A's buses, the working set's registers east of the column and the
column's own inputs, whose drivers stood east of it while its pins face
west. Two causes were taken up together.

- Clocks were allowed on M2 to M5. On M2 and M3 they take horizontal
  capacity beside the macros, and their resistance (46 and 36 ohm/um) is up
  to 2.4 times the M5 value with which the tree builder estimates them, which
  is where the slice's hold and clock slew misses came from. Clocks are now
  kept to M4 and M5 (20 and 19 ohm/um).
- The two macros of each state column stood at mid height with a gap of
  21.6 um, right across window half A's path to the quantile estimator in
  the middle. The upper macro of each column now stands at the north core
  edge, which leaves one gap of about 64 um at mid height.

Runs at global route
--------------------

Each run starts from synthesis, at 4 threads up to the clock tree and the
same flow after it. Slack is in ps at SS, on global-route parasitics; "after
repair" is the end of the global route stage, which repairs on those
estimates when no gcell is over.

.. list-table::
   :header-rows: 1

   * - clocks
     - state macros
     - overflow
     - first route, setup / hold
     - after repair, setup / hold
   * - M2 to M5
     - both at mid height, 21.6 um apart (680e49e, 8 threads)
     - 724 gcells
     - -191.5 / -214.9
     - not run
   * - M4 and M5
     - both at mid height, 21.6 um apart
     - 0
     - -165.6 / -147.1
     - stopped once the next run had given its figures
   * - M4 and M5
     - lower flush with the south edge, upper at the north edge
     - 1 gcell
     - -512.8 / -235.2
     - not run
   * - M4 and M5
     - lower 10.8 um above the south edge, upper at the north edge
     - 0
     - +6.0 / -12.7
     - +35.3 / +2.2
   * - M4 and M5
     - as above, core sized for 1.21 times the synthesised cell area
     - 0
     - -52.2 / -80.1
     - +0.3 / +5.9

With clocks on M4 and M5 alone, nothing was over, but setup still missed by
165.6 ps (``smp_valid`` to the pin register's clock gate, around the state
column). With both lower macros flush on the south edge, the swapper's write
data reached the state and window macros of both halves around them, and
setup missed by 512.8 ps
(``u_swapper.in_beat[69]`` to ``u_state_high.u_macro/wdata_in[5]``).

Routed
------

The fourth run was taken on to the end with the same flow (clock tree,
global route and detailed route at 8 threads), and a macro clock buffer that
moves up the tree now stands halfway between the macro and the tree buffer
whose input it takes, which brought the worst slew at those buffers' inputs
from 212 to 164 ps at global route. The detailed route ended with 0
violations, and extraction gave:

::

   extracted: setup WNS 30.9 ps, TNS 0.0 ps, hold WNS 3.4 ps, TNS 0.0 ps
   closure after round 0: setup 30.9 ps, hold 3.4 ps, 23 slew and capacitance violations

``signoff run signoff/blt_slice.toml`` on that layout (not recorded) passed
slack in both modes at every corner, clock slew and port skew; only 23 slew
pins (worst 141.8 ps at ``clock_macro_buffer_8/A``) were left in the
electrical group. Its cells and taps had grown to 5,988.5 um2, 1.21 times the
4,934 um2 of synthesis, so utilisation came to 55.4% routed against 52% +-
2. A core sized for that growth (147.5 x 147.7 um, 3b597a5) read 52.3%
routed, with hold buffers at 7.57% of the cell area, setup +19.6 ps and hold
+5.1 ps extracted and 38 slew and capacitance misses. It was given up: the
plan's 52% is the placed utilisation, which the flow check in CI holds, and
there it read 48.9%; its wider tree also missed hold by 0.8 ps, port skew by
11.3 ps and clock slew by 2.7 ps at sign-off (runs, Sign-off of the routed
slice). The flow went back to the core of 1.07 times the cells, and the
closure stage starts from the layout above.
