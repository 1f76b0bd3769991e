Sign-off of the routed top
==========================

The top of a49225f (runs, Routing the top, Final run) with the slice of
680e49e as its hardened block was given ``signoff run signoff/zouk_blt.toml
--record`` in full, with the configuration and pending rows of 62b97bf:

::

   FAIL  structure    4 of 6 items passed, 41 s
   FAIL  crossings    5 of 6 items passed, 400 s
   FAIL  electrical   7 of 13 items passed, 578 s
   FAIL  slack        27 of 36 items passed, 578 s
   FAIL  clocks       11 of 16 items passed, 912 s
   FAIL  ir           0 of 2 items passed, 1177 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL zouk_blt (not signed off): 22 passed; failed: structure, crossings, ir, slack, clocks, electrical;
   open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Design, bench, coverage, mutants (29 of 30, 19 of 20 in control logic), gate
simulation, equivalence, placement, grid, routing, macros, parasitics,
corners, power (628.5 mW at the workload), DRC (0 violations, 2,640 s),
LVS, constraints and exceptions passed. ``levels`` is OPEN because the
slice's own run is OPEN.

Two checks failed on what the specification asks for, and pass once it is
listed in the configuration (a49225f's layout, ``--only structure`` and
``--only crossings``, each in an out folder of its own):

- structure: ``hreadyout`` and ``hresp`` are constant and 11 AHB inputs are
  unread (``haddr[1:0]``, ``htrans[0]``, ``hwdata[31:24]``). The register
  file answers every access at once with OKAY, its registers are words, it
  takes NONSEQ and SEQ alike, and no field lies above bit 23. They are now
  under ``[[allow]]`` with those reasons.
- crossings: the raw reset reaches the slices' ``sample_rst_n`` pins, which
  the check reads as no flip-flop, since the top sees the slice as a macro.
  Each pin feeds only the slice's own synchroniser, which the slice's
  crossing check passes; it is listed under ``[[crossing]]`` with scheme
  ``other``, which the command prints as listed and not verified.

No second full run was made after those entries.

The misses, each now in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - setup, func SS
     - -189.3 ps, 11 endpoints (-43.9 ps at TT)
     - ``sto_ready[0]`` to the clock gate of ``g_port[0].u_sto``: the port's
       budget counts from the mean clock arrival, the gate is clocked about
       100 ps ahead of its registers and needs about 100 ps of setup
   * - output setup, func SS
     - -17.1 ps, ``sto_last[0]``
     - one port path; the closure round was not kept
   * - hold
     - -25.2 ps at SS, -20.6 ps at FF, 400 endpoints at SS
     - slice outputs into the register slices and shift paths; the closure
       round reached -15.3 ps at the cost of 17.6 ps of setup
   * - slew
     - 435 pins at SS, worst 448 ps
     - the slices' half-die clock buffers, driven over the row channel
   * - port skew
     - 125.3 ps at SS (at most 55.6 ps), 20 of 3,858 port registers
     - the east register slices' gated subtrees are clocked late
   * - clock slew
     - 79 ps at TT at 2 pins (at most 60 ps)
     - ``smp_open[2]``
   * - IR drop
     - 7.48% on VDD, 9.72% on VSS (at most 1.5%)
     - fed only over the 59 and 60 M7 pin shapes at the die edge

The project's own checks on the same layouts (``scripts/signoff.sh``'s
steps, run one by one):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing across the hierarchy, SS and FF, func and shift
     - FAIL: setup -282.7 ps at SS func (``sto_ready[0]`` to the top's clock
       gate), hold -177.6 ps at SS and -194.1 ps at FF (inside slice 1, the
       slice's own worst path)
   * - sample-clock skew across the hierarchy
     - FAIL: 486.8 ps at SS, 426.3 ps at FF (limit 100 ps)
   * - SLVT share, top
     - PASS: 6.2%
   * - hold-buffer area, top
     - FAIL: 9.25% (5,466 buffers)
   * - outline and channels
     - PASS: 641.520 x 331.560 um, aspect 1.935, channels 11.772 to
       11.988 um
   * - IR split
     - FAIL: slice 0.863%, top 9.724% (each at most 1.5%), 10.587% in all
       (at most 3%)
   * - four-state simulation, top
     - PASS: 858 sample_clk and 482 hclk cycles, no control output unknown
   * - scan shift, top
     - PASS: 34 chains, 56,937 flops
   * - four-state and scan shift, slice
     - PASS; PASS (4 chains, 6,363 flops)
