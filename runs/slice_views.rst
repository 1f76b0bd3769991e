The slice's timing views against its own timing
=================================================

Why
---

Flat timing of the closed top of b02246c missed hold by 11.4 ps at FF on
``u_slice_5/res_data[0]`` to ``g_port[5].u_res.skid_data[0]``, where the
top's own sign-off, with the slices as timing views, read +3.5 ps. The slice's
FF view timed its clock pin to ``res_data[0]`` about 14 ps longer than flat
timing traced the same path (``runs/zouk_blt_closure_eco.rst``). This record
finds the three causes and the correction that went into commit e718998.

All sessions below are OpenROAD sessions with one corner loaded, on the
slice of the release candidate of 20d75df (the slice of the closed top), in
a build of its own; the scripts are the flow's ``flow/common/timing_view.tcl``
before and after the change, and short sessions that report paths.

Cause 1: the SPEF was read before the constraints
-------------------------------------------------

``timing_view.tcl`` read the slice's written SPEF and then its constraints.
This OpenSTA drops the parasitics of a port net whose load is set after the
SPEF (the same trap that ``scripts/flat/flat_timing.tcl`` already works
round). The view's ``res_data[0]`` arc at 1.44 fF, written both ways:

.. list-table::
   :header-rows: 1

   * - corner
     - SPEF first (old)
     - constraints first (new)
     - difference
   * - SS
     - 358.67 ps
     - 344.54 ps
     - 14.1 ps
   * - TT
     - 261.07 ps
     - 251.73 ps
     - 9.3 ps
   * - FF
     - 206.71 ps
     - 199.92 ps
     - 6.8 ps

The difference is the same at every load of the table. A session that timed
the path directly, constraints first, agrees with the new figure (late
arrival at 5 fF 215.8 ps with the 1.05 derate, 205.5 ps without; the new
arc reads 204.4 ps there).

Cause 2: write_timing_model ignores the derates
-----------------------------------------------

Three views written in one session of the FF corner, with the constraints'
derates (0.95 early, 1.05 late, the macros' 0.90 and 1.10), with all derates
at 1.0, and with early and late both at 0.95, came out identical to the
digit (``res_data[0]`` 199.91670 ps at 1.44 fF; ``sti_data[0]`` hold 88.90154
ps, setup -34.48849 ps). The model's arcs are nominal, and an output's arc is
its latest path alone. The top applies its own derates to a view's delay
arcs but not to its check arcs, so:

- an output's early arrival at the top was 0.95 times the nominal latest
  path, where the slice's own early path is shorter. In the slice at FF,
  ``res_data[0]`` arrives at 184.2 ps early and 215.8 ps late;
  ``res_valid`` at 224.4 ps early against a model arc of 296.7 ps.
- an input's setup and hold checks carried no derate at all. At
  ``sti_data[0]`` at FF the slice's own derated hold check is 100.4 ps
  (capture clock 154.4 ps late, data 57.5 ps early, 3.5 ps hold time)
  against the model's 90.0 ps, and its setup check -19.3 ps against the
  model's -31.0 ps: 10 to 12 ps optimistic each way.

Correction
----------

``timing_view.tcl`` now reads the constraints before the SPEF, writes the
model, and, for a level with one clock, measures each port's worst setup and
hold slack in the same session with the constraints' derates, zero port
delays and no clock uncertainty. ``flow/common/view_corrections.py`` then
writes two views per corner:

- ``blt_slice_CORNER.lib``: each input's setup and hold checks moved to the
  slice's own derated figures (the rise and fall values keep their
  difference), each output's tables scaled so that the late derate of the
  top gives the slice's own late arrival at the constraints' load (5 fF).
- ``blt_slice_CORNER.min.lib``: the same checks, and each output's tables
  scaled so that the top's early derate gives the slice's own early arrival.
  The flow reads it with ``read_liberty -min`` beside the first with
  ``-max``.

The asynchronous reset, which the constraints time by exceptions of their
own, keeps the model's figures; ``scan_en``, held by case analysis, has no
arc in the model. The sign-off command reads the first view of each corner
only. The top's own timing abstract in the hand-off has two clocks and keeps
the model's nominal arcs (the script prints so); that is listed in the
integration notes.

The corrections on the slice of the release candidate (the lines that the
stage prints):

.. list-table::
   :header-rows: 1

   * - corner
     - setup checks moved
     - hold checks moved
     - outputs, late scale
     - outputs, early scale
   * - SS
     - +15.9 to +23.6 ps
     - +15.1 to +23.0 ps
     - 1.000
     - 0.774 to 0.957
   * - TT
     - +11.6 to +16.8 ps
     - +11.2 to +16.7 ps
     - 1.000
     - 0.786 to 0.961
   * - FF
     - +9.3 to +13.0 ps
     - +9.0 to +13.6 ps
     - 0.999 to 1.000
     - 0.795 to 0.965

The late scale of 1.000 shows that the model's arc times 1.05 is the slice's
own late arrival: only the early side and the checks were off.

Before and after at the closed top
----------------------------------

The closed top of b02246c timed in one session a corner with the sign-off
command's parasitics of that top, the old views and the new:

.. list-table::
   :header-rows: 1

   * - figure
     - old views
     - new views
     - flat timing
   * - hold, FF, worst
     - +3.50 ps (``res_data[143]``, a scan input of the top's own)
     - -11.87 ps (``g_port[5].u_res.skid_data[31]``)
     - -11.4 ps (``g_port[5].u_res.skid_data[0]``; -11.2 ps at ``skid_data[31]``)
   * - hold, FF, ``g_port[5].u_res.skid_data[0]``
     - met
     - -11.54 ps
     - -11.4 ps
   * - setup, SS, worst
     - +0.03 ps (``sto_last[0]``)
     - +0.03 ps
     - -12.9 ps
   * - setup, SS, through ``u_slice_1/scan_in[0]``
     - +40.1 ps
     - +16.5 ps
     - -12.9 ps

The views now reproduce flat timing's hold misses to 0.2 to 0.5 ps. The
setup path from ``scan_in[4]`` into ``u_slice_1`` still reads 29 ps better
at the top than flat. 23 ps of that is the input budget's reference: the
port budget starts from the mean clock arrival of the registers, 640.1 ps at
the top, where only the top's own registers count, and 663.1 ps in flat
timing, where the slices' registers count too. The rest (about 6 ps) was not
traced; the clock slew at the slice's pin, which the view's checks take as
zero, is one candidate.

What follows
------------

The top is built on these views from commit e718998 on: its hold repair now
sees the misses that flat timing showed, at the cost of more hold buffers at
the top. The clean ``make signoff`` of that commit carries the result
(``runs/clean_signoff.rst``): flat timing read setup +8.3 ps at SS and hold
-1.4 ps at FF there, the same hold figure as the top's own run, with hold
buffers at 7.08% of the top's cell area (6.44% on the closed top of
b02246c). The input budgets' reference still differs between the two
analyses by construction (23 ps on the closed top of b02246c; not measured
on e718998), and on that build no scan input missed in flat timing.
