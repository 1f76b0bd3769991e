# The slice's clock-tree nets whose global-route estimate reads over this at
# SS get a buffer in front of their far loads at global route
# (eco/clock_split.tcl). The routed slice of 0db9ee5 and 95538e6 had
# clkbuf_leaf_21_sample_clk/A at 96.6 ps at SS on its sign-off parasitics
# (114.8 ps in the global-route estimate), 59 um from its BUFx12f driver
# clkbuf_1_0__f_sample_clk, against the production stepping's 90 ps that its
# ECO may not repair on the tree; the estimate read 72 to 77 ps at the next
# tree pins, which routed at 70 to 72 ps. With the split, tried on the slice
# of 95538e6, that pin read 83.7 ps (runs/blt_slice_clock_split.rst).
set clock_split_limit 100
# The clock port's net stays as the tree builder left it: 101 um of wire
# from the port to the root buffer clkbuf_0_sample_clk, whose input read
# 88.9 ps at SS (90.2 ps with the split above). A buffer in front of the
# root alone, and a buffer in front of each of the port's two loads, both
# left the closure round's route with router markers (154 and 71) that
# three passes did not clear, so that the closure kept the routed layout
# with 10 slew and capacitance misses (runs/blt_slice_clock_split.rst)
set clock_split_ports 0
# The root buffer clkbuf_0_sample_clk, 101 um from the clock port, moves to
# within this distance of it, across the port's north edge, ahead of the
# split above. Tried on the slice of 95538e6 with the root at (60.0, 90.0):
# its input read 73.9 ps at SS on the own extraction, the slice's worst
# clock pin 81.9 ps (runs/blt_slice_clock_split.rst).
set clock_root_distance 75
