Zouk-BLT interface specification
================================

This is what is seen at the ports and registers of ``zouk_blt`` and of its
hardened slice ``blt_slice``. Processing, formats and timing rules are those of
the design specification. All valid/ready buses follow the usual rule: a beat
moves on a rising edge of ``sample_clk`` where both valid and ready are high,
valid and the payload do not change while valid is high and ready is low, and
ready may depend on nothing but registers.

Top level ``zouk_blt``
----------------------

Buses are packed by slice: slice ``i`` owns bits ``[i*W +: W]`` of a bus of
``8*W`` bits.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``sample_clk``
     - in
     - 1
     -
     - sample clock, 1.111 ns
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 2.0 ns
   * - ``sample_rst_n``
     - in
     - 1
     - async
     - sample-domain reset, active low
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB-Lite reset, active low, released on an ``hclk`` edge
   * - ``scan_en``
     - in
     - 1
     -
     - 1 in mode ``shift``, 0 in mode ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 34
     -
     - scan chains: bits ``4*i`` to ``4*i+3`` are slice ``i``'s, bit 32 the top's
       ``sample_clk`` chain, bit 33 its ``hclk`` chain
   * - ``smp_valid``, ``smp_ready``, ``smp_first``
     - in, out, in
     - 8 each
     - ``sample_clk``
     - sample stream handshake, and the mark of a tile's first well-frame
   * - ``smp_data``
     - in
     - 192
     - ``sample_clk``
     - per slice, channel 0 in bits 11:0 and channel 1 in bits 23:12
   * - ``res_valid``, ``res_ready``
     - out, in
     - 8 each
     - ``sample_clk``
     - result stream handshake
   * - ``res_data``
     - out
     - 256
     - ``sample_clk``
     - per slice, the result word below
   * - ``sti_valid``, ``sti_ready``, ``sti_last``
     - in, out, in
     - 8 each
     - ``sample_clk``
     - state-in stream handshake, and the mark of an image's beat 511
   * - ``sti_data``
     - in
     - 1024
     - ``sample_clk``
     - per slice, one 128-bit beat of a tile image
   * - ``sto_valid``, ``sto_ready``, ``sto_last``
     - out, in, out
     - 8 each
     - ``sample_clk``
     - state-out stream handshake, and the mark of beat 511, low while
       ``sto_valid`` is low
   * - ``sto_data``
     - out
     - 1024
     - ``sample_clk``
     - per slice, one 128-bit beat of a tile image
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite subordinate inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``hclk``
     - AHB-Lite subordinate outputs

Result word
~~~~~~~~~~~

One result word leaves for every processed well-frame, in order of arrival.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 12:0
     - channel 0 corrected sample ``dev``, two's complement
   * - 13
     - channel 0 pulse flag
   * - 26:14
     - channel 1 corrected sample
   * - 27
     - channel 1 pulse flag
   * - 29:28
     - well within the quad (``w``)
   * - 30
     - first frame of a visit (``f`` = 0)
   * - 31
     - first well-frame of a tile (quad 0, ``f`` = 0, ``w`` = 0)

Stream behaviour
~~~~~~~~~~~~~~~~

- ``smp_ready`` is low while the sample domain is in reset, until the slice
  holds a configuration and a complete image, at a tile boundary where no half
  is ready, during a flush, and while the result stream could not take every
  sample in flight. No accepted sample is ever lost, and each processed
  well-frame gives exactly one result word.
- The state-in stream carries whole images in the order of their tiles. A
  beat is written only into a free half, so ``sti_ready`` is low while both
  halves hold tiles that have not left. ``sti_last`` on a beat other than 511,
  or missing on beat 511, counts an image error for that beat; the beat count,
  not ``sti_last``, decides where an image ends.
- Once ``smp_ready`` or ``sti_ready`` is due to fall, the register slices on
  the way take up to two well-frames or beats at the slice's ports, and four
  at the top's, before it falls.
- The state-out stream carries one whole image for every tile processed, in
  order, and nothing for a half that never held a tile.
- With ``res_ready`` and ``sto_ready`` held high, a slice accepts one
  well-frame in every cycle across tile boundaries when beat 511 of the next
  image is taken at least 11 cycles before the last well-frame of the tile in
  progress, both counted at the same level's ports.
- With ``sti_valid`` and ``sto_ready`` held high, a swap moves one beat each
  way in every cycle, from the first state-out beat of an image to its last.

AHB-Lite register file
~~~~~~~~~~~~~~~~~~~~~~

The register file answers with no wait states: ``hreadyout`` is always 1 and
``hresp`` always 0 (OKAY). A transfer is taken in its address phase when
``hsel``, ``hready`` and ``htrans[1]`` are high. A write takes effect at the
end of its data phase, and only with ``hsize`` = 2 (word); other sizes are
ignored. A read returns the whole word whatever its size, so a read right after
a write to the same register returns the written value. ``haddr[1:0]`` is
ignored. Unlisted addresses and unlisted bits read 0 and ignore writes. The register file answers
a transfer whose address phase is the first cycle after ``hresetn`` rises.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x000
     - ``ID``
     - 31:0
     - RO
     - 0x5A424C54
     - identifies the block
   * - 0x004
     - ``CONFIG``
     - 4:0 ``RANK``, 10:8 ``SHIFT``, 23:16 ``K``
     - RW
     - ``RANK`` 8, ``SHIFT`` 4, ``K`` 0x90
     - ``R``, ``S`` and ``K`` for every slice
   * - 0x008
     - ``VMIN``
     - 15:0
     - RW
     - 0x0010
     - variance floor, 12.4
   * - 0x00C
     - ``CONTROL``
     - 0 ``FLUSH``, 1 ``CFG_BUSY``, 2 ``CFG_HELD``
     - W1 / RO
     - 0
     - writing 1 to ``FLUSH`` requests a flush of every slice, and ``FLUSH``
       reads 1 until that request has reached the sample domain. ``CFG_BUSY``
       reads 1 while a configuration change or flush is not yet in the sample
       domain, and while a configuration transfer is in flight, which includes
       a sample-domain reset and the transfer after it. Every word write to
       ``CONFIG`` or ``VMIN`` counts as a change. ``CFG_HELD`` reads 1 when
       the sample domain holds a configuration.
   * - 0x100 + 4i
     - ``STATUS[i]``
     - 15:0 ``TILES``, 23:16 ``FLUSHES``, 27:24 ``FRAME_ERR``,
       31:28 ``IMAGE_ERR``
     - RO
     - 0
     - slice ``i``: images sent out (wraps), flushes completed (wraps),
       framing errors and image errors (each saturates at 15)

The status counters live in the sample domain and are cleared by
``sample_rst_n``. The register file holds a copy, cleared by ``hresetn``, which
each status transfer renews with a snapshot of all eight slices taken in one
``sample_clk`` cycle. At the stated clock periods a read returns a snapshot at
most 40 ns old. No transfer runs while the sample domain is in reset, and the
copy keeps its last snapshot. For 50 ns after either reset ends, a read may
return a snapshot taken before that reset.

Slice ``blt_slice``
-------------------

The slice has the top's stream ports without packing (``smp_data[23:0]``,
``res_data[31:0]``, ``sti_data[127:0]``, ``sto_data[127:0]``), ``sample_clk``,
``sample_rst_n``, ``scan_en``, ``scan_in[3:0]`` and ``scan_out[3:0]``, and the
following sample-domain ports to the top.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``cfg_valid``
     - in
     - 1
     - the top holds a configuration; the slice accepts no sample while it is 0
   * - ``cfg_rank``, ``cfg_shift``, ``cfg_k``, ``cfg_vmin``
     - in
     - 5, 3, 8, 16
     - ``R``, ``S``, ``K`` and ``VMIN``; they change only when a configuration
       transfer lands
   * - ``cfg_flush``
     - in
     - 1
     - a one-cycle request for a flush
   * - ``sts_tile_out``
     - out
     - 1
     - one-cycle pulse when beat 511 of an image leaves on ``sto_*``
   * - ``sts_flush_done``
     - out
     - 1
     - one-cycle pulse when a flush completes
   * - ``sts_frame_err``
     - out
     - 1
     - one-cycle pulse for each framing error
   * - ``sts_image_err``
     - out
     - 1
     - one-cycle pulse for each image error

The tile start is the cycle in which a tile's first well-frame is accepted
at the slice's sample port. The slice copies ``cfg_*`` in that cycle, and the
whole tile, including the baselines that its blocks produce after it ends, is
processed with that copy. Thresholds are formed from the copy and the variance
at each frame, so no threshold from an earlier configuration survives into a
tile.

A flush is pending from the cycle after ``cfg_flush`` until the first cycle in
which the slice is at a tile boundary and the image of every tile that it has
started has left on ``sto_*``. It completes in that cycle, and
``sts_flush_done`` is high in the next one. That is the second cycle after the
one in which beat 511 of the last image is taken, or after the request itself
when no tile is in progress and no image is waiting to leave. While a flush is
pending at a tile boundary, no well-frame leaves the slice's pin register,
neither one that would start a tile nor one that would be discarded, and
``smp_ready`` is low from the next cycle on. A tile whose first well-frame
still waits in the pin register does not hold up a flush. That tile is
processed after the flush, with the configuration copied when its first
well-frame was accepted.

Every ``sts_*`` output is registered. ``smp_ready``, ``res_valid``,
``sti_ready``, ``sto_valid`` and ``sto_last`` are gated by the reset at both
levels: in the
slice by its synchronised reset, which rises at once with ``sample_rst_n`` and
falls two edges after its release, and at the top by ``sample_rst_n`` itself.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - baseline write and quad write-back of one state entry
     - both land: the write-back masks the baseline field and the baseline
       write masks the rest, so the order is free
   * - swap-out and swap-in of one entry
     - the entry is read for ``sto_*`` before ``sti_*`` may overwrite it, so the
       old tile always leaves whole
   * - prefetch of quad 0 of the ready half and the swapper
     - the ready half's swap-in has ended, so no macro is shared
   * - AHB write while a configuration transfer is in flight
     - the register changes at once; a second transfer follows with the latest
       values, and the sample domain ends with them
   * - several AHB writes within one transfer
     - only the last values are sure to reach the sample domain; intermediate
       values may never apply
   * - configuration landing in the cycle a tile starts
     - either the old or the new configuration applies to that tile (the order
       is free, as the clocks are asynchronous); the next tile has the new one
   * - ``FLUSH`` written while ``CONTROL.FLUSH`` reads 1
     - the writes merge into one request to the slices
   * - ``FLUSH`` written after ``CONTROL.FLUSH`` reads 0 again
     - a new request, which reaches every slice as ``cfg_flush``
   * - ``cfg_flush`` while the slice's own flush is pending, up to and
       including the cycle in which it completes
     - merged into that flush: one ``sts_flush_done`` pulse and one count in
       ``FLUSHES``. This holds after the tile's last well-frame until its
       image has left, and requests in consecutive cycles always merge, even
       where the first completes at once
   * - ``cfg_flush`` after the slice's flush has completed
     - a flush of its own
   * - flush request and a tile in progress
     - the flush waits for the tile's last well-frame and for that image to
       leave, and the next tile waits for the flush
   * - flush request with a ready, untouched image
     - the image is kept for the next tile
   * - ``smp_first`` against the count
     - as the framing rules of the design specification
   * - status read and status transfer
     - each read returns one whole snapshot of all slices
   * - AHB access in the first cycle after ``hresetn`` rises
     - taken and answered as at any other time
   * - a sample offered in the first cycle after ``sample_rst_n`` rises
     - not accepted: ``smp_ready`` is low until the slice holds a configuration
       and an image
