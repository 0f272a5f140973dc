Trial synthesis and the choice of TAPS
======================================

The first whole RTL was synthesized at the slow corner with registers
kept as written, at TAPS = 12 as planned and again at TAPS = 8, from the
commit that added the RTL of every unit. Both runs used the same
constraints and four threads.

============  =======  =========  ============  ==========================
TAPS          Cells    Registers  Area mm2      Synthesis estimate of WNS
============  =======  =========  ============  ==========================
12            57,601   9,930      2.020         -0.99 ns
8             48,773   8,724      1.891         -1.02 ns
============  =======  =========  ============  ==========================

Area includes the 1.079 mm2 of the thirteen macros. The design is far
above the planned 32,000 cells at any TAPS from 8 to 16, so TAPS = 8, the
nearest, was chosen. Neither padding nor cutting the function was
considered. The registers explain most of the excess:

============================================  =========
Register group                                Flip-flops
============================================  =========
window, pixels and luma (4 x 8 x 40)          1,280
window tap select and lane bundles            1,200
sequencer queue, sweeps and issue             930
taps carried beside the coefficient read      720
kernel partial products and sums              about 970
============================================  =========

At 12 taps one lane was about 14,300 cells and at 8 taps about 11,300.
The 8-tap kernel is the 2 x 2 core and one neighbour on each side, in
pairs opposite each other about the kernel's centre, so the tap list of
the interface document was reordered to make the first eight symmetric.

The worst synthesis path ran from the window's luma registers to the
classifier's gradient sums. It met at placement (run 3), where the
estimate of wires replaces the fan-out model.
