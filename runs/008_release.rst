Release 1.0
===========

Runs 12 and 13 are one ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
of commit 3e997d8 from a clean checkout with an empty build folder. It
built the base from synthesis to GDS, ran its whole sign-off and project
checks (run 12), then built the revision with both change orders on that
routed base and ran its whole sign-off and project checks (run 13). The
make target returned 0 after 7,861 s. The release runs of the sign-off
command (``--release``) then read the same build, one configuration at a
time.

Base, run 12
------------

The flow from synthesis to GDS took 2 minutes 17 seconds, the sign-off
58 minutes (DRC with the kit's extra rules 3,496 s, LVS 1,157 s).

::

    N/A   frozen       the configuration freezes nothing
    PASS  bench        13 of 13 items passed, 19 s
    PASS  antenna      1 of 1 items passed, 116 s
    PASS  slack        39 of 39 items passed, 187 s
    PASS  clocks       16 of 16 items passed, 378 s
    PASS  ir           2 of 2 items passed, 854 s
    PASS  lvs          12 of 12 items passed, 1157 s
    PASS  drc          3 of 3 items passed, 3496 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS udc_remap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The final DEF is equal byte for byte to run 9's, and the GDS equal in
every shape (KLayout's layout comparison; the files differ only in their
time stamps), so the figures of run 9 repeat exactly. The project checks
of the routed design passed, and each failed on its damaged input:

* floorplan and scan targets: all checks passed;
* memory reset cones: 13 macros, 19,575 register visits, PASS;
* clocks and port windows: all checks passed;
* latency from the completing read: 19 clocks at most over 12,240
  emitters, bound 20;
* room for the change orders: normalize slack +5.099 / +4.902 ns, final
  AND point +4.951 / +4.513 ns;
* scan shift: 8 chains, 8,965 of 8,965 scan flops;
* four-state outputs after reset: PASS on the synthesized and routed
  netlists.

.. image:: img/final.png
   :width: 500

The routed picture was drawn from run 9's layout, which run 12 repeats.

Both change orders, run 13
--------------------------

Both layout stages ran on run 12's routed base in 30 and 36 s, with the
same results as in run 11 (the final DEF is equal byte for byte):

======================================  ==============  ==============
Figure                                  ECO 1           ECO 2
======================================  ==============  ==============
cells added / removed                   251 / 34        108 / 49
cells moved / resized                   0 / 0           0 / 2
setup at the changed registers, slow    +4.914 ->       +4.458 ->
                                        +2.117 ns       +4.312 ns
hold at the changed registers, fast     +0.221 ->       +0.281 ->
                                        +0.302 ns       +0.204 ns
worst setup and hold of the design      unchanged       unchanged
======================================  ==============  ==============

The slacks before and after are the stage's own, on the flow's
slow-corner extraction. The sign-off took 61 minutes (DRC 3,662 s, LVS
1,356 s).

::

    PASS  bench        15 of 15 items passed, 32 s
    PASS  crossings    11 of 11 items passed, 256 s
    PASS  frozen       8 of 8 items passed, 496 s
    PASS  ir           2 of 2 items passed, 1049 s
    PASS  lvs          12 of 12 items passed, 1356 s
    PASS  drc          3 of 3 items passed, 3662 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS udc_remap_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The revision's project checks passed, and each failed on its damaged
input: scan shift through 8,970 of 8,970 scan flops, four-state outputs
on the synthesized and routed netlists, the memory reset cones of the
synthesized netlist, and 19 clocks at most from the completing read on
the patched RTL.

==================================  ==============  ==============
Figure                              Base, run 12    Both orders,
                                                    run 13
==================================  ==============  ==============
setup slack, func, slow             +0.388 ns       +0.388 ns
hold slack, func, fast              +0.064 ns       +0.064 ns
hold slack, shift, fast             +0.081 ns       +0.080 ns
clock skew                          0.359 ns        0.365 ns
port register skew                  0.195 ns        0.201 ns
clock slew at typical               148 ps          140 ps
static drop, worst rail             0.083%          0.084%
power, workload                     87.4 mW         87.6 mW
line time, bench workload           256 clocks      256 clocks
mutants caught                      29 of 30,       29 of 30,
                                    19 of 20        19 of 20
synthesized cells                   48,608          48,842
placed cells                        61,697          61,973
standard-cell area                  1.072 mm2       1.074 mm2
cells moved / resized               n/a             0 / 2 (goal
                                                    1,234)
router and DRC markers              0 / 0           0 / 0
==================================  ==============  ==============

``runs/signoff.csv`` is this run's ``--record``. Its figures equal those
that runs 9 and 11 recorded.

Release runs
------------

``signoff run signoff/udc_remap.toml --release`` and
``signoff run signoff/udc_remap_eco.toml -D revision=eco1_eco2 -D build=build
-D base=build/final --release`` read the build of runs 12 and 13, each
with a folder of its own, one after the other (1,461 s and 1,601 s). Both
compare the lock and the record, which the make run wrote and they found
within their bars.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1443 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          12 of 12 items passed, 1443 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS udc_remap: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       8 of 8 items passed, 579 s
            note: clock_tree: frozen.except allows 5 changes
    PASS  drc          3 of 3 items passed, 1586 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS udc_remap_eco: 31 passed; not applicable: rebuilt, levels, faults

The release runs leave out the kit's extra DRC rules at this size. Runs
12 and 13 ran them, with no marker.

Hand-off views
--------------

``make views THREADS=2`` built the views of both revisions from this
run's final folders and sign-off folders, and ``make views-compare`` held
each revision's ``func`` models to the sign-off's port figures:

===============================  ==================  ==================
Figure                           Base                Both orders
===============================  ==================  ==================
views written                    15                  15
model arcs, func                 109 inputs (107     109 inputs (107
                                 with hold), 93      with hold), 93
                                 outputs, 2 clocks   outputs, 2 clocks
input setup, model minus         +0.003 to +0.010    +0.003 to +0.009
sign-off                         ns                  ns
output setup, model minus        -0.008 to -0.004    -0.008 to -0.005
sign-off                         ns                  ns
output hold, model minus         +0.008 to +0.011    +0.008 to +0.011
sign-off                         ns                  ns
===============================  ==================  ==================

Each range runs over the three corners and the ports that have a
sign-off figure. The fast models were written in sessions of their own
and agree with the sign-off's fast-corner hold figures within 8 ps, so
they carry the fast clock-to-output. The sign-off reports no input hold
figure at the listed ports, so input hold was not compared. Every check
of ``make views`` passed on both revisions, and each failed on its
damaged input.

The change-order revision with ECO 2 alone
------------------------------------------

``make eco-verify ECOS=eco2 THREADS=4`` of commit 3e997d8 ran on run 9's
routed base, whose DEF is run 12's. The stage added 110 cells, removed
49, and resized 2. The bench in the patched copy passed 14 of 14 items,
the netlist was proved equal to its patched RTL (and not equal before the
change), scan shift passed through 8,968 of 8,968 flops, the four-state
check passed on both netlists, the memory reset cones passed, and the
latency was 19 clocks at most. This revision has had no sign-off run.

Not run or open
---------------

* The sign-off's DRC notes that density was not checked, and LVS treats
  the SRAMs as the kit's black boxes.
* The stricter antenna deck is not part of ``make signoff``. It ran
  once, on run 9's GDS, whose shapes run 12's GDS repeats.
* The clock slew at typical has 2 ps in hand against its limit of 150 ps
  in the base.
* The ECO layout stage repairs hold on slow-corner wires, while the
  sign-off judges hold at the fast corner.
