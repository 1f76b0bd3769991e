Closure by changed nets, detour buffers and the top's balance on routed estimates
=================================================================================

The experiments of this record ran on copies of the build of 951cc08 (the
layouts that ``runs/zouk_blt_signoff.rst`` signs off), each in a worktree of
its own at 3 or 4 threads. Their results decided the flow of 1e7a9a3 and
ceef46b, whose clean build is in the sign-off record (Clean build of
ceef46b); the top's second clock balance of that flow was dropped again at
21253ef (``runs/zouk_blt_clock.rst``).

Slice closure: only the changed nets are routed again
-----------------------------------------------------

The closure round had taken every detailed wire away and routed the slice
again along its kept global routes, since the router had once stopped at a
scan input without an access point (DRT-1231) over kept wires. On the slice
of 951cc08 that round cleared nine of the ten slew misses but left one
router marker, so the routed layout was kept (``closure.log`` of that build):

::

   closure round 1: 458 nets changed by the repair
   closure_1: setup WNS 31.2 ps, TNS 0.0 ps, hold WNS 7.5 ps, TNS 0.0 ps
   closure round 1: 1 router violations
   closure: the final layout is closure_routed (worse slack 0.0 ps, 10 slew and capacitance violations)

``flow/common/reroute.tcl`` now routes only the nets whose pins changed. A
net whose pins change has already lost its detailed wires in the database,
so the router routes exactly those along their new global routes. If the
router stops at a pin without access point, that pin's net loses its wires
too and the router runs again; the nets at a few markers (200 or fewer) are
routed again, up to three times. The same slice, two rounds, 4 threads
(1,769 s):

::

   closure round 1: 0 router violations
   closure_1: setup WNS 27.8 ps, TNS 0.0 ps, hold WNS 9.2 ps, TNS 0.0 ps
   closure before round 2: setup 27.8 ps, hold 9.2 ps, 1 slew and capacitance violations
   closure round 2: 52 nets changed by the repair
   closure round 2: 0 router violations
   closure_2: setup WNS 27.8 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps
   closure: the final layout is closure_round1 (worse slack 0.0 ps, 1 slew and capacitance violations)

The pin left is ``wire14933/A`` at 299 ps, which neither round's repair
touched.

Detour buffers
--------------

``wire14933`` is a repair buffer at (53.0, 4.3) um, south-west of a state
macro column, driven by ``wire14934`` at (64.7, 16.7) um: 24.8 um between
the pins. Its global route runs north along the macro column to y = 71 um,
east to x = 86 um and back south, 187.5 um in all, since the macros block the
horizontal layers and the channel below them carries the bus wires to the
south pins. ``repair_design`` buffers along the Steiner tree, which crosses
the macro, and finds nothing to do. ``flow/common/detour.tcl`` takes each
two-pin net whose slew misses and whose global route is more than twice the
pins' distance and 40 um longer, walks its guides from the driver to the
load, and inserts a buffer for every 60 um of route at even steps along it.
On the routed slice with its sign-off parasitics it found only this net and
placed two buffers, at (87.8, 56.3) and (51.0, 59.9) um. The closure round
and the ECO run it before their repair. In the clean build of ceef46b at 8
threads (``build/blt_slice/closure.log``) the first round took both:

::

   closure before round 1: setup 27.5 ps, hold 3.9 ps, 10 slew and capacitance violations
   detour: net14933, 187.5 um of route for 24.8 um between its pins, 2 buffers
   closure round 1: 2 buffers on detoured nets
   closure round 1: 461 nets changed by the repair
   closure round 1: 461 changed nets are routed again, 0 of them still with detailed wires
   closure round 1: 0 router violations
   closure_1: setup WNS 27.6 ps, TNS 0.0 ps, hold WNS 9.3 ps, TNS 0.0 ps
   closure before round 2: setup 27.6 ps, hold 9.3 ps, 0 slew and capacitance violations
   closure: the final layout is closure_round1 (worse slack 0.0 ps, 0 slew and capacitance violations)

The top's closure round
-----------------------

The same changed-net route on the top of 951cc08 (2,839 nets changed by a
repair that inserted 680 buffers and 356 hold buffers) stopped twice at
scan enables without access points, then started at 51,720 markers and stood
at 28,239 from the 8th iteration to the 64th, mostly shorts and end-of-line
spacing on M2 in the south strip. The round that routed every net again had
routed clean but took setup from +2.7 to -21.7 ps and the slew and
capacitance misses from 131 to 323. The top now runs no closure round and
keeps its routed layout; its remaining slew misses are left to the record of
the sign-off run.

The restart within the session is the likely cause. The production ECO's
route of the same top (3,562 changed nets) stopped at the same two scan
enables. Restarted within its session it began at 66,483 markers; restarted
in a new session, from the database that the stopped session wrote with the
stuck net's wires taken away (``eco/eco.mk``, exit code 3), it began at
30,054 and fell to 3,501, 2,485, 719, 363 and 223 markers over its first
five optimisation iterations. The closure round still restarts within its
session, so the top keeps its routed layout until the round does so in a new
session too.

The slice's register groups (not kept)
---------------------------------------

On the routed slice of 951cc08 at SS, with its sign-off parasitics, the
6,375 register clock pins arrive from 272.8 to 346.2 ps. No group of
registers below one clock gate spreads more than 15 ps, while the groups'
means run from 276 ps (``u_working_set`` block-sum gates,
``u_quantile_sequencer.u_low_gate``) to 344 ps (``u_swapper.g_chunk[*]``),
and the free-running registers spread from 285.9 to 334.8 ps. A walk of the
slice's tree that pads each branch toward the latest group, as the top's
balance does, placed 44 and 31 pads at the clock tree stage (groups from
286.0 to 349.6 ps, then from 319.4 to 360.8 ps). At global route the hold
repair then inserted 2,729 and 276 buffers, against 2,179 and 6, and the
register clock pins spread 64 ps on placement estimates against 69 ps
before. The change was not kept: it spent more hold buffers than the
production stepping can afford for a spread that barely moved.
