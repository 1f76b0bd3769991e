Buffer room at the slice's macro pins and port registers
========================================================

The slice floorplan keeps room for the later hold and transition buffers with
partial placement blockages (50% density, 3 um wide) along the pin edges of
the window and state macros and along the south edge. After the first
placement the detailed placer's check failed:

::

   [WARNING DPL-0004] Placed in rows check failed (1466).
   [ERROR DPL-0033] detailed placement checks failed.

The 1,466 cells were the taps and end caps inside the partial blockages: the
detailed placer treats every blockage as a hard one. With the blockages
removed in a scratch copy, check_placement passed. The global placement stage
now removes them once the global placer has spread the cells, so the room is
kept by the placement itself and the legaliser sees none.
