Port budgets on sign-off's reference registers, a split tree net, a fourth closure round
=========================================================================================

The tool's lines
----------------

The top of e718998 (``runs/clean_signoff.rst``) failed slack at one output,
``sto_last[0]`` at -3.6 ps at SS in the command's run, where the closure's
third round had read +8.5 ps by its own extraction. The two reports time the
same arrival, 1,154.5 ps; they differ in the required time. The sign-off
run's SS report::

    1.7338 ^ g_port[4].u_sti.out_data[58]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
   -0.5500    1.1508   output external delay
   -0.0036   slack (VIOLATED)

and the third round's (``build/zouk_blt/repair/round3/reports/eco_final.timing.rpt``)::

    635.0 1746.0   clock network delay (propagated)
          1713.0 ^ g_port[5].u_sti.out_data[11]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
   -550.0 1163.0   output external delay
             8.5   slack (MET)

Diagnosis
---------

The constraints reference every port budget to the register whose clock
arrival is nearest the clock's mean (``at_mean_arrival`` of the sign-off
command's constraint procedures). That procedure takes the register nearest the
mean at every corner that the session has loaded. Sign-off times one corner
a run, with its parasitics read before the constraints; the ECO's sessions
load SS and FF and read the constraints before the parasitics (OpenSTA
drops a port net's parasitics when its load is set after the SPEF), so they
take another register: on this top g_port[5].u_sti.out_data[11], whose
clock arrives 11.5 ps later at SS than the register that the sign-off run
takes there. Every output's setup budget in the closure rounds was 11.5 ps
too loose and every input's as much too tight; at FF the min budgets were
5.2 ps off. The slice's production ECO had the same fault: its sessions
referenced ``u_result_stage.g_entry[3].entry_q[18]``, 17.1 ps late at SS
and 5.9 ps at FF against sign-off's choices.

Fix
---

``eco/port_budgets.tcl``: before the constraints are read, the session
keeps each port delay that names a reference pin; once the parasitics are
read, it measures the register that a one-corner session would take (the
same rule as ``at_mean_arrival``'s, on the session's own extraction) and moves each
kept delay by the difference: max delays onto sign-off's SS register, min
delays onto its FF register, inputs with the register and outputs against
it. The ECO's repair session (``eco/eco.tcl``) and its route session
(``eco/route.tcl``, whose ``eco_final`` line is the round's figure) both
call it. On the third round's database of e718998 with its own extraction,
``sto_last[0]`` then read -3.0 ps where the round had read +8.5 ps and the
command -3.6 ps, and the session picked the command's own SS register.

The flow's stages before the closure still time their port budgets on the
multi-corner pick; the closure rounds and the production ECO correct them.

``eco/clock_split.tcl``: a tree net whose loads read over 90 ps gets a
buffer (BUFx12f) in front of the loads beyond the widest gap in their
distance from the driver, midway between the driver and their centre, in
the engineering top's closure only (the production stepping freezes the
tree). Only nets whose loads are all tree buffers are split. On the top's
closure it split ``clknet_0_clock_gate_36`` (6 of 16 loads, 53 to 58 um
from the driver, 104.3 ps in the round's session) and
``clknet_0_clock_gate_61`` (6 of 16 loads, 36 to 40 um, 92.6 ps).

The closure runs four rounds in place of three (``Makefile``): the third
repairs setup with the delay cells free, and its routes left the hold
misses of e718998, which the fourth, tried outside make on that build,
repaired by its own extraction.

Before and after
----------------

``make -j3 signoff`` on a fresh clone of e0aa790 whose build folder held
the clean run of e718998 (``runs/release_1_0.rst`` says which stages make
redid). The top's closure, by each round's own extraction (``eco_final`` in
``build/zouk_blt/repair/roundN``), against the three rounds of e718998,
whose budgets were referenced the old way:

.. list-table::
   :header-rows: 1

   * - round
     - cells added, resized, moved
     - setup WNS, e0aa790
     - hold WNS, e0aa790
     - setup WNS, e718998
     - hold WNS, e718998
   * - closure stage (start)
     -
     - -23.5
     - -2.8
     - -7.6
     - +0.4
   * - 1
     - 2,513, 305, 66
     - -79.1
     - -5.0
     - -57.8
     - -4.7
   * - 2
     - 479, 58, 9
     - -30.4
     - +4.5
     - -10.2
     - +4.8
   * - 3
     - 88, 43, 14
     - -8.4
     - +5.7
     - +8.5
     - -1.4
   * - 4
     - 17, 10, 2
     - -1.0
     - +5.7
     -
     -

The four rounds took 126 minutes (7,573 s at 8 threads, beside the
production slice's ECO and the slice's sign-off). The worst path of every
round is ``sto_last[0]``; by the old references round 3 of e718998 read it
11.5 ps better than the command.

The command on the top of e0aa790 (``signoff run --record``): setup
-1.8 ps at SS at ``sto_last[0]``, the only slack miss; hold passes at every
corner; electrical passes (no pin over 120 ps at any corner; the run
failed the group only because its two pending rows for the misses of
e718998 no longer had anything under them). The own clock-pin check
(``scripts/checks/clock_slew.tcl``) passes at the top: no clock pin over
90 ps at SS, worst 86.4 ps at ``clkbuf_4_11__f_clock_gate_17/A`` (not on
the split nets), against 12 pins and 116.2 ps on e718998.

The last miss: a cell far from its ends
---------------------------------------

The path of ``sto_last[0]``: two registers of ``g_port[0].u_sto`` at y = 9
to 16 um feed a NOR2 (``_22829_``) whose output drives the port at y = 0;
global placement left the NOR2 in the row channel at (66.2, 165.5), and
the wires run up the west channel and back down through 19 buffers on the
worst path (28 on the cell's input and output wires in all). A one-off
query in OpenROAD (not kept in the project) over the third round's layout
found 206 logic cells more than 30 um outside the box of the cells that
they reach through buffer chains, most of them inverters in the channels
between the slices; in the fifth round below, only this one was on a path
under the repair's setup margin.

``eco/detour_cells.tcl`` (in the closure only, each round): a logic cell
whose output's setup slack is under the repair's margin and which lies more
than 40 um outside the box of its ends moves to their median; its chains'
buffers go (``remove_buffers``, one name an argument, before the
incremental global route: after it, the route estimate of a merged net
stopped with GRT-0703), the legaliser places it as a new cell, and the
repair buffers the new wires. Buffers next to a port, delay cells and the
clock tree stay.

Tried outside make as a fifth closure round on the top of e0aa790 (the
commands of ``run_eco`` for one round, ``ECO_ROUND=5``, ``ECO_MODE=closure``,
4 threads, 38 minutes beside the top's sign-off)::

    far_cell: _22829_ (NOR2x2_ASAP7_75t_SL) at (66.2, 165.5), 156.5 um outside the box of its 3 ends, moves to (76.1, 8.5); 28 chain buffers go
    far_cell: 28 of 28 chain buffers removed
    round 5: eco: 5 cells added, 0 resized, 1 moved (largest move 157.209 um)
    eco_final: setup WNS 20.4 ps, TNS 0.0 ps, hold WNS 5.7 ps, TNS 0.0 ps

``sto_last[0]`` then reads +426.9 ps by the round's own extraction (three
cells: the register, the NOR2, the output buffer), the worst path is an
input into ``g_port[5].u_sti`` at +20.4 ps, and no pin is over the limit.
``signoff run --only slack,electrical`` on that layout (a clone of 1709d16
whose build folder held the round's database and netlist and the release
build's slice views; the round wrote no GDS, so the configuration's GDS
entry pointed at the release top's, which these two groups were not seen to
read): setup +19.8 ps and hold +5.7 ps, electrical passes at every corner;
the slack group failed only on the pending row for ``sto_last[0]``, which
had nothing left under it. SIGNOFF FAIL for that row, and PARTIAL in scope.
make has not yet built a top with the move in its first round; the next
``make signoff`` does.
