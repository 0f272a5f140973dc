Power recovery toward release 1.3
=================================

Release 1.3 must bring the workload power at the typical corner to at
most 68 mW in both outlines, against 85.4 mW on the base and 87.0 mW on
the compact outline in release 1.2 (runs 30 and 31). This record keeps
the breakdown that set the plan, the trials on the way, and what is left
before the release run. None of the runs below is a whole sign-off: each
ran the sign-off's power, clocks and slack groups alone on a layout of
the flow (``signoff run ... --only power,clocks,slack``), so no figure
here is signed off.

Breakdown of release 1.2: run 35
--------------------------------

Run 35 is ``make power-phases`` on the databases of runs 30 and 31: the
sign-off's power check over the table load, the frames and the read-back
apart, in analysis configurations with a window (``signoff/phases``).
``make power-breakdown`` then gives every instance to its unit. The
table of the base is in the plan's Power section. The two APB phases,
60% of the run, took 60.7 and 60.1 mW with the datapath idle, 44 mW of
it in the flip-flops and 16.6 mW in the clock tree's buffers, while the
frames took 154.5 mW. The compact outline's rows are within 1.1 mW of the
base's.

The phases' energies add up to 16,074 nJ against 13,959 nJ for the whole
run, nearly all of the difference in the macros' figure. This was not
analysed further.

Trials
------

Each trial changed what the run before it showed, and was judged on the
sign-off's figures of the routed layout, since the flow reaches GDS in
about four minutes.

===  =============================================  =======  ========  ========  ========  =======  =========
Run  Change                                         Power    Clock     Setup     Hold      Skew     Slew at
                                                    mW       mW        ns        ns        ns       typ. ps
===  =============================================  =======  ========  ========  ========  =======  =========
30   release 1.2 (base, sign-off)                   85.38    18.21     +0.163    +0.053    0.192    66.9
37   tree slew aimed at 0.17 ns at slow, release    81.68    14.94     +0.381    +0.056    0.181    109.9
     1.2's RTL
38   gates in the window, line buffers and          65.53    12.99     +0.165    +0.075    0.302    129.7
     sequencer
39   gates in the lanes too (RTL 21130fa)           50.15    9.49      +0.263    +0.044    0.585    325.4
40   channel buffers below the gates                50.16    9.51      +0.231    +0.053    0.360    121.1
40   the same, compact outline                      50.73    9.74      +0.193    +0.059    0.515    123.3
42   spare islands in their regions (base)          50.52    10.00     +0.344    +0.057    0.254    114.1
42   the same, compact outline                      50.92    9.98      +0.278    +0.038    0.348    119.5
===  =============================================  =======  ========  ========  ========  =======  =========

The tree aimed at 0.17 ns of slew at the slow corner, in place of the
tree builder's own sharper default, took 1,658 cells in place of 1,931
(run 37): 62 ``sg13g2_buf_8`` in place of 333, with inverters in the
upper levels. It saved 3.3 mW of the tree's 18.2 mW.

The gates of run 39 put 7,687 of the 8,972 flops behind 74 gates. In the
table load the flops no longer switch, and the tree stops below each
closed gate. Run 39 failed the clock slew limit at typical at 8 pins:
one leaf below the normalize gate of lane 1 joined flops on both sides of
the ``coef_1_lo`` memory, and the router took it round the memory's end
(325.4 ps against 150). The flow fed the channel sinks of the free clock
from buffers at the channel mouths already, but not those below a gate.
Run 40 does the same below each gate whose registers lie in more than one
place (68 channel groups), and its worst slew is 121.1 ps.

The power figures of run 40 (base) break down as follows::

    power_mw 50.16   internal 37.53   switching 12.61   leakage 0.02
    clock 9.51   sequential 25.84   combinational 6.01   macro 8.80

Run 42's base against release 1.2's (run 30), with its phases from ``make
power-phases`` on run 42's layout, in mW:

===============================  ==========  ==========  ==========  ==========  ==========  ==========
Row                              Run 30,     Run 42,     Run 30,     Run 42,     Run 30,     Run 42,
                                 whole run   whole run   table load  table load  frames      frames
===============================  ==========  ==========  ==========  ==========  ==========  ==========
pixel input                      1.82        1.79        1.73        1.72        2.35        2.30
line buffer bank, logic          2.53        1.60        1.78        0.04        4.00        3.82
lattice sequencer, logic         9.76        3.98        9.39        1.24        11.70       8.35
window                           15.65       9.76        8.68        0.29        26.78       22.75
classifiers 0 and 1              3.91        2.14        2.65        0.02        6.14        5.15
coefficient banks, logic         10.53       5.05        9.10        0.89        14.00       10.77
kernel lanes 0 and 1             8.85        4.26        6.19        0.07        13.72       10.09
emit stages 0 and 1              3.66        1.73        2.88        0.36        5.11        3.73
APB registers                    0.61        0.62        0.63        0.64        0.62        0.62
table port                       1.04        1.02        1.01        1.00        1.15        1.13
resets and top level             0.07        0.06        0.04        0.04        0.11        0.09
clock tree buffers               18.16       9.73        16.60       4.37        20.48       17.70
line buffer memories (5)         5.09        5.08        0.00        0.00        26.09       26.08
tile memories (2)                1.39        1.39        0.00        0.00        8.49        8.49
outline memories (2)             0.00        0.00        0.00        0.00        0.00        0.00
coefficient memories (4)         2.33        2.33        0.03        0.03        13.78       13.77
sum, equal to power_mw           85.38       50.52       60.70       10.69       154.53      134.84
sequential                       51.26       25.83       43.97       6.05        68.04       53.80
clock                            18.21       10.00       16.63       4.52        20.57       18.15
combinational                    7.10        5.89        0.06        0.08        17.56       14.55
macro                            8.81        8.80        0.03        0.03        48.36       48.34
===============================  ==========  ==========  ==========  ==========  ==========  ==========

In the table load the gated units fall from 41 mW to 2.9 mW and the tree
from 16.6 to 4.4 mW. What is left there is the ungated part: the stream
port's ``pix_in``, the APB side, the table port and the tree above the
gates. The frames save 19.7 mW, from the stages' idle clocks and the
smaller tree. The plan expected 26 to 31 mW in all; the run saves 34.9
mW.

Power recovery on cells with slack: run 43
------------------------------------------

Run 43 added ``repair_timing -recover_power 50`` after the tree stage's
setup repair, on run 42's flow. The workload power came out at 50.59 mW
against 50.52 mW, so it saved nothing, while the sign-off's setup slack at
the slow corner fell to -0.014 ns, against +0.344 ns in run 42. Nearly all of the power is in flops, clock pins, memories and
the tree, which sizing does not touch. The step is not in the flow.

Change order 2 in metal only
----------------------------

.. image:: img/floorplan_run42.png
   :width: 500

Run 42's base, coloured by unit: the APB registers (pink) in their region
at the APB pins on the south edge, and the emit stages' output and blend
registers with their islands (cyan) east of the outline memories.
``make record-floorplan-picture FLOORPLAN_RECORD=runs/img/floorplan_run42.png``
drew it.

The pending row ``eco2_metal_wires`` asked that ECO 2 in metal only grow
no wire over 300 um but ``ctrl_expose`` and its synchronized copy.

===  =============================================  ==========================================
Run  Change                                         Touched nets over 300 um, besides
                                                    ``ctrl_expose``
===  =============================================  ==========================================
36   release 1.2's RTL: blend registers in the      first try: the change stage stopped, since
     emitter region, each emit island placed by     no mapping of the APB island's cone fitted
     both register groups, the APB registers in a   its spares (27 inverters needed where 8
     region at the APB pins                         were left); with a larger APB island:
                                                    ``u_sync_expose.q`` 393 um
40   the gated RTL                                  five new nets from the emit_0 island to its
                                                    output registers (304 to 352 um) and
                                                    ``u_sync_expose.q`` 333 um
41   each emit island on the south side of its      base: ``u_sync_expose.q`` 375 um and two
     registers                                      island nets (328 and 342 um); compact: one
                                                    APB net, 323 um
42   each island that stands in a placement         none in either outline (``ctrl_expose``
     region in the region's group                   2,083 um on the base and 1,870 um on the
                                                    compact outline)
===  =============================================  ==========================================

In run 40 the emit_0 island stood on the west side of its registers,
which spread over 264 um along the emitter region, so its output nets
reached 350 um. On the south side (run 41), legalization still spread the
island over 125 um along the region's lower edge, because the island's
cells were not members of the region. In run 42 they are, and no ECO 2
net but ``ctrl_expose`` is over 300 um. The same change in ECO 1 leaves
lane 0's pair-sum nets at up to 375 um of growth, which no limit asks
about.

Release run attempts
--------------------

Three clean ``make signoff`` runs of release 1.3 were stopped on a
failure in the base's or the compact outline's sign-off, each cause was
fixed in the commit named, and the run started again from a clean
checkout.

=======  ==================================  ======================================  ==========================
Commit   Failure                             Cause                                   Fix
=======  ==================================  ======================================  ==========================
a26a9d2  crossings in both outlines:         synthesis merged the pixel reset's      abb1172: each bypass is
         ``rst_pix_n`` reached the memory    test-mode bypass into an and-or cell,   one instantiated kit mux
         address registers and               and the check followed the reset past
         ``pix_reset_active`` as a first     the synchronizer; release 1.2 had a
         synchronizer stage                  mux there
f0a0c14  the base's electrical check: a      the tree stage's timing repair hung     b6964bf: each reset
         port with no buffer                 the synchronizer flops and the bypass   port's net and buffer are
         (``rst_pix_n``)                     mux straight on the port                kept from repair
b6964bf  the compact outline's clock pin     the tree builder hung both tile         ef1386e: each memory's
         slew (0.76 ns at slow, tile 0) and  memories on one leaf, and their pins    clock from a buffer of its
         hold at a tile address (-0.021 ns)  face different channels                 own at its pin edge
=======  ==================================  ======================================  ==========================

First release run: runs 44 to 48
--------------------------------

Runs 44 to 46 come from one ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
of commit ef1386e from a clean checkout with an empty build folder, started
at 06:47 and through its last sign-off at about 08:50::

    SIGNOFF PASS udc_remap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL udc_remap_metal (not signed off): 29 passed; failed: frozen; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_compact_metal: 30 passed; not applicable: rebuilt, levels, faults, record

The make target returned 2, on the base revision's sign-off alone; every
project check of each configuration passed and failed on its damaged
input.

The metal-only revision's frozen check named the spare flops that may
join a clock leaf one by one, as release 1.2 had used them; the new
placement gave the lane 1 and APB islands' flop 0 in place of flop 1::

    fail clock_tree: 2 changes: spare_apb_flop_0 (was on spare_apb_tie_184.L_LO, is on clkbuf_leaf_29_clk_apb.X), spare_lane_1_flop_0 (was on spare_lane_1_tie_132.L_LO, is on clkbuf_leaf_1_channel_clock_5754.X)
    fail listed: 2 frozen.except names that match no change: spare_lane_1_flop_1, spare_apb_flop_1

Commit 6b9fe94 names each island's flops by pattern. The checkout was
brought to it before the compact revision's sign-off began, so run 48 is
that make's own sign-off, and run 47 is the base revision's sign-off made
again alone on the same build (``--record`` too).

The slowest items of the base's sign-off (run 44)::

    PASS  ir           2 of 2 items passed, 656 s
    PASS  lvs          12 of 12 items passed, 828 s
    PASS  drc          3 of 3 items passed, 2304 s

================  =========  ============  ===============  ===============  ==================
Figure            Base (44)  Compact (45)  All layers (46)  Metal only (47)  Compact metal (48)
================  =========  ============  ===============  ===============  ==================
power_mw          49.88      50.81         50.00            50.02            50.97
clock_power_mw    9.57       9.94          9.59             9.59             9.95
setup slack, ns   +0.560     +0.081        +0.560           +0.560           +0.131
hold slack, ns    +0.034     +0.069        +0.035           +0.037           +0.069
clock skew, ns    0.283      0.354         0.282            0.281            0.354
clock slew, ps    118.2      117.7         120.8            123.9            117.7
drop, worst rail  0.106%     0.109%        0.106%           0.106%           0.109%
================  =========  ============  ===============  ===============  ==================

The compact outline's setup margin fell from +0.278 ns in run 42 to
+0.081 ns here. Its worst path runs inside the table port, from
``access_table[1]`` to ``tbl_hold_rdata[54]``, the table read data's
select. It is the thinnest margin of the release, and its cause was not
analysed further.

``make views views-compare THREADS=2`` on the release run's build, for
all five configurations (the base revision in metal only from run 47's
sign-off), passed every views check, each of which failed on its damaged
input. The ``func`` models differ from the sign-off's port figures by
-0.012 to +0.012 ns on the base and its metal-only revision, -0.013 to
+0.015 ns on the revision on all layers, and -0.022 to +0.018 ns on the
compact outline and its revision (model minus sign-off, over the three
corners).

Change order 2's wires in metal only in the release run: the compact
revision grows none over 300 um but ``ctrl_expose`` (1,947 um), but the
base revision has two more, ``u_emit_0.blended[5]`` (318 um of growth,
355 um long) and the new net ``eco2__037993_`` (313 um), where run 42's
layout had none. The pending row ``eco2_metal_wires`` stays with these
figures.

Emit islands at their registers' centre: run 49
-----------------------------------------------

In run 47 the emit_0 island stood at y = 883 to 902 um, below the
emitter region, which starts at y = 905.0 um. The placement put the
island's centre 5 um south of its registers' box, at y = 903.6 um, just
outside the region, so the island joined no region group, and
legalization kept it beside the region's lower edge. The blend registers
stand at the region's top (y = 1,094 to 1,106 um), 200 um or more away,
and the output registers run up the region's east side. The region itself
is nearly empty: in 40 um squares its middle rows held 0 to 24% of cells.

Commit 53d449c places each emit island at its registers' centre, the
point whose farthest register is nearest when measured along the axes
(``spare_island_sides {emit_0 centre emit_1 centre}``). Both islands then
stand inside the region on both outlines and join its group::

    spares: island emit_0, 49 cells centre of 36 registers at (2384.6, 1071.8) um, facing 78 source registers, 0% of the box taken
    spares: island emit_1, 49 cells centre of 36 registers at (2385.4, 913.5) um, facing 83 source registers, 39% of the box taken

Run 49 is that trial, the flow from the floorplan to both revisions in
metal only for each outline, with the sign-off's parasitics, electrical,
slack, corners, clocks, power and placement groups on both bases. ECO 2 in
metal only grows no wire over 300 um but ``ctrl_expose`` on either
outline (2,232 um on the base, 2,068 um on the compact outline). The
floorplan, clock and change-room checks passed on the base.

=======================  ==========  ==========  ==========  ==========
Figure                   Base,       Base,       Compact,    Compact,
                         run 44      run 49      run 45      run 49
=======================  ==========  ==========  ==========  ==========
power_mw                 49.88       49.71       50.81       50.72
setup slack, ns          +0.560      +0.475      +0.081      +0.304
hold slack, ns           +0.034      +0.054      +0.069      +0.057
ECO 2 nets over 300 um   2           0           0           0
besides ``ctrl_expose``
=======================  ==========  ==========  ==========  ==========

Release run: runs 50 to 54
--------------------------

Runs 50 to 54 come from one ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
of commit 53d449c from a clean checkout with an empty build folder. It
started at 09:23 and returned 0 after 6,821 s::

    SIGNOFF PASS udc_remap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_metal: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_compact_metal: 30 passed; not applicable: rebuilt, levels, faults, record

Every project check of each configuration passed, and each failed on its
damaged input. Both bases' DEFs equal run 49's but for their header lines.
``runs/signoff.csv`` is this run's ``--record``. The slowest items of the
base's sign-off (run 50)::

    PASS  ir           2 of 2 items passed, 509 s
    PASS  lvs          12 of 12 items passed, 671 s
    PASS  drc          3 of 3 items passed, 2122 s

================  =========  ============  ===============  ===============  ==================
Figure            Base (50)  Compact (51)  All layers (52)  Metal only (53)  Compact metal (54)
================  =========  ============  ===============  ===============  ==================
power_mw          49.71      50.72         49.82            49.84            50.87
clock_power_mw    9.39       9.99          9.41             9.41             10.00
setup slack, ns   +0.475     +0.304        +0.475           +0.475           +0.161
hold slack, ns    +0.054     +0.057        +0.054           +0.054           +0.057
(func, fast)
hold slack, ns    +0.073     +0.083        +0.073           +0.073           +0.083
(shift, fast)
clock skew, ns    0.285      0.371         0.278            0.278            0.367
clock slew, ps    114.9      116.6         114.9            114.9            116.6
drop, worst rail  0.068%     0.110%        0.068%           0.068%           0.110%
cells changed     n/a        n/a           334 added, 67    0                0
                                           removed, 1
                                           resized
================  =========  ============  ===============  ===============  ==================

ECO 2 in metal only grows no wire over 300 um but ``ctrl_expose`` on
either outline (2,232 um on the base, 2,068 um on the compact outline),
so the pending row ``eco2_metal_wires`` is closed.

The compact outline's clock skew, 0.371 ns, is over the plan's 0.36 ns
(0.354 ns in run 45). At the slow corner its earliest flops are lane 0's
``out_kernel`` registers (1.772 ns) and its latest the address and valid
registers of coefficient bank 0 (2.142 ns). ``signoff/pending`` lists
it as ``clock_skew_compact``. One trial after the run (run 55) built the
compact outline's trees with a skew limit of 0.5 ns in place of 0.6 ns
(``clock_max_skew``): the sign-off's clocks, slack and power groups gave
a skew of 0.345 ns, but setup slack fell to +0.059 ns from +0.304 ns and
hold to +0.048 ns (power 50.46 mW). That change was not taken into the
release. The
sign-off sets no limit on this figure, and its port windows passed
(``clk_pix`` ports within 0.129 ns at slow, against 0.5).

``signoff run --release`` read the same build, on the checkout brought to
commit 84a97bd, each configuration in an ``--out`` of its own and two at
a time::

    SIGNOFF PASS udc_remap: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS udc_remap_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS udc_remap_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS udc_remap_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS udc_remap_compact_metal: 31 passed; not applicable: rebuilt, levels, faults

``make views views-compare THREADS=2`` on the release build passed every
views check on all five configurations. The ``func`` models differ from
the sign-off's port figures by -0.005 to +0.008 ns on the base and both
its revisions, and by -0.009 to +0.008 ns on the compact revision in
metal only. On the compact outline the range is -0.074 to +0.008 ns: the
model is 74 ps more pessimistic at ``apb_paddr[4]`` (setup, slow), which
was not analysed.

A picture drawn from the main checkout with the build folder named by its
absolute path reran the base and compact stages from the floorplan to
the final stage in the release build, because the stage stamps list
their inputs by path. The rerun wrote DEFs and GDS equal byte for byte to
the ones that runs 50 and 51 signed off (their checksums in the
sign-off reports), and the release runs and views read those.

``make antenna-strict`` on copies of the GDS of runs 50 and 51 found 0
markers on each::

    antenna-strict: 0 markers in /var/cache/udc_remap/strict/b/antenna_strict/antenna.lyrdb

Breakdown after: release 1.3
----------------------------

``make power-phases`` and ``make power-breakdown`` on the release build
(the phases as analysis runs of the power check, each in its own
``--out``) give, in mW, against release 1.2 (run 30):

===============================  ==========  ==========  ==========  ==========  ==========  ==========
Row                              Run 30,     Run 50,     Run 30,     Run 50,     Run 30,     Run 50,
                                 whole run   whole run   table load  table load  frames      frames
===============================  ==========  ==========  ==========  ==========  ==========  ==========
pixel input                      1.82        1.81        1.73        1.71        2.35        2.37
line buffer bank, logic          2.53        1.57        1.78        0.04        4.00        3.76
lattice sequencer, logic         9.76        3.80        9.39        1.23        11.70       7.90
window                           15.65       9.75        8.68        0.29        26.78       22.72
classifiers 0 and 1              3.91        2.18        2.65        0.02        6.14        5.25
coefficient banks, logic         10.53       5.05        9.10        0.89        14.00       10.77
kernel lanes 0 and 1             8.85        4.27        6.19        0.07        13.72       10.12
emit stages 0 and 1              3.66        1.69        2.88        0.36        5.11        3.62
APB registers                    0.61        0.62        0.63        0.64        0.62        0.62
table port                       1.04        1.01        1.01        1.00        1.15        1.10
resets and top level             0.07        0.05        0.04        0.04        0.11        0.08
clock tree buffers               18.16       9.11        16.60       3.94        20.48       16.82
line buffer memories (5)         5.09        5.08        0.00        0.00        26.09       26.09
tile memories (2)                1.39        1.39        0.00        0.00        8.49        8.49
outline memories (2)             0.00        0.00        0.00        0.00        0.00        0.00
coefficient memories (4)         2.33        2.32        0.03        0.03        13.78       13.77
sum, equal to power_mw           85.38       49.71       60.70       10.24       154.53      133.46
sequential                       51.26       25.71       43.97       6.05        68.04       53.50
clock                            18.21       9.39        16.63       4.09        20.57       17.28
combinational                    7.10        5.80        0.06        0.07        17.56       14.33
macro                            8.81        8.80        0.03        0.03        48.36       48.35
===============================  ==========  ==========  ==========  ==========  ==========  ==========

The compact outline (run 51) takes 50.72 mW over the whole run, 10.53 mW
in the table load and 135.54 mW in the frames, with 9.71 mW in the clock
tree's buffers. The read-back takes 10.46 mW on the base and 10.75 mW on
the compact outline.

Not run and open
----------------

The compact outline's clock skew (0.371 ns, and 0.367 ns in its revision
in metal only) is over the plan's 0.36 ns (``clock_skew_compact`` in
``signoff/pending``). The one trial that met it (run 55) left +0.059 ns
of setup slack and was not signed off. The compact outline's
change orders on all layers are not built.
The first local CI run of the gated RTL failed its latency step: in
the four-state simulation, the sequencer's check that a closed gate keeps
every sweep slot fired on slots that were never written and held unknown
values. The check now compares with case equality (commit 7fffbf0); the
probes that made it fail on a cut-down enable were made before that
change and were not repeated.

Mutants on the gated RTL scored above their bars (86.7% of all, 95.0% of
the control draw, in run 50) with five survivors. Four of them change
only power, and the activity check kills each of them (Plan of
udc_remap, Checking the gates and strobes). The fifth, mutant 23, loads
the sequencer's row map in every clock. It is equivalent to the design in
functional use, which the row map check shows on all nine locked cases,
and only a scan test of the netlist could tell it apart. The sign-off's
mutant check still counts all five as survivors, since it runs the
locked testbench alone.
