RTL freeze
==========

The RTL of both levels is frozen at commit fc88970. From that commit on, a
change under ``rtl/`` needs a reason from a report, a review or a failing
test, named in its commit message, and coverage is part of CI.

The last change before the freeze came from the four-state simulation of the
synthesised netlists, which reported the state-out stream's last flag unknown
from reset on:

::

   unknown: sto_last in 865 cycles, first in cycle 1 after reset
   FOURSTATE FAIL blt_slice

The flag travels in the register slice's data word, which has no reset. The
slice and the top now drive ``sto_last`` low while ``sto_valid`` is low, as
the interface specification states, and both levels pass the same run.

At the freeze, the bench passes all ten runs at both levels, coverage reaches
100% of lines and branches at both levels, and the mutants are caught as follows (``signoff run
--only lock,design,bench,mutants,coverage`` at fc88970).

.. list-table::
   :header-rows: 1

   * - level
     - mutants caught
     - in control logic
   * - ``blt_slice``
     - 30 of 30
     - 19 of 20
   * - ``zouk_blt``
     - 29 of 30
     - 19 of 20

Changes after the freeze
------------------------

e2f6b5b, from the crossing check of the routed slice (``signoff run`` at
836496b):

::

   fail reset/sample_rst_n: sample_rst_n to sts_tile_out: stage 1 of 2 (sts_tile_out)
   must feed one flip-flop of its own clock and nothing else, and feeds scan_out[2], sts_tile_out, ...

The raw reset gated the slice's ``smp_ready``, ``res_valid``, ``sti_ready``
and ``sto_valid`` and, through the accept logic, reached the data inputs of
``open_tiles`` and ``sts_tile_out``. The slice's ports now close on its
synchronised reset, which rises at once with the raw reset and falls two
edges after its release. The unit benches of both levels and ``signoff run
--only lock,design,bench,mutants,coverage`` on the slice pass on it (30 of 30
mutants and 19 of 20 in control logic caught, as before).
