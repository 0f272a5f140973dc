First routed run and the whole sign-off
=======================================

Run 5 took the design of run 4 through clock trees, routing and GDS on
the first estimated core (2,360.16 x 1,572.48 um) with eight threads, and
ran the whole sign-off on it in both modes and at the slow, typical and
fast corners. The sign-off took 70 minutes, 4,218 s of it in DRC with the
kit's extra rules.

Flow
----

==============  ==============  ======================  ==================
Stage           Setup, slow     Hold, fast / slow       Other
==============  ==============  ======================  ==================
clock tree      +0.600 ns       +0.100 / +0.111 ns      leaves of 7 sinks
global route    +0.354 ns       +0.090 / +0.153 ns      no edge over its
                                                        real tracks
detailed route  n/a             n/a                     0 violations after
                                                        the second pass
final           +0.387 ns       +0.050 / +0.077 ns      0 antenna, 0 DRC
==============  ==============  ======================  ==================

The flow's slacks use its own extraction. The first sign-off check of the
routed design read setup at -0.195 ns on ``u_table_port.access_index[0]``
to ``tbl_hold_rdata[35]``, which the flow had at +0.341 ns: the sign-off's
slow corner has 12% more wire RC than the flow's. Post-route repair then
kept a margin of 0.35 ns, and the sign-off's setup came to +0.172 ns.

The platform's Liberty of the 256x64 and 256x48 SRAMs gives the read
data's capacitance limit as 6.4e-14 in a unit of pF, and repair reported
the limit "still not met at 652 driver(s)". The kit's copies give 0.064
and differ in nothing else, so the flow and the sign-off read the kit's.

Sign-off
--------

::

    PASS  bench        13 of 13 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    10 of 10 items passed
    PASS  drc          3 of 3 items passed, 4218 s
    PASS  lvs          12 of 12 items passed
    PASS  slack        39 of 39 items passed
    ERROR ir           1 of 2 items passed, 825 s
            error drop/VDD: power.sources: ['TopMetal1', 34.44, 25.2] lies on no wire of VDD
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL udc_remap (not signed off): 28 passed; failed: ir, record

=============================  ============
Figure                         Run 5
=============================  ============
setup slack, func, slow        +0.172 ns
hold slack, func, fast         +0.058 ns
clock latency                  1.964 ns
clock skew                     0.823 ns
port register skew             0.362 ns
clock slew at typical          126 ps
power, workload                87.4 mW
static drop, VSS               0.09%
DRC markers                    0
placed cells                   61,613
utilization of the core        57.9%
=============================  ============

The feed-point generator had taken a short VDD segment of TopMetal1 near
the die's corner for a whole strap. It now lists a point only where a
strap runs under the chip's TopMetal2 strap, and ``--only ir`` then gave
0.092% on VDD and 0.090% on VSS. The ``record`` check needs the figures
of a whole run committed in ``runs/signoff.csv``.

The memories are clocked about 0.45 ns ahead of the flops (SRAM mean
1.47 ns, flop mean 1.92 ns at slow), as the tree builder's timing-driven
skew placed them. The read data, 5.4 ns after the clock, gets more of the
period, and the address and enables, with some 5 ns to spare, meet the
SRAMs' hold of up to 1.2 ns with fewer delay cells.

Not run: the stricter antenna deck on the GDS, density fill.
