# 150 MHz speed grade of the base outline

# Repair setup to 0.3 ns at every stage. With the 0.05 ns margin of the 138 MHz grade the west input path kept a
# buf_1 driving 140 fF and closed at +0.074 ns, and builds of nearly the same tree have differed by 0.3 ns
set setup_margin 0.3
set routed_setup_margin 0.3

# Keep twice the routed hold margin. The flow's fast-corner check read 36 ps more hold than the sign-off on the
# write data into the line buffers, which then kept +0.018 ns
set routed_hold_margin 0.1
