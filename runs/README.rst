Runs
====

Each row is one run of the flow at 8 threads, timed at SS with ideal clocks
and estimated wires unless the stage says otherwise. Slack is in ps, area in
um2 (standard cells, taps and macros). Figures before routing are estimates,
and those that rest on the typical-only SRAM views carry that view's 10%
derate.

.. list-table::
   :header-rows: 1

   * - level
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - zouk_blt
     - global placement, fenced south strip
     - diverged
     -
     -
     -
     -
     -
     - Top placement with a fenced south strip
   * - blt_slice
     - repair after global placement, then legalisation failed
     - +22
     - 0
     -
     -
     -
     - 11,099
     - Buffer room at the slice's macro pins and port registers
   * - blt_slice
     - detailed placement
     - +121
     - 0
     - +16
     -
     -
     - 10,668
     -
   * - blt_slice
     - global route of the placed slice, no repair
     - -309
     - -26,086
     -
     - 0
     -
     - 10,668
     -
   * - blt_slice
     - clock tree, estimated wires
     - +81
     - 0
     -
     -
     -
     -
     -
   * - zouk_blt
     - detailed placement, port registers left to the placer
     - +41
     - 0
     - +17
     -
     -
     - 172,974
     - Top placement with a fenced south strip
   * - zouk_blt
     - detailed placement, port registers held in the south strip
     - +20
     - 0
     - +17
     -
     -
     - 174,040
     - Top placement with a fenced south strip
   * - blt_slice
     - global route after hold repair with plain buffers (2,633)
     -
     -
     -
     - 195 gcells
     -
     -
     - Routing the slice
   * - blt_slice
     - global route, delay cells for hold (1,176), 5.4 um state gap, clocks on M2
     - -693.3
     - -83,702
     - -429.0
     - 9 gcells
     -
     - 11,263
     - Routing the slice
   * - blt_slice
     - detailed route of that floorplan, extracted
     - -676.7
     - -93,894
     - -369.8
     -
     - 4
     -
     - Routing the slice
   * - blt_slice
     - global route, 21.6 um state gap
     - +2.3
     - 0
     - -120.6
     - 9 gcells
     -
     - 11,235
     - Routing the slice
   * - blt_slice
     - detailed route, extracted
     - +22.3
     - 0
     - -93.6
     -
     - 0
     - 11,235
     - Routing the slice
   * - blt_slice
     - closure: repair on extracted parasitics, full reroute; signoff run
     - -244.6
     -
     - -104.8
     -
     - 0
     - 11,370
     - Sign-off of the routed slice
   * - zouk_blt
     - clock tree, slices on the tree builder's macro tree
     - -577.2
     - -55,636
     - -420.8
     -
     -
     -
     - The top's clock tree
   * - zouk_blt
     - clock tree, slices on a tree of their own
     - -551.3
     - -56,011
     - -476.2
     -
     -
     - 175,074
     - The top's clock tree
   * - blt_slice
     - tree with long-wire repair, routed and extracted
     - -231.8
     - -709.5
     - -297.1
     - 9
     -
     -
     - Closing the routed slice
   * - blt_slice
     - same, after a closure round (repair, full reroute)
     - -788.3
     - -396,500
     - -305.8
     -
     -
     -
     - Closing the routed slice
   * - blt_slice
     - plain tree, routed; kept by the closure; signoff run
     - -130.7
     -
     - -198.6
     - 9
     - 0
     - 11,210
     - Sign-off of the routed slice
   * - zouk_blt
     - hold repair on placement estimates, routed and extracted
     - -273.9
     - -4,086
     - -112.0
     - 0
     - 0
     -
     - Routing the top
   * - zouk_blt
     - repair on routed estimates too, routed and extracted
     - -150.7
     - -3,885
     - -16.2
     - 0
     - 0
     -
     - Routing the top
   * - zouk_blt
     - final run, routed; kept by the closure; signoff run
     - -189.3
     -
     - -25.2
     - 0
     -
     - 174,587
     - Sign-off of the top
   * - blt_slice
     - clocks on M4 and M5, state macros at mid height; first global route
       (4 threads to the tree)
     - -165.6
     - -289.0
     - -147.1
     - 0
     -
     -
     - State macro rows and clock layers
   * - blt_slice
     - lower state macros on the south edge, upper at the north edge; first
       global route (4 threads to the tree)
     - -512.8
     - -10,426
     - -235.2
     - 1
     -
     - 11,301
     - State macro rows and clock layers
   * - blt_slice
     - lower state macros 10.8 um up, upper at the north edge; routed and
       extracted (4 threads to the tree, 8 after)
     - +30.9
     - 0
     - +3.4
     - 0
     - 0
     - 11,326
     - State macro rows and clock layers
   * - blt_slice
     - same, core for 1.21 times the cells; routed and extracted
     - +19.6
     - 0
     - +5.1
     - 0
     - 0
     -
     - State macro rows and clock layers
   * - blt_slice
     - same core (1.21), after the closure's ECO round; signoff run, given up
     - +17.9
     - 0
     - -0.8
     - 0
     - 0
     - 11,302
     - Closing the routed slice; Sign-off of the routed slice
   * - blt_slice
     - core for 1.07 times the cells (f1f01d5), after the closure's ECO
       round; signoff run
     - +26.2
     - 0
     - +8.2
     - 0
     - 0
     - 11,251
     - Sign-off of the routed slice
   * - zouk_blt
     - all placer repeaters removed, slice views of 680e49e; global route after
       repair (3 threads)
     - -5.2
     -
     - -21.2
     - 0
     -
     - 174,522
     - Routing the top
   * - zouk_blt
     - f1f01d5 with the slice of its fourth sign-off; routed and extracted,
       kept by the closure; signoff run
     - -24.0
     -
     - -19.9
     - 0
     - 0
     - 174,141
     - Sign-off of the routed top
   * - blt_slice
     - macro clocks fed from beside the tree (c4cce46), closure's ECO round
       kept
     - +37.0
     - 0
     - +5.4
     - 0
     - 0
     -
     - The slice's macro clocks
   * - blt_slice
     - repeated macro feeds (951cc08), routed layout kept; signoff run
     - +26.8
     - 0
     - +3.7
     - 0
     - 0
     - 11,185
     - The slice's macro clocks; Sign-off of the routed slice
   * - zouk_blt
     - tree from the floorplan on the slice of c4cce46, global route after
       repair
     - +19.3
     - 0
     - +5.9
     - 0
     -
     -
     - The top's clock tree
   * - zouk_blt
     - tree from the floorplan, ICGx5, slice of 951cc08; routed, extracted,
       routed layout kept; signoff run
     - +3.2
     - 0
     - +6.2
     - 0
     - 0
     - 174,097
     - The top's clock tree; Sign-off of the routed top
   * - blt_slice, zouk_blt
     - RTL only: proof that the early tile end changes no output, flush
       cases in the slice and top benches
     -
     -
     -
     -
     -
     -
     - Early tile end and second flush
   * - blt_slice
     - closure by changed nets, two rounds (build of 951cc08, 4 threads)
     - +27.8
     - 0
     - +9.2
     - 0
     - 0
     -
     - Closure by changed nets, detour buffers and the top's balance on
       routed estimates
   * - zouk_blt
     - closure round by changed nets (build of 951cc08, 4 threads), stopped
       at 28,239 router markers
     -
     -
     -
     - 0
     - 28,239
     -
     - Closure by changed nets, detour buffers and the top's balance on
       routed estimates
   * - blt_slice
     - clean build of ceef46b, detour buffers in the first closure round;
       signoff run, SIGNOFF PASS
     - +26.5
     - 0
     - +6.7
     - 0
     - 0
     - 11,206
     - Sign-off of the routed top (Clean build of ceef46b)
   * - zouk_blt
     - clean build of ceef46b, second clock balance toward the latest slice,
       no closure round; signoff run
     - -5.3
     -
     - -21.5
     - 0
     - 0
     -
     - The top's clock tree (Balance on routed estimates); Sign-off of the
       routed top
   * - zouk_blt
     - trial: second clock balance toward the latest group, hold repair
       ahead of the global route; routed, extracted
     - -22.1
     -
     - -16.2
     - 0
     -
     -
     - The top's clock tree (Balance on routed estimates)
   * - blt_slice
     - release candidate (clean build of 25900ff): routed, one closure round
     - +26.5
     - 0
     - +6.7
     - 0
     - 0
     - 21,069
     - Release candidate of 20d75df
   * - blt_slice-prod
     - release candidate: production ECO, two rounds
     - +26.6
     - 0
     - +2.1
     - 0
     - 0
     - 21,069
     - Release candidate of 20d75df; Production-stepping ECO of the slice (A second round)
   * - zouk_blt
     - release candidate (clean build of 25900ff): routed, no closure round
     - -1.9
     -
     - -3.7
     - 0
     - 0
     - 212,702
     - Release candidate of 20d75df
   * - zouk_blt-prod
     - release candidate: production ECO (20d75df), ECO's own extraction
     - -89.7
     - -430.9
     - -1.5
     - 0
     - 0 router
     - 212,702
     - Release candidate of 20d75df
   * - zouk_blt
     - closure by ECO (b02246c), round 1 of 3, own extraction
     - -23.9
     - -99.0
     - -1.6
     - 0
     - 0 router
     - 212,702
     - The top's closure as an ECO on its routed database
   * - zouk_blt
     - closure by ECO (b02246c), round 2 of 3, own extraction
     - -19.9
     - -57.0
     - +4.5
     - 0
     - 0 router
     - 212,702
     - The top's closure as an ECO on its routed database
   * - zouk_blt
     - closure by ECO (b02246c), round 3 of 3, own extraction
     - +4.7
     - 0
     - +3.5
     - 0
     - 0 router
     - 212,702
     - The top's closure as an ECO on its routed database
   * - zouk_blt
     - closed top of b02246c: ``signoff run --record``
     - +6.0
     - 0
     - +3.5
     - 0
     - 0
     - 212,702
     - The top's closure as an ECO on its routed database
   * - zouk_blt-prod
     - production ECO of the closed top, two rounds: ``signoff run --record``
     - +9.6
     - 0
     - +2.8
     - 0
     - 0
     - 212,702
     - Production-stepping ECO of the top (On the closed top of b02246c)
   * - zouk_blt
     - one ``make -j3 signoff`` from a clean checkout of e718998 (slice views corrected), three closure rounds: ``signoff run --record``
     - -3.6
     - -3.6
     - -1.4
     - 0
     - 0
     - 212,702
     - One make signoff from a clean checkout, commit e718998
   * - zouk_blt-prod
     - production ECO of that top, two rounds: ``signoff run --record``
     - -0.2
     - -0.2
     - -0.5
     - 0
     - 0
     - 212,702
     - One make signoff from a clean checkout, commit e718998
   * - zouk_blt
     - ``make -j3 signoff`` of e0aa790 on the build of e718998: port budgets on sign-off's references, a split tree net, four closure rounds: ``signoff run --record``
     - -1.8
     - -1.8
     - +5.7
     - 0
     - 0
     - 212,702
     - Port budgets on sign-off's reference registers, a split tree net, a fourth closure round; Release 1.0
   * - zouk_blt
     - a fifth closure round on that top, outside make, with the far NOR2 moved: the round's own extraction
     - +20.4
     - 0
     - +5.7
     - 0
     - 0
     - 212,702
     - Port budgets on sign-off's reference registers, a split tree net, a fourth closure round
   * - zouk_blt
     - two more closure rounds on that fifth-round top, outside make, the first with the routed clock balance: ``signoff run --only slack,electrical,clocks``; flat skew 92.2 ps at SS
     - +20.0
     - 0
     - +5.5
     - 0
     -
     - 212,702
     - Clock balance on the routed top, and leaf nets with far registers
   * - zouk_blt-prod
     - production ECO of the top of e0aa790, two rounds: ``signoff run --record``
     - -2.6
     - -2.6
     - +3.1
     - 0
     - 0
     - 212,702
     - Release 1.0
   * - zouk_blt
     - ``make -j3 signoff`` of 0db9ee5 on the release build: far NOR2 moved, leaf nets with far registers split, four closure rounds: ``signoff run --record``
     - +11.5
     - 0
     - +5.2
     - 0
     - 0
     - 212,702
     - The top signed off but for IR: far cells moved and far registers split
   * - zouk_blt-prod
     - production ECO of that top, two rounds: ``signoff run --record``
     - +14.3
     - 0
     - +3.0
     - 0
     - 0
     - 212,702
     - The top signed off but for IR: far cells moved and far registers split
   * - zouk_blt
     - global route on the grid with a second M6 pair over the state macros (7b2a1dc, slice of 0db9ee5), after repair
     - +2.1
     - 0
     - +6.4
     - 0
     -
     - 212,702
     - IR drop of the top at the slices' pins
   * - blt_slice
     - ``make -j3 signoff`` of 95538e6 from an empty build folder: ``signoff run --record``
     - +26.5
     - 0
     - +6.7
     - 0
     - 0
     - 21,069
     - Make signoff of 95538e6 from an empty build folder: the new grid and the clock balance
   * - zouk_blt
     - the same build: four closure rounds on the grid with the second M6 pair, clock balance on each round's extraction: ``signoff run --record``
     - +8.3
     - 0
     - +5.2
     - 0
     - 0
     - 212,702
     - Make signoff of 95538e6 from an empty build folder: the new grid and the clock balance
   * - zouk_blt-prod
     - production ECO of that top, two rounds: ``signoff run --record``
     - +10.1
     - 0
     - +3.0
     - 0
     - 0
     - 212,702
     - Make signoff of 95538e6 from an empty build folder: the new grid and the clock balance
   * - blt_slice
     - slice of 95538e6 from its tree stage, leaf net split at global route (v1, 4 and 8 threads), through closure round 1
     - +43.3
     - 0
     - +9.5
     - 0
     - 0
     - 21,069
     - The slice's slow clock pins: splits of its tree nets and a root buffer moved towards the clock port
   * - blt_slice
     - the same, with the port's net split in front of the root (v2); closure round rejected, 154 router violations
     - +42.5
     - 0
     - +6.0
     - 0
     -
     - 21,069
     - The slice's slow clock pins: splits of its tree nets and a root buffer moved towards the clock port
   * - blt_slice
     - the same, with a buffer in front of each of the port's loads (v5); closure round rejected, 71 router violations
     - +38.1
     - 0
     - +2.4
     - 0
     -
     - 21,069
     - The slice's slow clock pins: splits of its tree nets and a root buffer moved towards the clock port
   * - blt_slice
     - the same, with the root buffer moved towards the clock port and v1's split, through closure round 1
     - +37.5
     - 0
     - +8.9
     - 0
     - 0
     - 21,069
     - The slice's slow clock pins: splits of its tree nets and a root buffer moved towards the clock port
   * - blt_slice
     - ``make -j3 signoff`` of af2c58c from an empty build folder, leaf net split at global route: ``signoff run --record``
     - +32.1
     - 0
     - +9.5
     - 0
     - 0
     - 21,069
     - Make signoff of af2c58c from an empty build folder: the slice's split clock net, and three new misses at the top
   * - blt_slice-prod
     - production ECO of that slice, two rounds: ``signoff run --record``
     - +31.5
     - 0
     - +4.7
     - 0
     - 1
     - 21,069
     - Make signoff of af2c58c from an empty build folder: the slice's split clock net, and three new misses at the top
   * - zouk_blt
     - the same build: four closure rounds: ``signoff run --record``
     - -3.0
     - -3.0
     - +4.9
     - 0
     - 0
     - 212,702
     - Make signoff of af2c58c from an empty build folder: the slice's split clock net, and three new misses at the top
   * - zouk_blt-prod
     - production ECO of that top, two rounds: ``signoff run --record``
     - -1.3
     - -1.3
     - +3.2
     - 0
     - 0
     - 212,702
     - Make signoff of af2c58c from an empty build folder: the slice's split clock net, and three new misses at the top
   * - blt_slice
     - make signoff of 07b0658 (slice stages at 4584b85): ``signoff run --record``
     - +31.5
     - 0
     - +8.9
     - 0
     - 0
     - 21,069
     - Make signoff of 07b0658: the root buffer moved at the slice, and the top's closure with clean nets kept from the electrical repair
   * - zouk_blt
     - the same build: four closure rounds, clean nets kept from ``repair_design``: ``signoff run --record``
     - +21.7
     - 0
     - +4.6
     - 0
     - 0
     - 212,702
     - Make signoff of 07b0658: the root buffer moved at the slice, and the top's closure with clean nets kept from the electrical repair
   * - zouk_blt-prod
     - production ECO of that top, two rounds: ``signoff run --record``
     - +18.4
     - 0
     - +2.0
     - 0
     - 0
     - 212,702
     - Make signoff of 07b0658: the root buffer moved at the slice, and the top's closure with clean nets kept from the electrical repair
   * - blt_slice
     - make signoff of 9fdade7 from an empty build folder, all laid out again: ``signoff run --record``
     - +14.4
     - 0
     - +7.7
     - 0
     - 0
     - 21,077
     - Make signoff of 9fdade7: sto_last gated by the reset, both levels laid out again
   * - blt_slice-prod
     - production ECO of that slice, three rounds: ``signoff run --record``
     - +14.1
     - 0
     - +4.8
     - 0
     - 0
     - 21,077
     - Make signoff of 9fdade7: sto_last gated by the reset, both levels laid out again
   * - blt_slice
     - that slice with two closure rounds of ``eco/eco.tcl`` and a gated leaf's driver moved, outside make: ``signoff run``
     - +37.1
     - 0
     - +4.6
     - 0
     - 0
     - 21,077
     - Make signoff of 9fdade7: sto_last gated by the reset, both levels laid out again
   * - blt_slice
     - closure stage, two closure rounds of the ECO's repair and the leaf driver's move, in make: ``signoff run --record``
     - +36.3
     - 0
     - +5.2
     - 0
     - 0
     - 21,077
     - Make signoff of 75c9536: the slice's closure rounds and leaf driver move in make
   * - blt_slice-prod
     - production ECO of that slice, three rounds: ``signoff run --record``
     - +36.1
     - 0
     - +2.1
     - 0
     - 0
     - 21,077
     - Make signoff of 75c9536: the slice's closure rounds and leaf driver move in make
   * - blt_slice-prod
     - production ECO of the slice of 62a187b, three rounds with the hold mend, and again on the build of 02337e1 (the same layout byte for byte): ``signoff run --record``
     - +36.1
     - 0
     - +2.1
     - 0
     - 0
     - 21,077
     - The production stepping's hold: a mend after the repair, and more rounds
   * - blt_slice
     - the build of c787ece from an empty build folder (tree nets split with one load near): ``signoff run --record``
     - +48.8
     - 0
     - +5.8
     - 0
     - 0
     - 21,077
     - The build of c787ece: every level from an empty build folder

The slice figures come from the RTL as synthesised at each run, which still
changed between runs (38,672 cells in the first, 31,578 in the last). The
top's area holds the eight slices (21,085 um2 each) and 5,363 um2 of its own
cells, and its slack leaves out every path into and out of the slices until
their Liberty views exist. The slice's global route ran on the detailed
placement with no repair at that stage; its worst paths are the swapper's
read-out select (``u_swapper.out_pointer`` to ``sto_data``).

The slice's detailed placement row and the top's last row are the ``make all``
build of commit 9169368 at 8 threads (``build/blt_slice/detail.log``: ``setup WNS 121.1 ps``;
``build/zouk_blt/detail.log``: ``setup WNS 20.0 ps``).

The rows of this series' last runs: slack from the routed stage's extraction
(``extracted:`` in ``build/LEVEL/closure.log``) or from ``signoff run`` where
the stage says so; the signoff rows of 07b0658 are the runs recorded in
``runs/signoff.csv`` (earlier builds' records are in its history). The
slices of 9fdade7 were recorded by that build, whose top did not reach
sign-off, so ``runs/signoff.csv`` keeps 07b0658's record and the rows of
9fdade7 come from the runs' own summaries. The build of c787ece recorded
the slice in ``runs/signoff.csv``, whose other rows are still those of
earlier builds until a layout of this build is signed off. Overflow is the global route's count of gcells.
