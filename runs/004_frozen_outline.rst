RTL freeze and the whole sign-off on the frozen outline
========================================================

Run 6 is the design at RTL freeze (commit b6564e6) on the outline derived
from it: 949,619 um2 of standard cells with scan flops and 1,079,302 um2
of macros fill 48.02% of a 2,517.60 x 1,678.32 um core. The flow ran from
synthesis to GDS with eight threads in about four minutes, and the whole
sign-off, started with ``--record``, took 67 minutes (3,986 s of it in
DRC with the kit's extra rules).

Flow
----

==============  ==============  ======================  =====================
Stage           Setup, slow     Hold, fast / slow       Other
==============  ==============  ======================  =====================
placement       +0.409 ns       -0.689 ns, ideal clock  49.5% of the core
clock tree      +0.682 ns       +0.100 / +0.106 ns      leaves of 7 sinks
global route    +0.431 ns       +0.062 / +0.137 ns      712 tracks over the
                                                        reduced capacity on
                                                        162 edges, none short
                                                        of real tracks
detailed route  n/a             n/a                     25,856 violations
                                                        after the first pass,
                                                        0 after the second
final           +0.486 ns       +0.051 / +0.070 ns      0 router violations,
                                                        0 antenna by the
                                                        flow's check
==============  ==============  ======================  =====================

Sign-off
--------

::

    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed, 3986 s
    PASS  lvs          12 of 12 items passed, 1450 s
    PASS  ir           2 of 2 items passed, 1046 s
    FAIL  antenna      0 of 1 items passed, 217 s
            fail nets: 1 nets break an antenna rule: net2171 on Metal3 at
            u_coef_bank_0.g_lane_0.u_coef_0_lo.u_mem/A_ADDR[3] (ratio 331.41, at most 200.00)
    SIGNOFF FAIL udc_remap (not signed off): 28 passed; failed: antenna;
    not applicable: frozen, rebuilt, levels, faults, record

The run started before the antenna row stood in ``signoff/pending``; with
it there, the same results give SIGNOFF OPEN.

==================================  ==============  ==============
Figure                              Run 5           Run 6
==================================  ==============  ==============
core                                2,360 x 1,572   2,518 x 1,678
                                    um              um
utilization of the core, placed     57.9%           50.7%
setup slack, func, slow             +0.172 ns       +0.195 ns
hold slack, func, fast              +0.058 ns       +0.036 ns
hold slack, shift, fast             +0.062 ns       +0.065 ns
clock latency                       1.964 ns        1.962 ns
clock skew                          0.823 ns        0.453 ns
port register skew                  0.362 ns        0.209 ns
clock slew at typical               126 ps          99 ps
static drop, VDD / VSS              n/a / 0.09%     0.08% / 0.11%
power, workload                     87.4 mW         88.6 mW
DRC markers                         0               0
antenna nets                        0               1
placed cells                        61,613          60,895
==================================  ==============  ==============

The antenna net is the address bit 3 of lane 0's low coefficient memory,
routed on Metal3 into the macro's pin. The flow repairs antennas at
global routing with a ratio margin of 10% and its own check after
detailed routing found none, so the sign-off's check counts this net
differently. The next run repairs with a margin of 30%, as the tool notes
advise, and repeats the check and repair after detailed routing.

Project checks
--------------

``make signoff-checks`` with the sign-off's slow parasitics:

===============================================  ==========================
Check                                            Result
===============================================  ==========================
floorplan, scan and starting utilization         pass, 48.02% at the
                                                 floorplan
memory reset cones                               pass
scan shift, all eight chains of the routed       pass, 8,965 flops
netlist
four-state outputs after reset, synthesized and  pass
routed netlists
latency from the completing read                 pass, 19 clocks at most
clock insertion, clk_pix flops                   1.93 / 2.06 / 2.40 ns
clock insertion, memories                        1.23 / 1.51 / 1.75 ns
clock insertion, clk_apb flops                   0.80 / 0.85 / 0.87 ns
port group windows                               pix inputs 0.150 ns,
                                                 APB 0.070 and 0.040 ns,
                                                 emitters 0.320 ns, over
                                                 the plan's 0.300
===============================================  ==========================

Each check was also run on its damaged input and failed there.

.. image:: img/final.png

Not run: the stricter antenna deck on the GDS, density fill. The mutant
figure of this run was 28 of 30: a proof that sets one mutant aside
timed out under the load of the other jobs on the machine.
