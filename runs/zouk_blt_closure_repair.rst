The top's closure on af2c58c: clean nets kept from the electrical repair, a buffer beside a driver with no room, and a wider leaf split
======================================================================================================================================

The target
----------

The make signoff of af2c58c (``runs/signoff_slice_split.rst``) left the top
with three misses, each of a kind that its closure did not mend::

   fail setup/func/SS: -0.003031 ns (at least 0), scan_in[4] to u_slice_1/scan_in[0]; 1 of 13717 endpoints miss
   fail slew/func/TT: 73.3 ps (at most 60), sto_data[260]$_DFF_P_/CLK; 5 of 6045 pins over
   fail slew/func/SS: 2 pins over; worst _16082_/B 0.1234 ns (at most 0.12), _16081_/Y 0.1227 ns (at most 0.12)

Diagnosis
---------

Read from the closure's logs and reports of that build
(``build/zouk_blt/repair/round*/``) and from a timing report of the path
from ``scan_in[4]`` on the routed top before the closure and after its
first round, each on its own extraction.

- ``scan_in[4]`` to ``u_slice_1/scan_in[0]``: before the closure the path
  ran through eight wire buffers across the die with +35.0 ps, and its last
  wire, from ``wire23109`` to the slice's pin, read 83.9 ps at SS on the
  extraction (21.4 fF), under the closure's 90 ps. The first round's
  ``repair_design``, which judges nets by its own estimate, put two BUFx4f
  cells on that wire (``wire35673``, ``wire35672``), and the path ended the
  round at -25.6 ps. In that round ``repair_design`` buffered 1,443 nets,
  and the setup repair started from -54.0 ps against -21.6 ps before it.
  Later rounds sized the path back up to -1.2 and -1.5 ps.
- ``sto_data[260]``: its leaf net ``clknet_4_8_0_clock_gate_34`` had five
  registers 77 um beyond the widest gap in their distances from the driver;
  the closure's split takes at most four, so the net stayed as it was.
- ``_16081_``: a NAND2x1 driving one OA21x2 input 21 um away through
  9.9 fF. The closure's sizing of slow drivers tried a NAND2x2, which found
  no room within the move limit in three rounds; the fallback to a faster
  threshold voltage took it to LVT, then SLVT, and the pin still read
  122.7 ps.

The fix
-------

Three changes to the top's closure (``ECO_MODE=closure`` in
``eco/eco.tcl``; the production ECO is unchanged):

- Before ``repair_design``, every signal net whose pins all meet the slew
  and capacitance limits on the extraction is set dont_touch, and cleared
  after it, so that the electrical repair works only on the nets that the
  extraction shows over (07b0658).
- A driver that the sizing of slow drivers took to a larger size, and that
  finds no room for it within the move limit, takes its old cell back and
  a BUFx6f beside it, which drives its loads; it no longer falls back to a
  faster threshold voltage (07b0658).
- The split of leaf nets takes up to eight far registers or clock gates in
  the top's closure; the slice's split at global route keeps four (e128abe).

What was run
------------

The four closure rounds of ``eco/eco.mk`` (extraction, ``eco/eco.tcl`` and
``eco/route.tcl`` a round) at 6 threads, outside make, with all three
changes, on the routed top of that build (``closure_routed.odb``, the same
start as make's closure). Each figure is the closure's own extraction at
the end of a round (``eco_final`` in ``route.log``; the electrical count
from ``reports/eco_final.electrical.rpt`` at the base limits).
``scripts/checks/clock_slew.tcl`` ran on the last round's layout and
extraction, and a copy of it that reads TT and only the registers' clock
pins against 60 ps (not committed: the command's check of clock slew at
TT stands at sign-off) read 73.3 ps at ``sto_data[260]`` with five pins
over on make's closure, the command's figures, so it reads the same pins.
No ``signoff run`` was made on this layout.

.. list-table::
   :header-rows: 1

   * - round
     - make's closure (af2c58c): setup / hold, pins over base limits
     - with the three changes: setup / hold, pins over base limits
   * - start
     - -21.6 / +0.9 ps
     - -21.6 / +0.9 ps
   * - 1
     - -25.6 / -3.4 ps, 49
     - -16.6 / -5.4 ps, 42
   * - 2
     - -16.0 / +1.0 ps, 4
     - -16.0 / +3.0 ps, 0
   * - 3
     - -1.2 / +3.8 ps, 3
     - +19.7 / +5.2 ps, 0
   * - 4
     - -1.5 / +4.9 ps, 2
     - +20.3 / +5.2 ps, 0

In the first round, 35,960 nets were kept from ``repair_design``, which
then buffered 1,044 nets (1,443 before) and left the setup repair to start
from -50.1 ps (-54.0 ps before): the electrical repair of the nets that do
break the limits costs most of that setup, and the setup repair then takes
it back as before. The scan port's path ended the first round at +37.2 ps.
Eleven drivers took a buffer beside them in the first round: ``_16081_``
and ten HB4xp67 hold cells that had found no room at LVT.
``clknet_4_8_0_clock_gate_34`` was split (5 of 11 loads, 87.0 to 97.2 um
from the driver, up to 92.5 ps at SS, behind a BUFx12f at (213.0, 6.9)).
The remaining miss after round 2 was ``sti_data[258]`` to
``g_port[2].u_sti.skid_data[2]`` through three HB4xp67 hold cells, which
the third round's free delay cells mended, as before.

On the last round's layout::

   PASS clock_slew zouk_blt: 0 of 9355 clock pins over 90 ps at SS, worst 89.1 ps at clkbuf_4_0__f_clock_gate_19/A
   registers' clock pins at TT: 0 of 6181 over 60 ps, worst 49.3 ps at g_port[6].u_sto.skid_data[128]$_DFF_P_/CLK
   (make's closure of af2c58c: 5 of 6181 over, worst 73.3 ps at sto_data[260]$_DFF_P_/CLK)

What it leaves open
-------------------

- The worst clock pin of the top at SS is 89.1 ps, 0.9 ps under the
  production stepping's 90 ps (88.0 ps on make's closure).
- The electrical repair still costs about 30 ps of setup in the first
  round, which the setup repair takes back; it is not timing-driven.
- This was one top; the make signoff of 07b0658 (the first two changes, not
  the third) is the test in make.
