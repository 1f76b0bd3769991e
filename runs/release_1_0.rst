Release 1.0
===========

Release 1.0 is the build of commit e0aa790 below, declared in the commit
that adds this record. Between e0aa790 and that commit only
``signoff/pending``, the README, the integration notes, the top's picture
and the records changed; the design, the constraints and the flow are
e0aa790's. What is signed off and what is not is
listed at the end.

What was run
------------

A fresh clone of e0aa790 in an empty environment (``PATH``, an empty
``HOME``, ``TMPDIR``, ``TERM``, ``FLOW_HOME`` and ``PDK_ROOT`` only) and one
command::

    THREADS=8 make -j3 signoff

Its ``build/`` was a link to a folder that held the stages of the clean run
of e718998 (``runs/clean_signoff.rst``, one ``make signoff`` from an empty
build folder): the slice's stages, its views and the top's stages up to its
detailed route. make follows the stages' inputs by content
(``scripts/stamp.sh``), and e0aa790 changed none of those inputs, so it took
them as built and redid everything downstream of what changed: the top's
closure (its stage and four ECO rounds), the top's GDS, the production
slice's ECO and views, the production top's ECO, and every part of
``scripts/signoff.sh``. The slice's figures came out the same to the digit
as on e718998.

It started at 19:49 and ended at 00:04 (4 hours 15 minutes), printing
``21 passed, 7 failed`` (make's exit status 2). The seven failed steps: the
slice's clock pins, the top's run, its IR split and flat timing (skew), the
production top's run, its IR split and flat timing (skew). The production
top's part ran from the pending rows of c73e28a (the tree was moved there
while make ran; c73e28a changes ``signoff/pending`` only, and not the rows of
the production top); the other parts from those of e0aa790. ``make handoff``
on the same build, after the production top's ECO, took 10 minutes at 4
threads (``make -j2``) and built every file of both revisions.

The make's command runs are ``signoff run --record``; ``runs/signoff.csv``
holds their figures as this build wrote them. Then ``signoff run --release``
on every configuration, each into a folder
of its own outside ``build/signoff``: the slice and the production slice at
e0aa790 beside the top's closure, the top at c73e28a (after its two stale
pending rows were taken out), the production top at 3f42573 (after its stale hold row was taken out).

Stage times at 8 threads:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - top's closure stage and four ECO rounds
     - 127 minutes (53 s and 7,573 s); the first round's route stopped
       three times at pins without access points before it routed, each
       later round's once
   * - production slice's ECO, two rounds, and its views
     - 20 minutes for the rounds (1,219 s) and 22 minutes in all to its
       views, beside the top's closure
   * - production top's ECO, two rounds
     - 66 minutes (3,957 s), beside the top's sign-off
   * - the top's ``signoff run`` at 14 jobs
     - 49 minutes (2,910 s), beside the production top's ECO and the
       slices' ``--release`` runs
   * - ``--release`` runs
     - slice 21 minutes and production slice 22 minutes (4 jobs each,
       side by side), top 32 minutes (14 jobs), production top 32 minutes (14 jobs, beside the make's own checks of the production top)

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff`` (``--record``)
     - ``--release``
   * - ``blt_slice``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - ``blt_slice-prod``
     - SIGNOFF OPEN, 28 passed; open: electrical
     - SIGNOFF FAIL, 29 passed; failed: electrical
   * - ``zouk_blt``
     - SIGNOFF FAIL, 25 passed; failed: slack, electrical, on two pending
       rows of e718998 with nothing left under them; open: ir, clocks
     - SIGNOFF FAIL, 27 passed; failed: ir, slack, clocks (each on its
       pending row)
   * - ``zouk_blt-prod``
     - SIGNOFF FAIL, 25 passed; failed: slack, on its hold row of e718998
       with nothing left under it; open: ir, clocks, electrical, levels
     - SIGNOFF FAIL, 26 passed; failed: ir, slack, clocks, electrical (each on
       its pending row), levels (the production slice's ``--release`` run,
       which it read, says FAIL)

The figures, item by item:

- Slice: setup +26.5 ps at SS, hold +6.7 ps at FF, no pin over 120 ps, DRC
  and LVS clean, IR 0.62%. Own checks: SLVT 10.1%, hold buffers 5.18%,
  placed utilisation 52.0%, four-state and scan shift pass; clock pins over
  90 ps at SS: 1 of 9,113 (96.6 ps at ``clkbuf_leaf_21_sample_clk/A``).
- Production slice: setup +28.8 ps, hold +4.6 ps at FF with 10 ps of hold
  uncertainty (+26.6 and +2.1 ps on e718998: its ECO now times the port
  budgets as the command does, ``runs/port_budgets.rst``); 7 pins over 90 ps
  at SS, worst 96.5 ps at ``clkbuf_leaf_21_sample_clk/A``; 232 of 39,194
  instances touched (0.59%), largest move 0.905 um; macros and supply wires
  unchanged.
- Top: setup -1.8 ps at SS at ``sto_last[0]`` (1 of 1,386 endpoints), hold
  +5.7 ps at FF and +19.8 ps at SS, no pin over 120 ps at any corner, port
  skew 53.1 ps (its limit 55.6 ps), DRC, LVS, routing and levels clean;
  clock slew at TT 70.9 ps at 1 of 6,045 pins (the command's 60 ps); IR
  2.94% on VDD and 3.39% on VSS with each slice's current on one node
  (``tool:`` row, retried on this build with the same figures). Own checks:
  SLVT 6.1%, hold buffers 7.10%, channels 11.77 to 11.99 um, clock pins at
  SS none over 90 ps (worst 86.4 ps), IR split 1.530% at the slices' pins
  and 0.332% at its own cells (FAIL against 1.5%), four-state and scan shift
  through all 34 chains pass.
- Flat timing across the hierarchy (engineering): setup +4.7 ps at SS,
  hold +19.8 ps at SS and +5.7 ps at FF, in both modes: passes. Sample-clock
  skew 124.5 ps at SS (577.5 ps at ``sto_data[295]`` to 702.0 ps inside
  ``u_slice_2``), 82.4 ps at FF: fails the 100 ps.
- Production top: setup -2.6 ps at SS at ``sto_last[0]``, hold +3.1 ps at
  FF with 10 ps of hold uncertainty, 2 pins over 90 ps at SS
  (``sto_data[615]`` at 98.6 ps and its driver ``output2281``, a BUFx2 that
  found no room for a larger size within 1 um; none on the frozen tree; 18
  on e718998), clock slew at TT 70.9 ps, IR as the engineering top's
  (``tool:``), levels open on the production slice. DRC, LVS, routing and
  the frozen items pass. 47 of 39,189 instances added (0.12%), none resized
  or moved; macros and supply wires unchanged; SLVT 6.1%, hold buffers
  7.12%; IR split 1.530% and 0.332% (FAIL, as the engineering top). Flat
  timing under the production constraints: passes at SS and FF in both modes (setup +4.9 ps at SS, hold +3.1 ps at FF), skew 126.1 ps at SS fails.

What is signed off, and what is not
-----------------------------------

Signed off (SIGNOFF PASS, also under ``--release``): the engineering slice
``blt_slice``.

Not signed off, each miss listed in ``signoff/pending`` with its figure and
cause:

- ``zouk_blt``: setup -1.8 ps at one output port (``sto_last[0]``, a NOR2
  left in the row channel by global placement; the flow after this release
  moves it, ``runs/port_budgets.rst``); clock slew 70.9 ps at TT at one pin
  against 60 ps; the command's IR figure (``tool:`` row).
- ``blt_slice-prod``: 7 pins over the production stepping's 90 ps at SS,
  the worst on the frozen clock tree.
- ``zouk_blt-prod``: setup -2.6 ps at ``sto_last[0]`` (the engineering
  top's path; the stepping may move a cell 2 um only); 2 data pins over
  90 ps at SS; clock slew 70.9 ps at TT; the command's IR figure
  (``tool:``); levels, since the production slice is not signed off.
- Own checks: the slice's clock pin at 96.6 ps at SS; the IR split at the
  top (1.530% against 1.5%); the sample-clock skew across the hierarchy
  (124.5 ps at SS against 100 ps).

The production revision's share of touched instances, its moves and its
frozen macros and supply wires pass at both levels. Figures that rest on the
SRAMs' typical-only views are estimates.
