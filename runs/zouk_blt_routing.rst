Routing the top
===============

The top was routed for the first time in this series, with the clock tree of
4cce39d (runs, The top's clock tree). Until the final run these trials used
the slice's views of 836496b; the slice's abstract keeps its pins and
obstructions between the slice runs, and only its timing views and layout
change. All runs at 8 threads unless noted.

Placer repeaters in the row channel
-----------------------------------

After the tree, the worst paths of the south strip's registers ran up to the
row channel and back twice. ``sto_data[33]`` to its pin:

::

     1   23.7   34.4  105.5  768.0 v wire30129/Y (BUFx6f_ASAP7_75t_L)
     ...
     1   25.2   35.9  113.7 1069.5 v wire28982/Y (BUFx6f_ASAP7_75t_L)
    slack -191.3 ps

The buffers on it stood at y = 164 to 170 um, in the row channel: the
timing-driven placer had placed repeaters beside the registers before they
moved into the strip, and the second placement left the chains there. The
placer's single-load repeaters are now removed before that placement (its
buffer trees stay: without them the synchronised reset's tree, rebuilt by
``repair_design``, missed setup by 613 ps). The resize stage then ended at
+18.6 ps instead of -23.2 ps, and the global route, which had been maze
routing for over 30 minutes, took 19 s with no overflow.

The top signed off at a49225f still missed setup by 189.3 ps on
``sto_ready[0]`` to its register slice's clock gate: the path ran from the
pin at x = 54 um up the west channel to a placer repeater at (68, 164) um in
the row channel and back down to the gate at (112, 7) um, through nine
buffers. That repeater had not been taken out with the single-load ones. Every
placer repeater outside the synchronised reset's tree is now removed, before
and after the second placement (5,664 removed, 86 cells of the reset tree
kept). Run with the slice views of 680e49e, from the floorplan of a49225f at
3 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - a49225f
     - all placer repeaters removed
   * - clock tree, setup
     - -467.6 ps
     - -68.7 ps
   * - global route after repair, setup / hold
     - -178.1 / +5.2 ps
     - -5.2 / -21.2 ps

The resize stage took 448 s instead of 36 s, since it buffers every net that
the repeaters had served.

Global and detailed route
-------------------------

The first trial repaired hold on placement estimates only (4,640 buffers)
and was then routed:

.. list-table::
   :header-rows: 1

   * - trial
     - global route
     - detailed route
     - setup WNS, extracted
     - hold WNS, extracted
   * - hold repair on placement estimates
     - 89 s, no overflow; -276.1 / -120.4 ps estimated
     - 1,362 s, 0 violations
     - -273.9 ps
     - -112.0 ps
   * - and repair again on the routed estimates
     - no overflow; -149.9 / +3.5 ps estimated
     - 1,477 s at 6 threads, 0 violations
     - -150.7 ps
     - -16.2 ps

The second trial is the global route stage of d70c549: ``repair_design``,
setup and hold repair on the routed estimates, each followed by an
incremental global route. Its routed top had 596 slew violations. The first
trial's closure round (repair on the extracted parasitics and a full reroute)
took it to -202.1 ps of setup and -11.7 ps of hold with 1,554 slew and
capacitance violations; that trial was then stopped.

The remaining setup misses are the clock gates of the register slices:
``sto_ready[0]`` to ``g_port[0].u_sto.u_out_gate.u_icg/ENA`` at -150.7 ps.
The port's input budget counts from the mean clock arrival, the gate is
clocked about 100 ps before its registers, and the gate's setup time at SS is
about 100 ps.

Final run
---------

``make all`` at a49225f, against the slice of 680e49e (145.044 um wide, where
the trials' slice was 145.206 um): the tree put the slices' pins at 439.8 to
503.3 ps and the top's registers at 552.2 to 732.3 ps (estimated wires).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - note
   * - clock tree
     - -287.0 ps
     - -157.9 ps
     - estimated wires, before hold repair
   * - global route, first
     - -193.5 ps
     - -36.4 ps
     - routed estimates, after hold repair on placement estimates
   * - global route, repaired
     - -178.1 ps
     - +5.2 ps
     - no overflow; 643 s
   * - detailed route, extracted
     - -205.5 ps
     - -25.2 ps
     - 0 violations, 435 slew and capacitance misses; 1,607 s
   * - closure round
     - -223.1 ps
     - -15.3 ps
     - 0 router violations, 444 misses; not kept

The closure stage kept the routed layout, whose worse slack (-205.5 ps) was
the smaller. Its own checks: SLVT 6.2% of 37,255 cells, hold buffers 9.25% of
the cell area (5,466), outline 641.520 x 331.560 um (aspect 1.935) with
channels of 11.772 to 11.988 um.
