Closing the routed slice
========================

The first routed slice (836496b) was repaired once on the routed stage's
extracted parasitics and routed again in full, and its sign-off figures came
out worse than the routed stage's: setup -244.6 ps and hold -104.8 ps against
+22.3 ps and -93.6 ps. This note follows the runs that looked for the causes.
All runs are at 6 or 8 threads.

Delay cells as wire buffers
---------------------------

The sign-off's worst setup path ran through three ``HB4xp67`` delay cells of
about 130 ps each and an ``HB1xp67`` that ``repair_design`` had used as a wire
buffer, driving 24.5 fF with a slew of 478 ps:

::

     2    3.9653    0.1040    0.1227    1.2532 ^ hold15489/Y (HB4xp67_ASAP7_75t_R)
     1   24.5262    0.4781    0.1962    1.4494 ^ wire14656/Y (HB1xp67_ASAP7_75t_L)

The closure stage had freed the delay cells for every repair. They now serve
hold repair alone, in the global route and closure stages.

A slow branch of a gated subtree
--------------------------------

The worst hold miss at sign-off, -104.8 ps at FF, was a scan shift path
into a working-set entry whose gated subtree's first branch took 146 ps to
reach its next buffer (8.6 fF of load). The tree builder's long-wire repair
and a buffer every 60 um, which had cured the top's tree, were tried on the
slice (``-distance_between_buffers 60 -repair_clock_nets``). At the routed
stage, extracted:

.. list-table::
   :header-rows: 1

   * - slice tree
     - setup WNS
     - hold WNS
     - slew and capacitance
   * - plain (836496b)
     - +22.3 ps
     - -93.6 ps
     - 747
   * - with the long-wire repair
     - -231.8 ps
     - -297.1 ps
     - 881

The worst hold path of the second tree reached a working-set entry through a
branch of 74 fF: the root of the entry's subtree drives eight buffers within
40 um of it over 285 um of routed wire, and the last of them came 250 ps
late at FF. The clock wires are estimated on M5 (19 ohm/um) while the tree
is built, and the router put them on M2 to M5, M2 at 46 ohm/um. The slice
went back to the plain tree.

Rounds of repair and full reroute
---------------------------------

The closure stage was given rounds of repair, full reroute and extraction.
On the second tree, the first round made the slice much worse:

::

   closure before round 1: setup -231.8 ps, hold -297.1 ps, 881 slew and capacitance violations
   closure_1: setup WNS -788.3 ps, TNS -396500.2 ps, hold WNS -305.8 ps, TNS -119785.7 ps

Its worst path ran through a hold buffer that drove 71.9 fF with a slew of
1,746 ps. With only the extracted parasitics read, the resizer has no
estimate for the nets that it creates and takes a wire-load model
(EST-0027), so new buffers are sized as if their wires were free; the
full reroute then gives them long wires. The second round's detailed route
was stopped after 74 iterations with 9 violations left.

The global route stage now repairs again on the routed estimates, where the
clock wires lie on their real layers: ``repair_design`` and setup and hold
repair after the first global route, each followed by an incremental global
route of the nets that they and the legaliser changed. The closure stage
keeps the routed stage's layout (with fillers) as its first candidate, runs
one round, and keeps whichever layout has the smaller miss.

An ECO round along the kept global routes
-----------------------------------------

Once the new floorplan had left the slice's global route with no gcell
over capacity (runs, State macro rows and clock layers), the closure round
was written as an ECO. It repairs on the routed stage's extracted
parasitics, locks every cell that the repair left as it was while the new and
resized ones are legalised, and gives only the changed nets new global routes
(``global_route -start_incremental`` and ``-end_incremental``). The first
version then kept every other detailed wire, and the router stopped in its
pin access:

::

   closure round 1: 245 nets changed by the repair
   [ERROR DRT-1231] Pin dither\[5\]$_SDFFE_PP1P_/SI does not have access point

Every detailed wire now goes and the router follows the kept global routes.
On both routed slices of the new floorplan, at 4 and 8 threads, the round
routed clean and improved every figure:

.. list-table::
   :header-rows: 1

   * - slice
     - routed, extracted
     - after the round
   * - core for 1.07 times the cells
     - +30.9 ps setup, +3.4 ps hold, 23 slew and capacitance misses
     - +27.8 ps, +8.2 ps, 14
   * - core for 1.21 times the cells (3b597a5, given up)
     - +19.6 ps, +5.1 ps, 38
     - +22.0 ps, +9.3 ps, 14

The repair added 25 buffers and 74 hold buffers and resized 5 cells on the
second slice (203 nets changed). The 14 pins left are all on clock nets,
which ``repair_design`` leaves alone: the inputs of seven leaf buffers of the
register tree (203 to 266 ps) and the state macros' clock pins (126 to
140 ps).
