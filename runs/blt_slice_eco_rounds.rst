The production slice's ECO: a third round, and a buffer beside a register that drives a slow pin
=================================================================================================

The target
----------

The production stepping holds every pin to 90 ps of slew at SS. The
production slice of the make signoff of 07b0658 (two ECO rounds, as
``eco/eco.mk`` ran them then) read::

   SIGNOFF OPEN blt_slice-prod (not signed off): 28 passed; open: electrical; ...
     fail slew/func/SS: 3 pins over; worst hold12888/A 0.09271 ns (at most 0.09), _38462_/C 0.09132 ns (at most 0.09)

three pins and the same worst one as the production ECO of db342ab's slice
tried outside make (``runs/blt_slice_clock_split.rst``).

Diagnosis
---------

From the ECO's round logs and reports of that build
(``build/blt_slice_prod/round*/``) and the final layout's nets:

- ``_38462_/C`` and ``_39603_/C`` (91.3 ps) hang on ``net12704``, driven
  by the BUFx3 ``hold12705``, with loads 14 to 19 um away. Neither pin was
  over at the start of the second round; they went over on that round's
  own extraction, after its routes. No round came after to repair them.
- ``hold12888/A`` (92.4 ps at the start of the first round, 92.7 ps at the
  end) hangs on ``_02772_``, driven by the scan flop
  ``u_swapper.in_beat[64]`` (SDFHx3) through three loads up to 16 um away.
  The ECO sizes no register (its clock pin is on the frozen tree), so
  nothing repaired it in either round.

What was run
------------

A third round of the ECO as ``eco/eco.mk`` runs a round (extraction,
``eco/eco.tcl``, ``eco/route.tcl``, with the production constraints and the
first round's cell places), at 4 threads outside make, on the second
round's layout of that build, twice: with the ECO of 07b0658, and with a
buffer beside a register that drives a slow pin (``eco/eco.tcl``; the
register keeps its size, a BUFx6f beside it drives its loads). Figures are
the round's own extraction (``eco_final``, ``reports/eco_final.electrical.rpt``
against 90 ps). No ``signoff run`` was made on these layouts.

.. list-table::
   :header-rows: 1

   * - layout
     - setup / hold (SS / FF, production constraints)
     - pins over 90 ps at SS
     - cells added, resized
   * - second round (make, 07b0658)
     - +34.0 / +3.9 ps
     - 3 (``hold12888/A`` 92.7 ps)
     -
   * - third round, ECO of 07b0658
     - +34.0 / +3.9 ps
     - 1 (``hold12888/A`` 92.7 ps)
     - 0, 1
   * - third round, with the register's buffer
     - +34.0 / +3.9 ps
     - 0
     - 1, 1

The fix
-------

The production slice's ECO runs three rounds, and a register that drives a
slow pin takes a buffer beside it, at both levels and in both steppings
(the engineering top's closure too). Not yet through make signoff.
