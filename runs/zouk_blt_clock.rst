The top's clock tree
====================

The top was placed with the routed slice's views and its tree was built three
times. None of the three is good enough to route: the top's own registers
spread over about 530 ps, so hold repair cannot close it. All runs are at 8
threads, with estimated wires.

Slices on the tree builder's macro tree
---------------------------------------

With the slices left on the clock net, the tree builder counted their timing
views' insertion delay (230 ps at SS, ``max_clock_tree_path``) and put them on
one tree with the 64 clock gates of the top's register slices:

::

   [INFO CTS-0011]  Clock net "sample_clk" for macros has 72 sinks.
   slice clock pins 964.4 to 1843.8 ps, top registers 991.2 to 1905.5 ps

Hold repair in the global route stage then stopped at its limit:

::

   [INFO RSZ-0032] Inserted 10296 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The hold repair now keeps what it inserted and goes on, so that the misses
stand in the reports, and that global route ran for over 25 minutes in maze
routing before it was stopped.

Slices on buffers of their own
------------------------------

The slices' clock pins now leave the net before the tree is built. A first
try hung one buffer for each slice on the clock port itself:

::

   10  251.2  768.6  352.4  907.9 v sample_clk (in)
   slice clock pins 449.6 to 766.2 ps, top registers 849.8 to 1380.7 ps

The port's net carried 251 fF with a slew of 768 ps. The slices now have a
small tree of their own: a root buffer at the port, one buffer for each half
of the die in the row channel, and one beside each slice's clock pin.

::

   slice clock pins 506.3 to 569.7 ps, top registers 500.6 to 1031.5 ps
   cts: setup WNS -551.3 ps, TNS -56010.7 ps, hold WNS -476.2 ps, TNS -147992.9 ps

The slices now lie within 64 ps of each other, but the top's own registers
still spread from 501 to 1,032 ps. In the second run the slowest,
``g_port[2].u_sto.out_valid``, sat behind a leaf buffer that took 656 ps to
drive 10 fF.

Long wires in the register tree
-------------------------------

The clock path of the latest register showed the cause: a branch of the
ungated register tree drove 85 fF of unbuffered wire, with 416 ps of wire
delay and a slew of 1,381 ps at the next leaf buffer.

::

     6   85.3   24.8   25.9 1493.0 ^ clkbuf_2_1_1_sample_clk_regs/Y (BUFx12f_ASAP7_75t_L)
              1381.3  415.9 1908.8 ^ clkbuf_leaf_39_sample_clk_regs/A (BUFx12f_ASAP7_75t_L)

The tree builder now puts a buffer at least every 60 um
(``-distance_between_buffers 60``) and repairs its own long wires
(``-repair_clock_nets``). Three variants were built from the same placement
(4cce39d, estimated wires); the level balancing option changed nothing:

.. list-table::
   :header-rows: 1

   * - tree builder options
     - top registers
     - slice clock pins
   * - ``-repair_clock_nets``
     - 561.3 to 753.9 ps
     - 439.8 to 503.2 ps
   * - and ``-distance_between_buffers 60``
     - 546.5 to 746.4 ps
     - 439.8 to 503.2 ps
   * - and ``-balance_levels``
     - 546.5 to 746.4 ps
     - 439.8 to 503.2 ps

The slices' registers sit about 230 ps (their views' ``max_clock_tree_path``
at SS) behind their pins, at 670 to 733 ps, in the middle of the top's
registers, so the slices' tree was left as it is. Hold repair at global
route then needed 3,439 buffers instead of stopping at its limit of 10,296,
and left +10 ps at the placement estimate.

A tree from the floorplan
-------------------------

The stock tree's branch points fell on the slices and were legalised into
the channels far from where the builder had timed them, so the top's own
registers spread over 235 ps (519 to 754 ps), and the slices hung on three
hand-placed buffers whose inputs had 436 ps of slew. The tree is now placed
by ``flow/zouk_blt/clock.tcl`` from the floorplan, with the trunks of
``flow/zouk_blt/trunk.tcl``:

- a root buffer under the clock pin, and a trunk of BUFx12f every 80 um down
  the vertical channel below it to the south strip;
- matched branches along the south strip (column pairs, columns, then two
  taps a column), and a tap for the north strip beside the root;
- below each tap, the register slices' clock gates, and one buffer for the
  registers that no gate clocks; the tree builder makes only the local trees
  below taps and gates (``-clk_nets``);
- the slices' own small tree: along the north strip to the north row's
  pins, and from the trunk's row-channel stage along the channel to the south
  row's, a buffer beside each pin.

A walk from the root then delays each branch by whole buffers (BUFx4, about
25 ps at SS), at the branch's input, by the least that every group below it
lacks against the latest group, so that the padding is shared where it can
be. A group is a gate or the free registers' buffer with its registers, or a
slice, counted at its pin plus the mean of its view's insertion delay. The
clock gates are ICGx5: with ICGx1 the gate's clock pin came 200 ps ahead of
its registers at global route, and the port enables timed to it missed
setup.

The slice's timing view had counted 144 to 212 ps of insertion at SS. The
view was timed from the session's own extraction and with the clock port's
driving cell; timed from the written SPEF, as sign-off reads it, and without
the driving cell, the slice's registers lie 213 to 312 ps behind its pin, so
the slices' pins are now clocked about 90 ps earlier than the old view asked.

Latencies at SS with estimated wires, at the clock tree stage:

.. list-table::
   :header-rows: 1

   * - tree
     - slice clock pins
     - slices' registers (pin plus view)
     - top registers
   * - stock tree, old view (c8c185b)
     - 439 to 503 ps
     - 583 to 715 ps
     - 519 to 754 ps
   * - floorplan tree, new view (c4cce46)
     - 420 to 430 ps
     - 633 to 741 ps
     - 670 to 719 ps

Hold repair at global route then inserted 660 buffers, against 3,439 with
the stock tree, and global route left no overflow with +19.3 ps of setup
and +5.9 ps of hold.

The routed top of 951cc08, with the slice of the same commit, in its
``signoff run`` and the project's flat run (``scripts/flat/run.sh``):

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree (6de4098)
     - floorplan tree (951cc08)
   * - top setup, SS
     - -24.0 ps
     - +3.2 ps
   * - top hold, FF
     - -19.3 ps
     - +6.2 ps
   * - port skew, SS
     - 150.3 ps
     - 40.2 ps
   * - clock slew, TT
     - 77.0 ps
     - 96.8 ps
   * - hold buffers
     - 9.57% (5,709)
     - 5.94% (3,420)
   * - sample-clock skew across the hierarchy, SS
     - 231.6 ps
     - 123.4 ps
   * - the same, FF
     - 180.8 ps
     - 83.9 ps

The skew at SS still misses its 100 ps. Its ends are a top register
(``g_port[0].u_sti.out_data[89]``, 576.0 ps) and a slice register
(``u_slice_0/u_swapper.g_chunk[1].chunk_q[9]``, 699.4 ps). The slice's own
tree spreads 87.5 ps at SS, and the top's was balanced on estimated wires,
which do not hold the routed trunk's delay. The clock slew at TT is worse: the
``smp_open`` registers in the vertical channels hang on south-strip taps
over long branches (96.8 ps at ``smp_open[6]``). Hold repair at global
route put up to two ``HB4xp67`` delay cells on ``sti_data`` inputs, which
costs the flat run 24.6 ps of setup at SS.

Balance on routed estimates (tried, not kept)
---------------------------------------------

The top's groups were balanced a second time at the global route stage, on
the routed estimates, in a session of its own ahead of the stage (a script
that global-routed the tree, padded each branch as the clock tree stage
does, legalised the pads and wrote the database; pads made in the database
within the stage's session had stopped the next repair with EST-0104). Three
variants ran, each read with the flow's ``clock_report`` (slices counted at
pin plus the view's insertion at SS) and the routed layout timed from the
flow's own extraction with SS and FF loaded in one session, as the closure
stage reads it.

.. list-table::
   :header-rows: 1

   * - variant
     - clocks at global route, after the balance
     - global route, setup / hold
     - routed, setup / hold, slew misses
   * - the build of 951cc08: balance at the clock tree stage only, hold
       repair on placement estimates first
     - slice pins 394.9 to 404.5 ps, slices' registers 605.6 to 701.2 ps,
       top registers 635.6 to 689.8 ps (clock tree stage)
     - -6.7 / +8.3 ps
     - +2.7 / +5.6 ps, 131
   * - A: second balance toward the latest group, no hold repair before
       the global route (trial from the detail stage of 951cc08 with the
       ``smp_open`` buffers, 4 threads)
     - 38 pads toward 686.2 ps; slice pins 410.0 to 440.1 ps, slices'
       registers 620.7 to 736.8 ps, top registers 655.2 to 712.3 ps
     - -0.7 / -8.9 ps; the hold repair on routed estimates resized 981
       cells and inserted no buffer
     - not routed
   * - B: second balance toward the latest slice, no hold repair before the
       global route (the clean build of ceef46b, 8 threads)
     - 12 pads toward 591.0 ps; slice pins 326.2 to 337.9 ps, slices'
       registers 536.0 to 633.3 ps, top registers 567.0 to 662.5 ps
     - +3.8 / -7.2 ps, one hold buffer
     - -2.0 / -21.5 ps; sign-off: setup -5.3 ps, hold -21.5 ps at FF, port
       skew 77.4 ps at SS, 201 slew pins
   * - C: as A, with the hold repair on placement estimates kept ahead of
       the global route (trial, 6 threads)
     - as A; 851 hold buffers before the global route
     - -7.7 / +6.3 ps
     - -22.1 / -16.2 ps, 133; slice pins 363.9 to 413.7 ps routed

None is better than the build of 951cc08 once routed. The routed clocks do
not keep the routed estimates' balance: in C the slice pins spread 50 ps
routed against 30 ps at global route, and the hold that repair left at global
route fell by 20 ps and more. Variant B also shows that the target matters
for the port skew: padded toward the latest slice, the register slices'
output registers (``g_port[6].u_sto.out_data[128]`` at 613.5 ps against a mean
of 536.1 ps) stayed late, and the command's port skew failed. The flow keeps
the balance at the clock tree stage toward the latest group, and the hold
repair on placement estimates ahead of the global route. A balance on the
routed, extracted top, with pads on the clock nets routed again alone, is
the next attempt at the skew across the hierarchy, whose best figure stays
123.4 ps at SS (the build of 951cc08).
