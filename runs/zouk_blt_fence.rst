Top placement with a fenced south strip
=======================================

The first placement of ``zouk_blt`` fenced the port register slices into the
south strip (a region with a group of 5,136 registers) and placed
timing-driven. The placer did not converge:

::

   5670 |   0.8575 |  1.374680e+07 |   +0.00% |  7.67e+32 |
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

After 28 minutes at 8 threads the overflow had stayed near 0.86. Placed
without timing, the same fence converged only to an overflow of 0.18 in 21
minutes, with 6,793 of 19,958 cells left over the slices and a total wire
length of 10.2 m; repair_design then inserted over 128,000 buffers.

Without the fence the placer converged in 360 iterations (2 minutes), both
timing- and routability-driven, with a wire length of 0.48 m, but only 2,779
of the 5,136 port registers then lay in the south strip: those of the north
slices sat in the row channel, up to 181 um from the south edge.

The fence was removed from the floorplan. After the first placement the
global placement stage now moves every port register into the strip at its
own x, holds it there with two levels of its next-state logic, and places the
rest again incrementally. All 5,136 registers then lie in the strip. Holding
the registers alone left one path 27 ps short (``sto_ready[0]`` to
``g_port[0].u_sto.out_valid``), whose gates the placer had left halfway to
the slice; with their logic held, the top met timing after placement with
20 ps to spare.

.. list-table::
   :header-rows: 1

   * - placement
     - iterations
     - overflow
     - wire length
     - time at 8 threads
   * - fenced, timing-driven
     - 5,670, diverged
     - 0.86
     - 13.7 m
     - 28 min
   * - fenced, plain
     - 4,990
     - 0.18
     - 11.2 m
     - 21 min
   * - no fence, timing-driven
     - 360
     - 0.10
     - 0.48 m
     - 2 min
   * - no fence, then registers held in the strip
     - 357, then incremental
     - 0.10
     -
     - 3 min
