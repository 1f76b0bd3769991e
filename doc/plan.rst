Zouk-BLT design specification
=============================

Zouk-BLT tracks the baseline of every well of a 36-million-well sensor read at
200 frames/s. Eight identical slices each take one well-frame per cycle of a
900 MHz sample clock, which gives the sensor's 7.2 G well-frames/s. The slice is
hardened once as ``blt_slice`` and placed eight times in the top level
``zouk_blt``. The top also holds the AHB-Lite register file, the configuration
and status crossings between the two clocks, and a two-entry register slice on
every bus between the slices and the south edge. The kit is ASAP7 with its SS,
TT and FF corners. Port and register details are in the interface
specification.

Data order
----------

A slice sees its wells in tiles of 64 wells. A tile is a sequence of 16 quads,
and a quad is four wells whose frames interleave for a 16-frame group. Cycle
``4*f + w`` of a quad carries frame ``f`` of well ``w`` (``f`` = 0 to 15,
``w`` = 0 to 3). A quad is 64 well-frames and a tile 1,024. Well ``w`` of quad
``q`` is well ``4*q + w`` of the tile. Each visit of a tile gives every well
exactly 16 frames, after which the tile goes back to DRAM until its next visit.

Each well has two 12-bit dye channels, so a tile has 128 well-channels. Well-
channel ``n = 2*well + channel`` (0 to 127) is the unit of state. The first
well-frame of a tile (quad 0, frame 0, well 0) is marked by ``smp_first``.

The working set holds 128 wells in two halves, A and B. One half holds the
tile being processed while the swapper writes the other half's previous tile
out to DRAM and reads the next tile in. The roles change at each tile boundary
without a lost cycle. 36 million wells make 70,312.5 tiles per slice, so four
of the slices carry 70,313 tiles, which is 72,000,512 cycles in each 80 ms
frame period. The sample clock is therefore timed at 1.111 ns (900.09 MHz),
which covers that excess of 7 ppm with 93 ppm to spare.

State word and window
---------------------

Each well-channel owns a 128-bit state word and a 384-bit window.

.. list-table:: State word
   :header-rows: 1

   * - bits
     - field
     - format
   * - 11:0
     - baseline ``B``
     - unsigned sample units, subtracted from every sample of the visit
   * - 27:12
     - variance ``V``
     - unsigned 12.4 fixed point, saturating at 0xFFFF
   * - 43:28
     - block sum ``P``
     - unsigned, partial sum of the current block, carried between visits
   * - 127:44
     - filter tail ``T``
     - seven 12-bit samples, ``T[j]`` at bits ``44+12*j+11 : 44+12*j``;
       ``T[0]`` is the oldest and ``T[6]`` the newest

The window holds the last 32 block values ``W[0]`` (oldest) to ``W[31]``
(newest), value ``W[i]`` at bits ``12*i+11 : 12*i`` of the 384-bit word.

A tile image is 512 beats of 128 bits. For each well-channel ``n`` in order
0 to 127 it carries the state word, then the window in three beats (beat ``k``
of the window is window bits ``128*k+127 : 128*k``). ``sti_last`` and
``sto_last`` mark beat 511.

Processing of one well-channel
------------------------------

The processing below is exact integer arithmetic, and the reference model
follows it bit for bit. For each sample ``x`` (12 bits, unsigned) of a
well-channel, in frame order, with the configuration ``R``, ``K``, ``S`` and
``VMIN`` in force for the tile:

1. Deviation. ``dev = x - B`` as a 13-bit signed value (-4095 to 4095). This
   is the corrected sample.
2. Pulse test. ``pulse = (dev*dev * 256) > (K * V)``. ``K`` has four fraction
   bits and ``V`` four, so both sides have eight. ``V`` is the value before this
   sample's update.
3. Variance update, only where ``pulse`` is 0. With ``D = dev*dev*16 - V``
   (signed) and the dither ``r`` (below),
   ``V = min(0xFFFF, max(VMIN, V + floor((D + r) / 2**S)))``. The division is a
   signed arithmetic shift. A pulse leaves ``V`` unchanged.
4. Min/max filter. ``lo`` and ``hi`` are the minimum and maximum of
   ``T[0..6]`` and ``x``; the filter output is ``m = (lo + hi + 1) >> 1``.
5. Block decimation. In frame 3, the block value is
   ``b = (P + m + 8) >> 4``, ``P`` becomes 0, and the window shifts:
   ``W[i] = W[i+1]`` for ``i`` = 0 to 30, and ``W[31] = b``. In every other
   frame, ``P = P + m``. A block therefore sums the filter outputs of frames 4
   to 15 of one visit and frames 0 to 3 of the next, which matches the filter's
   delay of about four frames. ``P`` never overflows from a consistent image,
   since it holds at most 15 values of 4,095 (61,425). With an image whose
   ``P`` exceeds 12 x 4,095, ``P`` is kept modulo 2**16 and ``b`` keeps its low 12
   bits.
6. Quantile. After the window shifts in frame 3, the rank of ``W[i]`` is the
   number of values ``W[j]`` with ``W[j] < W[i]``, or ``W[j] = W[i]`` and
   ``j < i``. The ranks are a permutation of 0 to 31. The value of rank ``R``
   becomes the baseline of the next visit. The current visit keeps its
   baseline ``B`` for frames 4 to 15.
7. Tail. ``T[j] = T[j+1]`` for ``j`` = 0 to 5, and ``T[6] = x``.

The state word written back at the end of a visit holds the new baseline, the
updated ``V``, ``P`` and ``T``, and the shifted window.

Dither
~~~~~~

The update in step 3 adds a pseudo-random ``r`` of ``S`` bits in place of a
constant half, so that the mean update is exact at any variance. A constant
half stalls the variance wherever ``|D| < 2**(S-1)``, which at ``S`` = 7 is a
variance error of up to 4 counts squared and pulses missed or flagged for good.
Each slice has a 16-bit linear feedback shift register ``L``, set to 0xACE1 by
the sample-domain reset. For each processed well-frame, in order of arrival,
channel 0 takes ``r = L mod 2**S`` and channel 1 takes
``r = (L >> 8) mod 2**S``, and ``L`` then advances once:
``L = (L >> 1) | ((L[0] ^ L[2] ^ L[3] ^ L[5]) << 15)``. ``L`` advances for
every processed well-frame, pulse or not. Discarded samples do not advance it.

The midrange and the block value round to nearest. Rounding both down, with a
lower quantile after them, would settle the baseline one count under an
integer noise level, and the variance at 1 LSB of noise would then read about
80% high. On a level halfway between two codes the baseline is still a whole
code, so at 1 LSB of noise the variance reads about a quarter of a count
squared high.

Configuration fields
~~~~~~~~~~~~~~~~~~~~

``R`` (0 to 31) is the order statistic. ``K`` is an unsigned 4.4 multiple
(0 to 15.9375). ``S`` is the variance shift, 1 to 7; a value of 0 acts as 1.
``VMIN`` is the variance floor in 12.4 format. With ``K`` below about 6 the
tracker excludes enough of the noise's tails that the variance settles below
the true noise variance (at ``K`` = 4, near half of it). This is a property of
the algorithm, not of its rounding.

A tile is processed with the configuration that the slice holds in the cycle
in which the tile's first well-frame is accepted at the slice's sample port.
Every frame of the tile, and every baseline that the tile's blocks produce
after the tile ends, uses that configuration. A configuration that arrives
later applies from the next tile's first well-frame.

Slice units and pipeline
------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - input stage
     - two-entry register slice at the ``smp_*`` pins, the frame, well and quad
       count, and the ``smp_first`` check
   * - working set
     - two sets of eight 128-bit state registers, one for the current quad and
       one prefetched, loaded from and written back to the state macros
   * - min/max filter
     - minimum and maximum of the tail and the new sample, and their midrange
   * - noise tracker
     - deviation, pulse test and variance update, in a four-cycle loop
   * - block decimator
     - block sums and block values
   * - quantile estimator
     - window shift, ranks with ``RANK_COMPARATORS`` pairwise comparators, and
       the new baseline
   * - swapper
     - moves tile images between the idle half and the ``sti_*`` and ``sto_*``
       ports
   * - result stage
     - formats corrected samples and pulse flags into a 16-entry FIFO that
       drives ``res_*``

The sample path is registered at the slice pin (S0). S1 reads the working set
and subtracts the baseline, S2 squares the deviation and starts the filter
tree, S3 compares against the threshold, and S4 updates the variance, the block
sum and the tail. The next sample of the same well-channel reaches S3 four
cycles after the previous one, so the variance update of one frame must be
ready for the threshold of the next in four cycles. This loop runs from
register to register in the working set and does not pass through a macro.

The quantile estimator compares all 496 pairs of the 32 window values,
``RANK_COMPARATORS`` pairs a cycle, so one window takes ``ceil(496/N)`` cycles.
Eight windows finish in each 64-cycle quad, so any size from 64 to 128 keeps
up at full rate. The new baseline goes into the state macro with a write mask,
and the quad's write-back masks the baseline field, so neither write
overwrites the other.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - kit cell
     - per slice
     - organisation
   * - window
     - ``fakeram_256x64``, single port, 16.72 x 42.0 um
     - 6
     - three macros per half; the window of well-channel ``n`` is addresses
       ``2n`` (``W[0]`` to ``W[15]``) and ``2n+1`` (``W[16]`` to ``W[31]``),
       192 bits each across the three macros
   * - state
     - ``fakeregfile_128x64``, one read and one write port, 8.36 x 33.6 um
     - 4
     - two macros per half; the state word of well-channel ``n`` is address
       ``n``, bits 63:0 in one macro and 127:64 in the other

The active half serves the pipeline: per quad, eight state reads, eight
write-backs, eight baseline writes and 32 window accesses. The idle half serves
the swapper: per tile, 128 state reads and writes and 256 window reads and
writes, so the window macros of a swapping half are busy every cycle when both
streams run at full rate. No macro serves the pipeline and the swapper in the
same cycle. Each macro sits behind a wrapper, with a behavioural model of the
LEF's pins for simulation. Both Liberty views are typical only, so figures that
rest on them are estimates and the macros carry a 10% derate.

Halves, swapping and flush
--------------------------

Each half is in one of four states.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
   * - filling
     - the swapper sends the half's old tile out on ``sto_*`` (if it held one)
       and writes the next image in from ``sti_*``
   * - ready
     - the image is complete and waits for its tile's first well-frame
   * - active
     - the pipeline reads and writes the half
   * - draining
     - only the old tile's last write-backs, baseline writes and window writes
       remain

Images arrive on ``sti_*`` in the order in which their tiles will be
processed, and each is loaded into the next half that becomes free. Images
leave on ``sto_*`` in the order in which their tiles were processed. A tile's
image leaves after the tile's last well-frame, whatever follows; it does not
wait for another image or for more samples. For each entry the swapper reads
the old tile for ``sto_*`` before the new image may overwrite it, so a stalled
``sto_*`` also stalls ``sti_*``. No image is sent out for a half that never
held a tile.

During quad 15 the pipeline prefetches quad 0 of the ready half, so the next
tile's first well-frame can follow the last of the current tile in the next
cycle. If no half is ready at the tile boundary, the next tile waits until one
is, and the register slices on the way take up to two well-frames at the
slice's ports, four at the top's, before ``smp_ready`` falls. The outgoing
half drains with the configuration of its own tile.

After the sample-domain reset both halves are filling and hold no tile. The
slice accepts no sample until it holds a configuration and one complete image.
The first image then belongs to the first tile that starts with ``smp_first``.

A flush request, written through the register file, acts at the first tile
boundary after it reaches the slice: after the last well-frame of the tile in
progress, or at once if no tile is in progress. From then on it holds
``smp_ready`` low until the image of every tile processed so far has left on
``sto_*`` in full, and then counts a completed flush in the slice's status. As
every earlier image leaves on its own, a flush at the end of an acquisition
sends exactly the last tile's image. A ready image that no sample has touched
is kept, and the next tile to start with ``smp_first`` uses it. A flush with
no tile in progress and no image waiting to leave completes at once and sends
nothing.

Framing
-------

The input stage counts well, frame and quad. A well-frame is at a tile's first
position when the count is at quad 0, frame 0, well 0.

- After the sample-domain reset, and after a framing error, the slice is
  searching. While searching, it accepts and discards every sample with
  ``smp_first`` = 0, and the first sample with ``smp_first`` = 1 starts a tile.
  Discarded samples produce no result and change no state.
- A sample with ``smp_first`` = 0 at a tile's first position is a framing
  error. It is discarded and the slice searches.
- A sample with ``smp_first`` = 1 at any other position is a framing error. It
  is processed at the counted position, and the tile runs to its end by count,
  so every image stays whole. The slice then searches, so a sensor that
  restarted its tile is found again at its next ``smp_first``.

Each framing error adds one to the slice's framing error count. Discarded
samples while searching are not counted.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``sample_clk``
     - 1.111 ns (900 MHz)
     - slices, port registers, configuration copy, status collection
   * - ``hclk``
     - 2.0 ns (500 MHz)
     - AHB-Lite register file

The two clocks are asynchronous. In mode ``shift`` both run at 10 ns and
``scan_en`` is 1; mode ``func`` has ``scan_en`` at 0.

``sample_rst_n`` is asserted asynchronously and released through a two-flop
synchroniser in each slice and in the top. ``hresetn`` is released on an
``hclk`` edge by the AHB-Lite system, so the register file uses it directly as
a synchronous reset and answers an access in the first cycle after it. Every
other flop uses its domain's reset synchronously, because ASAP7 has no scan
flop with an asynchronous reset. Every ready and valid output, and
``sto_last``, which marks a beat only with ``sto_valid``, is gated by the
asynchronously asserted reset, so no port completes a transfer while the logic
behind it is in reset: in the slice by the synchroniser's output, so that the
raw reset reaches no register's data input, and at the top, where the gated
outputs feed no register, by ``sample_rst_n`` itself. The synchronisers' own stages and the crossings' held
data have no reset.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum
     - what it must cover
   * - ``sample_rst_n``
     - 16 ``sample_clk`` cycles
     - the reset synchroniser, the registered reset tree and the synchronous
       reset of every sample-domain pipeline
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - the register file and the hclk side of both crossings

A reset of one domain alone affects only that domain. After ``sample_rst_n``
alone, the slices lose their images, state and configuration copy. They ask
for the configuration again, get the values that the register file holds, and
start searching for ``smp_first`` once an image is loaded. After ``hresetn``
alone, the register file returns to its reset values and these are sent to the
sample domain, which applies them from the next tile's first well-frame. A
``FLUSH`` request outstanding when ``hresetn`` is asserted may or may not
reach the slices. The status copy is refilled within a few status transfers.

Configuration and status crossings
----------------------------------

Configuration crosses from ``hclk`` to ``sample_clk`` as held data with a
four-phase request and acknowledge, each synchronised by two flops. The held
data loads only when a transfer starts and is stable until its acknowledge
returns, and it has no reset, so a reset of either side during a transfer
cannot mix old and cleared bits. A transfer starts when the register file has
a change not yet sent, or when the sample domain reports that it holds no
configuration, and no transfer is in flight. The acknowledge synchronisers
have no reset, so after ``hresetn`` a transfer still in flight is seen to
finish before the next starts. The sample domain holds ``smp_ready`` low until
it has received a configuration since its last reset. So after either reset
one transfer is made, whatever the history. Status crosses back in the same way
and repeats without pause.

Ports and budgets
-----------------

Top-level buses are packed by slice: slice ``i`` owns bits ``[i*W +: W]``. The
interface specification lists every port. Port drivers are
``BUFx4_ASAP7_75t_R`` and loads 5 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - budget each way
   * - sample
     - 390 ps
   * - result
     - 450 ps
   * - state-in and state-out
     - 550 ps
   * - AHB-Lite
     - 900 ps
   * - every port in mode ``shift``
     - 3.0 ns

Every registered stage of a valid/ready bus, in the top and at the slice pins,
is a two-entry register slice with a registered ready, so a falling ready loses
no beat and a full-rate stream needs no gap.

Floorplan
---------

The slice is near-square at 52% utilisation, routed on M1 to M5 with its
supply pins on M5. The 52% is the placed utilisation: the standard cells and
taps at global placement plus the macros, over the core. The die must not
exceed 21,500 um2, and the top's 218,000 um2. Its size
follows from synthesis: 4,934 um2 of cells, grown by 7% for the scan flops,
and 5,337 um2 of macros give a core of 143.0 x 143.1 um at 52% as placed. The
clock tree, hold buffers and repair take the routed slice to about 55%. The
window halves stand as two columns of three stacked ``fakeram_256x64``, half A
on the west edge (MY, pins east) and half B on the east edge (R0, pins west),
flush with the core edge and with its south side, so every window pin faces
the logic between the columns. Three macros are 126 um high, which leaves
about 16 um of rows above the columns. The four state macros stand in two
columns beside the working set, west of the middle, with their pins towards
the logic. The lower macro of each column stands 10.8 um above the south core
edge and the upper one at the north core edge, which leaves one gap of about
64 um at mid height. The gap carries the horizontal wires that cross the
columns: window half A's buses to the quantile estimator in the middle, and
the working set's wires to the east half of the slice (swapper, result stage
and bus pins). With a gap of 21.6 um between two macros at mid height, those
wires wound around the macros, and the globally routed slice missed setup by
166 ps. Every macro stands at a y that
is a multiple of the M4 pitch (0.048 um), so that its M4 pins lie on tracks,
and stacked window macros keep 0.288 um apart. The bus pins leave the south edge between the columns in the order
sample, result, state-in, state-out from west to east. Clock, reset, scan,
``cfg_*`` and ``sts_*`` use the north edge. During global placement a strip of
3 um at half density along the macro pin edges and the south edge keeps room
for the hold and transition buffers of the later ECO.

The top is 641.7 x 331.6 um (1.94:1), routed on M1 to M7 with its grid on M6
and M7 over the slices. The eight slices (145.2 x 145.3 um each with their
margin) stand in two rows of four, all R0, with channels of at most 12 um:
column ``c`` holds slice ``2c`` in the north row and ``2c+1`` in the south row.
A slice's x is a multiple of 0.432 um, which is both a multiple of the site
width and of the M5 track pitch, so that its M5 pins meet the top's tracks,
and every channel is rounded down to that grid (11.6 to 12.0 um). A south
strip of 16.2 um holds the port register slices next to the south-edge pins,
which run in slice order, each slice's sample, result, state-in and state-out
buses from west to east. A north strip of 10.8 um holds the register file and
the synchronisers, under the AHB-Lite, clock, reset and scan pins.

Clock trees and scan
--------------------

The slice's tree is built from ``BUFx12f`` at the root and ``BUFx4``,
``BUFx6f`` and ``BUFx12f`` below it, with its wires on M4 and M5. The tree
builder would put the ten macros on a tree of their own, clocked well ahead of
the registers that drive them, so their clock pins leave the net before the
tree is built. Each macro then gets a ``BUFx12f`` at its clock pin, fed from
the input of the leaf that clocks most of its launching registers. A macro
that this clocks late takes its feed one level up the tree at a time while
that makes it earlier, and one that is then early gets ``BUFx4`` delay
buffers in front of its own. A feed leaves its branch at the branch's pin
nearest the macro and runs with a ``BUFx12f`` every 40 um, so that no clock
wire runs unbuffered across the core. Each macro is clocked within 20 ps of
the mean of its launching registers (design review, R7). Hold is repaired at
SS and FF with a margin of 10 ps, with the kit's delay cells allowed as hold
buffers.

The slice's timing view carries its tree's insertion delay on the clock pin,
timed from the routed slice's extracted parasitics and without a driving cell
at the clock port (``min_clock_tree_path`` and ``max_clock_tree_path``). The
top's tree is placed from the floorplan. A root buffer under the clock pin
drives a trunk of ``BUFx12f`` every 80 um down the vertical channel below
it, and matched branches along the south strip reach eight taps, two under
each column of slices. A ninth tap beside the root serves the north strip.
Below each tap hang the register slices' clock gates (``ICGx5``) and one
buffer for the registers that no gate clocks, and the tree builder makes only
the local trees below taps and gates. The slices have a tree of their own,
along the north strip to the north row's pins and along the row channel to
the south row's, with a buffer beside each pin. The tree is then balanced by
delay buffers at the inputs of its branches: each group of registers (a gate's,
the free registers', or a slice's, counted at its pin plus the mean of its
view's insertion delay) is brought to the latest group, with the delay shared
where branches meet. The slices' registers and the top's then lie level,
and the sample-clock skew across the hierarchy must be within 100 ps at SS
and FF, measured flat. The
synchronised reset runs along the same trunk to the south strip, with its
inverters copied beside each tap's share of their loads, and is timed as
data.

Every flop is a scan flop except the synchroniser stages. The chains are
stitched by location after global placement: four chains in each slice, of
1,590 or 1,591 flops, and in the top one chain for each clock domain on
``scan_in[32]`` (``sample_clk``) and ``scan_in[33]`` (``hclk``), after the
slices' 32 chains. ``SDFHx1`` has only an inverted output, so each stage
inverts. In mode ``shift`` every port has 3.0 ns each way.

Size
----

.. list-table::
   :header-rows: 1

   * - level
     - plan
     - first synthesis
     - now
   * - ``blt_slice``
     - 23,000 cells
     - 38,672 cells, on an early RTL
     - 31,578 cells at ``RANK_COMPARATORS`` = 64
   * - ``zouk_blt``, its own cells
     - 13,000 cells
     - 23,303 cells
     - 17,276 cells

The slice stands 37% over its plan and the top 33% over its. In the slice, the
working set's 2,048 bits of state registers with their read trees take about
7,300 cells and the quantile estimator about 7,500; the estimator grows by
less than 10% from 64 to 128 comparators, because doubling the comparators
halves the phases and so shrinks the shared operand and rank-counter muxes.
``RANK_COMPARATORS`` is therefore 64, the size in the accepted range nearest
the plan, with 8 phases a window and eight windows a quad in exactly the 64
cycles of the quad. In the top, the 32 register slices hold 5,040 data flops,
which the plan's 5,000 cells for them could not cover. Their data registers
load through clock gates, which took the top from 23,303 to 17,276 cells. The
eight slices and the top make about 270,000 cells as synthesised, against the
planned 197,000.

Port budgets of the slice
-------------------------

One slice master serves all eight places, so its port budgets follow from the
farthest place. The top registers every bus once in its south strip. A slice of
the south row meets that register across the strip, while a slice of the north
row runs its buses along the row channel and down the vertical channel to its
west, up to about 350 um of wire with repeaters in the channels. Each budget
splits the 1,111 ps cycle between the top's register and wire on one side and
the slice's pin logic on the other, both counted from the mean clock arrival at
the slice's registers.

The outside part was timed at SS on a placed test path: a flop, 350 um of wire
with the kit's average signal RC, three ``BUFx12f`` repeaters and a flop.

.. list-table::
   :header-rows: 1

   * - part of the outside path
     - at SS
   * - clock to output and 350 um of repeated wire, RVT
     - 370 ps
   * - the same, LVT
     - 300 ps
   * - late derate of 5%
     - 20 ps
   * - skew between the top's and the slice's registers
     - up to 100 ps
   * - fan-out of a ready bit over a 129-bit register slice
     - about 100 ps

.. list-table::
   :header-rows: 1

   * - direction
     - outside (SDC delay)
     - left inside the slice
   * - into the slice
     - 550 ps
     - 528 ps
   * - out of the slice
     - 700 ps
     - 378 ps

An input arrives after the top's register and wire (370 ps), the derate
(20 ps) and the skew (100 ps), 490 ps in all, which is rounded up to 550 ps
for detours around the slices. The slice then has 1,111 - 33 - 550 = 528 ps
from the pin to its register, which covers the fan-out of ``res_ready`` and
``sto_ready`` over the output register slices. An output needs the wire without
the top's clock to output (about 270 ps with the derate), the fan-out of the
ready bit in the top's register slice, its setup and the skew, about 500 ps,
which is rounded up to 700 ps because the slice drives its outputs from
registers through at most the reset gate and a port buffer (about 150 ps at
SS). The minimum delays are 0 ps each way. The same budgets hold for the
``cfg_*``, ``sts_*`` and scan ports on the north edge, and every port has
3,000 ps in mode ``shift``.

At placement, before the clock tree and with estimated wires, the slice meets
both budgets with 152 ps to spare on its worst input (``sto_ready``) and 121 ps
on its worst registered output (``smp_ready``). These figures are estimates
until the slice is routed and extracted.

Latency
-------

Sample in to result out passes the top's input register, the slice's S0 to S4,
the result stage and its FIFO, the slice's output register and the top's
output register. The limit of 11 cycles, from a sample accepted at the top's
port to its result valid there, holds with ``res_ready`` high and the result
FIFO empty. A stall of the result stream adds the FIFO's occupancy.
