Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported the faults they could show. A second reading of the
plan against the requirements added R11 to R15. Each row gives the failing
case, its severity, the fix, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The halves swapped only after the last tile's write-backs and baseline
       writes, so the next tile's first sample came 7 to 24 cycles late, 0.975
       to 0.993 well-frames per cycle against 1.0.
     - serious
     - Four half states (filling, ready, active, draining); quad 0 of the next
       tile is prefetched from the ready half during quad 15, and the old half
       drains on its own.
     - bench run ``workload`` (``FIGURE well_frames_per_cycle``, goal at least
       1.0 over three tile boundaries); the slice bench's workload case at
       ``RANK_COMPARATORS`` 64 and 128
   * - R2
     - A singly registered ready let a beat fall into a full register when
       ready fell, so a 512-beat image left as 511 beats.
     - serious
     - Every registered stage of a valid/ready bus is a two-entry register
       slice with a registered ready.
     - bench run ``stalls``; register slice unit bench
   * - R3
     - A toggle handshake reset on both sides copied nothing after
       ``sample_rst_n`` alone when an even number of writes had been made.
     - serious
     - Four-phase request and acknowledge with reset-free synchronisers; a
       transfer whenever the sample domain holds no configuration; ``smp_ready``
       low until it does.
     - bench run ``resets``; crossing unit bench
   * - R4
     - A registered ready stayed high into a reset edge and lost a sample; a
       register file behind a reset synchroniser missed the first access after
       ``hresetn``.
     - serious
     - Ready and valid outputs gated by the raw reset; the register file uses
       ``hresetn`` directly as a synchronous reset. After RTL freeze the
       slice's outputs moved to its synchronised reset, which asserts at the
       same moment, since the crossing check found the raw reset in the
       slice's accept logic.
     - bench run ``resets``
   * - R5
     - With integer variance and floor rounding, quiet wells drifted to zero
       variance and then flagged every non-zero deviation.
     - serious
     - Variance in 12.4 fixed point with a floor ``VMIN``; see R11 for the
       update's rounding. The midrange and the block value round to nearest,
       since floors under a lower quantile left the baseline one count low and
       the variance 80% high at 1 LSB.
     - model tests of quiet wells; bench run ``quiet``
   * - R6
     - Three back-to-back macro pairs along one edge needed 128.3 um before
       any channel, so the core grew to 146 um and utilisation fell to 39%.
     - serious
     - Window halves as two full-height columns of three macros on the west
       and east edges, pins facing inward.
     - first placed slice; floorplan check in CI
   * - R7
     - Macros clocked up to 100 ps after their drivers would need about ten
       hold buffers per input, 20% of cell area.
     - minor
     - Macros clocked from the register tree within about 20 ps of their
       drivers; macro inputs fixed for hold with 10 ps of margin.
     - hold-buffer share and macro clock skew after clock tree synthesis
   * - R8
     - Half a tile per slice leaves no margin at exactly 900 MHz.
     - minor
     - Sample clock timed at 1.111 ns (900.09 MHz).
     - timing sign-off at 1.111 ns
   * - R9
     - After a result stall the FIFO keeps its occupancy and the latency stays
       above the limit.
     - minor
     - The latency limit is stated with ``res_ready`` high and the FIFO empty.
     - bench run ``workload`` (``FIGURE latency_cycles``)
   * - R10
     - When the input stopped after a tile, its state never reached
       ``sto_*``.
     - minor
     - Every tile's image leaves after its last well-frame; a flush request
       reports when the last image has left.
     - bench run ``flush``; model tests of flush
   * - R11
     - With the update rounded by a constant half, at ``S`` = 7 an update
       rounds to zero whenever the difference is under 4, so a variance of
       3.94 never falls towards the noise variance and pulses of 4 and 5 counts
       are missed.
     - serious
     - A pseudo-random dither of ``S`` bits from a 16-bit LFSR replaces the
       constant half, so the mean update is exact.
     - model test of the stalled rounding; bench run ``quiet``
   * - R12
     - After ``sample_rst_n`` alone with the sensor streaming mid-tile, the
       slice counted from quad 0 and stayed misaligned for good.
     - serious
     - After reset and after a framing error the slice discards samples until
       ``smp_first``; the outcome of every mismatch is specified.
     - model tests of framing; bench run ``framing``
   * - R13
     - A flush that acted on a pause could save a half-processed tile or send
       the wrong half.
     - serious
     - A flush acts only at a tile boundary and waits for every processed
       tile's image; an untouched ready image is kept.
     - model tests of flush; bench run ``flush``
   * - R14
     - ``hresetn`` during a configuration transfer cleared the held data while
       the sample domain captured it, loading a mixture of old and reset values.
     - serious
     - Held data loads only when a transfer starts and has no reset; the
       acknowledge synchronisers have no reset either.
     - crossing unit bench; bench run ``resets``
   * - R15
     - Thresholds of quad 0 formed at prefetch carried the previous
       configuration into a new tile.
     - serious
     - The tile start copies the configuration; thresholds are formed from
       that copy at each frame.
     - model tests of configuration; bench run ``config``
