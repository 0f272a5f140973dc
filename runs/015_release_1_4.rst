Release 1.4
===========

Release 1.4 signs off seven configurations as one run of the flow: the
base, the compact outline and the 150 MHz speed grade, and the change
orders on all layers and in metal only on both outlines. The speed
grade's budget, path groups and closure, and the trials that led to this
release, are in the run record Speed grade and release 1.3's open points.

Release run: runs 71 to 77
--------------------------

Runs 71 to 77 come from one ``make signoff THREADS=8
SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1`` of commit 1694dd5 from a clean
clone with an empty build folder on a 15-core machine. It started at
19:16 and returned 0 after 13,643 s. Each configuration's release run
(``signoff run --release``) followed its sign-off in the same slot.

=====================================  ==========  ==================  ==========
Step                                   Run         Started after       Took
=====================================  ==========  ==================  ==========
base, compact outline and speed        71 to 73    0 min               6 min
grade, synthesis to GDS
the four revisions, both orders        74 to 77    6 min               4 min
base: sign-off, checks, release run    71          10 min              60 min
compact outline: the same              72          10 min              53 min
speed grade: the same                  73          63 min              57 min
base, all layers: the same             74          70 min              55 min
compact, all layers: the same          76          120 min             48 min
base, metal only: the same             75          126 min             56 min
compact, metal only: the same          77          181 min             46 min
=====================================  ==========  ==================  ==========

The sign-offs ran two at a time, in two chains: the base, its two
revisions and the compact revision in metal only in one; the compact
outline, the speed grade and the compact revision on all layers in the
other.

The layout stages took minutes because their inputs equal those of runs
62 to 70: the seven DEFs equal those of runs 64 to 70 (the speed
grade's run 65's) byte for byte but for their header lines, and the GDS
files hold the same shapes. The pictures of runs 62 to 70 therefore
stand for this run: ``runs/img/floorplan.png`` and
``runs/img/floorplan_compact.png`` are drawn from runs 71 and 72, and
``runs/img/floorplan_fast.png`` from run 65.

.. image:: img/floorplan.png
   :width: 600

The base's layout (run 71), coloured by unit, with spare cells cyan and
clock-tree buffers and antenna diodes grey.

The sign-offs::

    SIGNOFF PASS udc_remap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_metal: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_compact_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_compact_metal: 30 passed; not applicable: rebuilt, levels, faults, record

and the release runs::

    SIGNOFF PASS udc_remap: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS udc_remap_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS udc_remap_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS udc_remap_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS udc_remap_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS udc_remap_compact_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS udc_remap_compact_metal: 31 passed; not applicable: rebuilt, levels, faults

Every project check of each configuration passed, and each failed on
its damaged input: the constraints read by each stage (new, below),
floorplan, clocks, memory resets, latency of 19 clocks, scan shift,
four-state, ECO room, and the supply wiring of the revisions.
``runs/signoff.csv`` is this run's ``--record``. The slowest items of
the base's sign-off (run 71)::

    PASS  ir           2 of 2 items passed, 674 s
    PASS  lvs          12 of 12 items passed, 845 s
    PASS  drc          3 of 3 items passed, 2576 s

=======================  =========  ========  =======  =======  =======  ========  ======  =======  ===============
Configuration (run)      Period ns  Setup ns  Hold ns  Skew ns  Slew ps  Power mW  Drop %  DRC      Cells added,
                                                                                           markers  removed, moved,
                                                                                                    resized
=======================  =========  ========  =======  =======  =======  ========  ======  =======  ===============
Base (71)                7.246      +0.512    +0.063   0.296    117.5    49.70     0.068   0        n/a
Compact (72)             7.246      +0.375    +0.044   0.344    116.7    50.73     0.110   0        n/a
Speed grade (73)         6.666      +0.449    +0.060   0.337    114.8    51.86     0.073   0        n/a
All layers (74)          7.246      +0.512    +0.063   0.294    117.5    49.81     0.068   0        334/67/0/1
Metal only (75)          7.246      +0.512    +0.063   0.295    117.5    49.83     0.068   0        0/0/0/0
Compact all layers (76)  7.246      +0.375    +0.044   0.345    116.7    50.86     0.110   0        333/67/0/0
Compact metal only (77)  7.246      +0.227    +0.044   0.341    116.7    50.89     0.110   0        0/0/0/0
=======================  =========  ========  =======  =======  =======  ========  ======  =======  ===============

Every figure equals that of the same configuration's trial run on commit
bbd91b8 (runs 64 to 67, 69 and 70), and the base's revision on all layers
that of run 68's named checks.

Views
-----

``make views views-compare`` ran on each configuration's final database
and sign-off folder of this run (the speed grade with ``SPEED=fast``, so
that its functional models are timed at 6.666 ns). Every views check
passed and failed on its damaged input. The models' port slack against
the sign-off's, model minus sign-off, at every port figure that the
sign-off gives:

============================  =================  =================  =================  =================
Configuration                 input setup, ns    input hold, ns     output setup, ns   output hold, ns
============================  =================  =================  =================  =================
Base, run 71                  -0.000 to +0.008   n/a                -0.005 to -0.002   +0.002 to +0.011
Compact, run 72               -0.001 to +0.004   -0.009 to -0.009   -0.003 to -0.001   +0.007 to +0.008
Speed grade, run 73           -0.118 to +0.005   -0.009 to -0.006   -0.006 to -0.002   +0.001 to +0.004
All layers, run 74            -0.000 to +0.010   n/a                -0.005 to -0.002   +0.002 to +0.004
Metal only, run 75            -0.000 to +0.008   n/a                -0.005 to -0.002   +0.002 to +0.004
Compact all layers, run 76    -0.001 to +0.007   -0.009 to -0.009   -0.002 to -0.001   +0.007 to +0.009
Compact metal only, run 77    -0.001 to +0.005   -0.009 to -0.009   -0.003 to -0.001   +0.007 to +0.009
============================  =================  =================  =================  =================

A figure is compared where the sign-off's report lists a path at one of
the compared ports (n/a: none at that kind of arc). A positive
difference is a model more optimistic than the sign-off.
The speed grade's -0.118 ns at ``apb_paddr[10]`` is the comparison's
limit (The speed grade's model at ``apb_paddr[10]``, below); every other figure lies within -0.009 to +0.011 ns.

The stricter antenna deck
-------------------------

``make antenna-strict`` ran on the GDS of the trial runs 64 to 70 (the
speed grade's of run 65, the base's all-layer revision of run 68), one
core each, before this run. A KLayout comparison of each of the seven
with this run's GDS found the same shapes, so the result stands for
release 1.4: 0 markers on each of the seven.

The first start of the release run
----------------------------------

The release run was first started from commit 616c2d1 and stopped
13 minutes in, before any sign-off had ended: its speed grade had been
built with the 138 MHz constraints, and its DEF was the base's byte for
byte. The make that ``make signoff`` starts for the speed grade
inherited the functional constraints that its parent make exports, and
the Makefile only defaulted them, so ``SPEED=fast`` changed the build
folder and the settings file but not the constraints. The trial builds
of the speed grade (runs 56 to 65) were started at the top level and
were not affected; the speed grade's CI placement was.

Commit 1694dd5 sets the constraints from ``SPEED`` in every make, adds
their name to each stage's input stamp, and adds ``make
check-constraints``: the log of the synthesis and of each layout stage
must name the configuration's functional constraints and no other. It
runs in every configuration's project checks and in CI, and failed on
the stopped run's speed grade build::

    check-constraints: synth read 'constraints/udc_remap_func.sdc ', not constraints/udc_remap_fast_func.sdc

The release run was then started again from a fresh clone of commit
1694dd5 with an empty build folder.

The speed grade's model at ``apb_paddr[10]``
--------------------------------------------

Run 65's views comparison, and run 73's, read the speed grade's model 118 ps
pessimistic at ``apb_paddr[10]`` (setup, slow corner). The cause is the
comparison's limit found at ``apb_paddr[4]`` (Speed grade and release
1.3's open points, The compact model at ``apb_paddr[4]``). Timed on run
65's layout and slow parasitics with the flow's constraints, the port's
worst path is falling, to ``u_apb_regs.apb_prdata[2]``, at +6.7183 ns,
and the model's arc gives +6.717 ns: 1 ps apart. The sign-off's setup
report lists one path for each endpoint, and that endpoint's path there
starts at ``apb_paddr[4]`` (+6.6943 ns). The comparison therefore took
the port's next listed path, to ``u_apb_regs.tbl_wdata0[15]`` at
+6.8352 ns.

The compact outline's hold
--------------------------

The compact outline's hold at the fast corner is +0.044 ns (run 64),
though the flow repairs routed hold to 0.1 ns and its final stage read
+0.100 ns. The worst path runs from ``u_emit_1.nearest_stage[2]`` to
``u_emit_1.nearest_stage[12]``, Q straight to D, between two gated
branches (the gain and the saturate gates). Timed on the same database,
the flow's fast-corner extraction gives it +0.1057 ns and the sign-off's
parasitics +0.0447 ns. The capacitances of the nets agree within 2%, but
the sign-off's resistances are 2.4 to 5 times the flow's (for example
1,262 against 521 ohm summed over ``clknet_leaf_1_clk_pix``). The
sign-off takes each via's resistance from the kit's technology LEF
(20 ohm a cut on Via1 to Via4, 4 and 2.2 ohm on the top vias), while the
flow's database carries the platform's correlated values, a tenth of
those, which the flow's setup script sets for its estimates and which
its extraction then uses. The capture branch has more vias: it arrives
0.119 ns later by the sign-off, the launch branch 0.058 ns later, and
hold loses 0.061 ns.

With the kit's via resistances set before the flow's extraction, the
same path read +0.0450 ns, 0.3 ps from the sign-off. On the 20 worst
setup endpoints of the compact outline (a copy of the project's
extraction comparison with the same change), the flow's slack minus the sign-off's
moved from -0.150 to +0.100 ns (mean -0.022) to -0.100 to +0.020 ns
(mean -0.067). The flow's repair therefore aims at timing that the
sign-off does not see, and this accounts for part of the setup swing
between builds. Release 1.4 keeps the flow as it is, since the change
moves every layout; setting the kit's via resistances for the flow's
extraction is left to the next release.

Not run
-------

The power check's phases (``make power-phases``) and ``make
macro-energy`` were not run on this run's layouts; the memories' reads
and writes follow the RTL and the bench, which are unchanged since
release 1.3. The speed grade's change orders are not built. The flow
with the kit's via resistances was tried only as the timing of an
existing database, not as a build.
