Release 1.6
===========

Release 1.6 repairs four faults of the tile walk and the sweep's advance
that runs of the testbench through the ports showed on release 1.5, and
rebuilds every configuration from the repaired RTL, whose freeze is now
commit 21f84f0. The faults, their fix and the review of the repaired
walk are rows P6 to P9 of the design review (Design review, Repair
cases). The lattice rule's clause for a row held in one tile repetition
now names the line's end as well as LAST (6446dbb).

The faults
----------

Colour-3 entries are dropped when they land, and entries left of FIRST
too, so they never enter the emitter queue. A sweep read past a read only
while an entry of its row sat at the head of the queue, or after the last
entry issued, or once its whole row had landed. A row without emitters
therefore waited at its first reads until the walk had read all its
pairs, one a clock, and then made its reads: ``pix_ready`` fell for 1,512
clocks over two frames of 256-beat lines, and for 26 where a short run of
colour-3 entries lay between two emitters.

The walk keeps room in the queue for two entries of each of the three
pairs in flight. With eight entries it could lead the sweep by about one
read in a row that needs a pair a read, the densest that the lattice rule
allows. A row that ended inside its last tile period then made its last
read before its last pair landed and took a clock more than its reads
(28 low clocks over two frames of 255-beat lines). A dense row after a
row whose eight emitters wait at its end found the queue full, its first
pair was read a clock or two before its sweep began, and the sweep held
at its second read (10 low clocks). Where the sweep held every few reads,
each hold delayed the reads after it, and an emitter left 21 to 24 clocks
after the edge that its read's beat promises, while the latency probe,
which timed each emitter from the read as made, gave 20.

The repair
----------

Each sweep slot now keeps the completing read of the last entry of its
row that landed, skipped entries included. With no entry of its row
queued, the sweep reads on up to that read, since offsets do not decrease
and no later entry of the row completes before it. The emitter queue
holds sixteen entries, so the walk stops only while nine or more entries
wait, which by the lattice rule complete on reads at least three ahead of
the sweep, and it keeps its lead through dense rows and into the next.
Both are in one commit (21f84f0). The landed reads have a clock gate of
their own, so the design has 76 gates. Synthesis counts 52,283 cells
against 47,384 in release 1.5, most of them the queue's eight new entries
and their shift and compare logic.

The repair runs (``make check-repairs``, and ``make
check-walk-repairs-bad`` on the RTL of release 1.5):

==============================  ============================================  ==========================
Run                             RTL of release 1.5 (b2f75ac)                  RTL of release 1.6
==============================  ============================================  ==========================
``tile_rate_colour3``           ``pix_ready`` low in 1,538 clocks (1,512 and  BENCH PASS
                                26 in its two parts)
``tile_rate_dense_end``         low in 44 clocks (28, 8 and 8)                BENCH PASS
``tile_rate_after_full_queue``  low in 20 clocks (10 and 10)                  BENCH PASS
``emitter_latency``             low in 5 clocks, and an emitter 24 clocks     BENCH PASS and LATENCY
                                after its read's promised edge (LATENCY       PASS, 19 clocks by both
                                FAIL)                                         measures
``sweep_queue``                 BENCH PASS                                    BENCH PASS
``tile_rate``                   BENCH PASS                                    BENCH PASS
``apb_reset_table``             BENCH PASS                                    BENCH PASS
``tile_rate_empty``             low in 245 clocks                             low in 237 clocks
``tile_rate_one_repetition``    low in 33 clocks                              low in 29 clocks
==============================  ============================================  ==========================

The last two runs have tiles that break the lattice rule (P4 and P5) and
fail as listed misses. The latency probe now also times every emitter
from its read's promised edge, two clocks after beat j of line r+3, and
leaves out the frame's last rows, which have no beat to count from. On
the workload both measures give 19 clocks at most, on both RTLs.

Every locked case passes on the repaired RTL. The sign-off's mutant
check drew a mutant of the new slot update, its condition inverted, that
no locked case kills, because in all of them the walk leads the sweep and
the slot's read never decides an advance. ``sweep_queue``, whose last
part has a tile row that breaks the rule, so that the sweep waits on the
landed read, kills it and is now a bench run of the sign-off: 26 of 30
mutants are caught, with survivors 4, 9, 11 and 27 and control survivor
102. The sign-off allows twelve bench runs and each change order adds
one, so the base's bench holds one repair run only. A change order's
copy of the sources writes that run again from its own generator and
model, since the orders change the emitter values. ``make
check-activity`` holds all 307 bounds, and ``make check-activity-bad``
kills the four power mutants as before.

The repaired walk and sweep were reviewed from the requirements and the
plan alone, with about 220 runs through the ports, 197 of them random
tiles that meet the lattice rule, and no fault of the repair was found.
One run, with frames alternating between 128-beat lines (P = 64) and
16-beat lines (P = 4) and FORMAT written in each frame's last line, made
the first read of a 16-beat frame's row 0 later than the interface
promised: its emitters left 130 and 131 clocks after the edge that the
read's beat promises. A trace then showed the cause. The 128-beat
frame's last three rows are swept after its last line, 128 reads each.
The 16-beat frame's lines 1 to 3 each wait for one of them to free a
buffer, but the first two beats of line 3 are accepted into the input's
skid stage before ``pix_ready`` falls. Line 3's first write, which starts
row 0's sweep, comes only when the old frame's last row ends, so reads 0
and 1 of row 0 are made 112 clocks after the promised edge, the old
LINE_BEATS less the new. Every emitter is right, in order and within 19
clocks of its read as made. Release 1.5's RTL gives the same 131 clocks,
and from 128-beat to 64-beat lines the reads are 64 clocks late. With one
configuration throughout, or from 16-beat to 128-beat lines, they are on
time. The RTL is unchanged, and the interface now states the condition
and the delay (0ad5bc3, Design review, P10).

The layouts
-----------

The three bases went from synthesis to GDS side by side at
``THREADS=4``, in about seven minutes each, and the change orders of
both outlines after them. The flow's routed figures, by its own
extraction, were setup +0.781, +0.646 and +0.478 ns on the base, the
compact outline and the speed grade, with hold repaired to +0.100 ns.

The first CI run of the repair then failed the floorplan check's
starting utilization: 49.67% of the base core against the 48.0% in the
flow's settings, and 62.44% of the compact core against 60.4%, since the
sixteen-entry queue adds 69,912 um2 of cells with scan flops. The
figure is read by that check alone, and the outline stays frozen, so
the settings now give 49.7% and 62.4% (3c25abb). Every stage's stamp
lists the settings file, so make built every layout again. The compact
outline and the speed grade were rebuilt before their sign-offs, and the
base after its own, which had judged the first build. Each final DEF,
netlist and database, and each revision's final DEF, equals the first
build's byte for byte, and the base's GDS is the same apart from the
dates that the merge writes.

.. image:: img/floorplan.png
   :width: 600

The base's layout (run 85), coloured by unit. The lattice sequencer
holds the sixteen-entry queue.

Sign-offs
---------

Each sign-off ran alone with ``--record -j 12``, followed by its project
checks (``make signoff-checks``). A whole sign-off took about 105
minutes, most of it in the DRC deck's extra rules, one of which took
6,384 s on the base::

    PASS  rtl          7 of 7 items passed, 1564 s
    PASS  lvs          12 of 12 items passed, 1749 s
    PASS  ir           2 of 2 items passed, 1164 s
    PASS  drc          3 of 3 items passed, 6384 s

The sign-off lines::

    SIGNOFF PASS udc_remap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

======================  =========  ========  =======  =======  =======  ========  ======  =======
Configuration (run)     Period ns  Setup ns  Hold ns  Skew ns  Slew ps  Power mW  Drop %  DRC
                                                                                          markers
======================  =========  ========  =======  =======  =======  ========  ======  =======
Base (85)               7.246      +0.596    +0.063   0.350    113.8    52.97     0.099   0
Compact (86)            7.246      +0.318    +0.068   0.297    113.5    54.69     0.083   0
Base, release 1.5 (78)  7.246      +0.737    +0.052   0.317    112.4    49.94     0.069   0
Compact, 1.5 (79)       7.246      +0.301    +0.068   0.227    124.3    51.00     0.073   0
======================  =========  ========  =======  =======  =======  ========  ======  =======

The speed grade's sign-off (run 87) then failed on its mutant check
alone, 25 of 30 caught, 28 items passing, with setup +0.360 ns at
6.666 ns, hold +0.057 ns, 54.80 mW and a drop of 0.193%::

    SIGNOFF FAIL udc_remap_fast (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record

Its design description holds its own bench runs, and the repair run
``sweep_queue``, which kills the landed-read mutant, had been added to the
base's alone. It is now in the speed grade's too; a partial run of the
speed grade's configuration (``--only design,bench,mutants``) then caught
26 of 30, with the base's survivors. The
whole sign-off was not run again, and its ``--record`` rows are not
kept. ``runs/signoff.csv`` holds the ``--record`` rows of runs 85, 86, 88
90 and 91, but not those of runs 87 and 89, which failed. The
sign-off counts 52,283 synthesized cells against 47,384 in release 1.5.
Counted by the workload's reads and writes (``make macro-energy`` on the
whole run), the memories take 3,898 nJ against the check's 1,284 nJ,
16.0 mW more over the 163.5 us run, so the base takes about 69.0 mW and the compact outline about 70.7 mW, over the
specification's 68 mW. Release 1.5's base took about 65.9 mW so counted.
The sign-off's breakdown by unit (``make power-breakdown``, whole run)
puts the lattice sequencer's logic at 6.41 mW against 3.80 mW in release
1.3's breakdown (run 50), and the clock tree at 9.49 against 9.11 mW:
the queue shifts all its entries on every issue, and its relations
change on every read.

The project's checks of the compact outline all passed, and each failed
on its damaged input. Those of the base passed but one: the change-order
room check (``make check-eco-room``) finds 15.8% of the 499 sites beside
lane 0's normalize registers free, against at least 18% (20% planned).
The change orders on all layers were built on the base regardless, and
their project checks passed. The same 15.8% is found at placement, after
the clock tree and after global and detailed routing, and no cell lies in
any of the twelve padding windows. Four of the registers sit at the east
end of their rows, beside the coefficient memories (0, 0, 2 and 5 sites
from the row's end), so 29 of their 108 padding sites lie outside the
rows, and the placer's right-hand padding keeps nothing free there. The
check counts only row sites, so it finds 79 free sites among 499. The
layout was not changed for it. The four revisions' project checks (``make
eco-checks``: scan shift, four-state, memory resets, latency and supply
wiring) passed on their layouts.

Sign-offs of the revisions and the speed grade
----------------------------------------------

The base's two revisions and the speed grade were then run through the
whole sign-off, one at a time with ``--record -j 12`` (runs 88 to 90), and the compact
outline's revision on all layers after them (run 91). The
revisions' runs gave the sign-off command the arguments that ``make
eco-signoff`` and ``make eco-metal-signoff`` give it. The change orders'
copies of the sources differed from the tree only in ``signoff/pending``,
whose new row those targets take as a changed input, so they would have
copied and synthesized both orders again for the same layouts. The
revisions' project checks (``make eco-checks``) had passed on these
layouts. Each run took 63 to 91 minutes, again mostly in the extra DRC
rules (5,421 s on the revision on all layers)::

    SIGNOFF PASS udc_remap_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL udc_remap_metal (not signed off): 28 passed; failed: slack, electrical; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_compact_eco: 30 passed; not applicable: rebuilt, levels, faults, record

======================  =========  ========  =======  =======  =======  ========  ======  ==========
Configuration (run)     Period ns  Setup ns  Hold ns  Skew ns  Slew ps  Power mW  Drop %  Cells
                                                                                          changed
======================  =========  ========  =======  =======  =======  ========  ======  ==========
All layers (88)         7.246      +0.239    +0.063   0.350    114.0    53.09     0.099   333/68/0/0
Metal only (89)         7.246      -0.442    +0.063   0.350    113.8    53.14     0.099   0/0/0/0
Compact all (91)        7.246      +0.153    +0.066   0.297    113.5    54.81     0.083   333/68/0/1
Speed grade (90)        6.666      +0.360    +0.057   0.280    118.6    54.80     0.193   n/a
All layers, 1.5 (81)    7.246      +0.737    +0.052   0.317    112.4    50.05     0.069   332/67/0/1
Metal only, 1.5 (82)    7.246      +0.737    +0.052   0.317    112.4    50.07     0.069   0/0/0/0
Speed grade, 1.5 (80)   6.666      +0.324    +0.083   0.310    117.6    51.55     0.079   n/a
======================  =========  ========  =======  =======  =======  ========  ======  ==========

The cells changed are those added, removed, moved and resized against
the base, and every run found 0 DRC markers. The revision on all layers
keeps +0.239 ns of setup, against +0.596 ns on its base. Its worst path
ends at lane 1's normalize register ``out_kernel[1]``, from the kernel
sum, which ECO 1 changes and whose cone it maps again.

The revision in metal only misses setup by 0.442 ns at lane 1's
``out_kernel[6]``, the one endpoint that misses, and slew at 12 pins
(2.938 ns at ``out_kernel[1]``, against 2.507 ns). In release 1.6's base
the twelve normalize registers of lane 1 lie on both sides of lane 1's
upper coefficient memory (y = 299 to 507 um, the memory from 328.9 to
447.6 um), and the lane's spare island stands south of them, where the
spares that ECO 1 uses lie (y = 219 to 291 um). The wires to and from the
registers north of the memory run round its west end, nine of them 876
to 967 um long, and the spare ``o21ai_1`` that drives
``out_kernel[6]`` takes 2.17 ns into 183 fF::

    2   18.9204    0.2771    0.3859    6.5028 v spare_lane_1_xor_2/X (sg13g2_xor2_1)
    1  182.9781    2.7330    2.1686    8.6714 ^ spare_lane_1_oai_28/Y (sg13g2_o21ai_1)
                   2.7436    0.1475    8.8190 ^ u_lane_1.out_kernel[6]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                      -0.4419   slack (VIOLATED)

The change stage's own timing had already shown it, setup -0.359 ns
after ECO 1, but the stage does not stop on a miss, and the revision's
project checks time nothing. ``make eco-checks`` now also runs
``eco-check-slack``, which reads each order's report and fails on a
figure below 0 (5827b3e). It fails on both revisions in metal only,
passes on both on all layers, and fails on a damaged report. The
compact outline's revision in metal only shows -0.199 ns the same way, and its sign-off was
not run. The revisions on all layers place new cells beside the
registers and keep +0.177 ns (base) and +0.065 ns (compact) by the same
stage's figure. A fix in the base's placement, keeping each lane's normalize registers
on one side of its memory or the island beside the side that holds
them, would have built the bases and all four revisions again. The
change stage in metal only was mended instead (The revisions in metal
only, below).

The revisions' mutant checks catch 26 of 30, with the base's five
survivors (the row-map mutant is numbered 28 in their draw). The speed
grade's bench now takes ``sweep_queue``, and its mutant check catches
26 of 30. The speed grade's project checks passed but for the change-order room
check, which finds 17.4% of the sites beside lane 0's normalize
registers free, against 18%: four tie cells of an outline memory's
inputs lie in two of the padding windows.

The compact outline's revision on all layers was signed off next (run
91, setup +0.153 ns). Its revision in metal only was not run through the
sign-off then, since its change stage had reported a miss of the same
kind.

The revisions in metal only
---------------------------

Both revisions in metal only missed timing because ECO 1's logic stands on
spares of the smallest drive, far from some of the registers that it
feeds or reads. On the base, six of lane 1's cone outputs ran 880 to
970 um round the ``coef_1_hi`` SRAM's west end from ``o21ai_1`` spares
(run 89, above). On the compact outline, lane 0's island stands 700 to
1,200 um from six of lane 0's ``pair_sum`` registers, whose bits the
restored ``kernel_sum[7]`` adds, and each of those registers drove its
own adder and the far island on one net. The adder's path fell to
-0.199 ns by the change stage's timing::

         5    0.179    1.127    1.138    3.370 ^ u_lane_0.pair_sum[0][6]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         3    0.113    0.369    0.680    4.050 ^ load_slew174/X (sg13g2_buf_2)
                                         8.844   data required time
                                        -9.043   data arrival time
                                        -0.199   slack (VIOLATED)

The change stage in metal only now buffers, after routing, the touched
nets that it leaves too slow, in up to three rounds, each timed on
freshly extracted wires and routed again (6769b86; Plan of udc_remap,
Timing, antennas and power). A net that a spare drives with over 2.0 ns
of slew gets a buffer of the driver's own island ahead of all its loads,
or where none is left, the nearest within a third of the net's length.
A net over 300 um whose driver has less than 0.15 ns of setup slack gets
the buffer that splits it best, ahead of the change's loads alone. Two
trials came first. One buffered every touched net below the margin,
judged by the driver's slack alone. Inside a cone, every driver on the
worst path shares its slack, so it took 21 buffers on the base, most of
them on short nets and from clusters up to 830 um away, and left the
revision at -7.2 ns. The other took the buffer within half the way from
the driver to the island, found none for two of the compact outline's
registers, and left -0.004 ns.

=====================  ===========  ===========  ============  ==============
Revision               Stage, ns    Stage, ns    Changed       Buffers,
                       before       after        registers ns  island/cluster
=====================  ===========  ===========  ============  ==============
Base, metal only       -0.359       +0.563       +0.826        4/2
Compact, metal only    -0.199       +0.122       +0.769        0/6
=====================  ===========  ===========  ============  ==============

The base's revision is then held by the base's own worst path. A first
whole sign-off of it failed only its slack and electrical groups, on the
two pending rows of run 89, since nothing failed under them any more
(``nothing fails under the pending row ...: remove the row``), with setup
+0.595 ns. It was stopped in the DRC deck, and the rows were taken out
(d1fed14).

The compact outline's revision then failed its clock check (run 92,
stopped in the DRC deck)::

    fail slew/func/typ_1p20V_25C: 294.52 ps (at most 150), spare_lane_0_flop_1/CLK; 6 of 9559 pins over

A new register took the spare flop of its island nearest to its logic,
and then the nearest leaf of its clock with a free sink. On the compact
outline, that leaf lay 279 um from lane 0's island, and its wire grew by
941 um. A new register now takes its island's flop only where a free
leaf of its clock lies within 100 um of it, and else the free spare flop
nearest to its logic, of any island or cluster, that has one (ae72c46).
Lane 0's ``kernel_sum[7]`` takes a flop of a lane 0 cluster 43 um from a
free leaf and about 350 um from the island. The stage then reads setup
+0.109 ns and hold +0.100 ns after both orders, and +1.313 ns into the
changed registers. The base's flops lie 0 and 51 um from free leaves and
keep their choice: the stage, run again with the new rule, wrote the
same DEF for ECO 1.

The base's revision was then run through the whole sign-off with
``--record -j 12`` (run 93), and the compact outline's after it (run
94). Run 94 failed on its frozen check alone, which named lane 0's island
flops as the only ones of lane 0 whose clock pins may change, and it was
stopped in the DRC deck::

    fail clock_tree: 1 changes: spare_lane_0_0_flop_1 (was on spare_lane_0_0_tie_336.L_LO, is on clkbuf_leaf_5_channel_clock_2896.X)
    fail listed: 1 frozen.except names that match no change: spare_lane_0_flop_*

The compact outline's exception now names lane 0's cluster flops with
its island's, and still allows four changes (cdc8eaf). With it, run 95
signed off the same layout. The lines of runs 93 and 95::

    SIGNOFF PASS udc_remap_metal: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_compact_metal: 30 passed; not applicable: rebuilt, levels, faults, record

======================  =========  ========  =======  =======  =======  ========  ======  ==========
Configuration (run)     Period ns  Setup ns  Hold ns  Skew ns  Slew ps  Power mW  Drop %  Cells
                                                                                          changed
======================  =========  ========  =======  =======  =======  ========  ======  ==========
Metal only (93)         7.246      +0.595    +0.063   0.350    113.8    53.14     0.099   0/0/0/0
Compact metal (95)      7.246      +0.209    +0.068   0.297    113.5    54.86     0.083   0/0/0/0
Metal only (89)         7.246      -0.442    +0.063   0.350    113.8    53.14     0.099   0/0/0/0
Compact all (91)        7.246      +0.153    +0.066   0.297    113.5    54.81     0.083   333/68/0/1
======================  =========  ========  =======  =======  =======  ========  ======  ==========

Both runs found 0 DRC markers, and neither revision adds, removes,
moves or resizes a cell. The base's revision keeps the base's setup
within 1 ps (+0.595 ns against +0.596 ns in run 85). The compact
outline's reads +0.209 ns, against the stage's +0.109 ns and +0.318 ns
on its base (run 86). Run 93 took 80 minutes and run 95 75 minutes,
most of it in the DRC deck's extra rules. Counted by the workload's
reads and writes (``scripts/macro_energy.py`` on each run), the
memories' clock energy is 3,898 nJ against the check's 1,284 nJ in both,
so the revisions take about 69.1 and 70.9 mW. The project checks of both
(``make eco-checks``, with ``eco-check-slack``) passed on their
layouts.

Views and the stricter antenna deck
-----------------------------------

``make views views-compare`` passed on the base: the models' port slack
is within -0.001 to +0.005 ns of the sign-off's at every port figure that
the sign-off gives. On the compact outline the views were written, but
``views-compare`` stopped. A path of the sign-off's setup report counted
its budget from an APB register's clock at 0.5793 ns, where the script
took 0.5778 ns from the sign-off's mean arrival, beyond its 1 ps
tolerance. The sign-off counts each clock's input budgets from one port
register near the mean, which on the compact outline lies 1.5, 3.6 and
8.4 ps off the mean of ``clk_apb`` at the slow, typical and fast
corners, and within 0.5 ps on the base. The comparison now counts the
budgets from that register's arrival in the sign-off's reports, requires
every input path of a clock to give the same arrival, and fails on a
report in which one path gives another (cbb7284). With it the models are
within the ranges below of the sign-off's figures:

=====================  ==========================
Configuration (run)    Model minus sign-off, ns
=====================  ==========================
Base (85)              -0.001 to +0.004
Compact (86)           -0.002 to +0.002
All layers (88)        -0.001 to +0.004
Compact all (91)       -0.002 to +0.002
Speed grade (90)       -0.005 to +0.002
Metal only (93)        -0.001 to +0.004
Compact metal (95)     -0.002 to +0.002
=====================  ==========================

``make antenna-strict`` found 0 markers on the final GDS of all seven
configurations, one after another on one core, about 35 minutes each,
and again on both revisions in metal only as signed off in runs 93 and
95.

Not done
--------

* Every release run. Each whole sign-off takes about 63 to 105 minutes,
  run one at a time.
* The change stages still do not stop on a setup miss of their own
  timing; ``eco-check-slack`` catches it after them.
* The change-order room check fails on the base and on the speed grade
  (above).
* The bases' and the speed grade's power by access is over 68 mW
  (pending rows ``power_base`` and ``power_fast``).
* No project case covers the read time after a change to a shorter
  LINE_BEATS (P10). It was seen in the review's runs alone.
* On the compact outline's revision in metal only, two of lane 0's
  pair-sum registers still drive lane 0's island 650 to 1,160 um away on
  the net of their own adder, with 0.109 and 0.122 ns of setup slack by
  the change stage, since no free buffer splits their nets within the
  stage's limits. The stage judges a buffer's place by half-perimeter,
  which does not see the memories, and each buffer or flop that it takes
  from a cluster is one fewer for a third order there.
* The simulator warns that ``sweep`` in ``lattice_seq`` and
  ``issue_read`` and ``issue_capture`` in ``window`` have a second
  writer. Each is an array of structures whose valid bit is written under
  the free clock with reset and whose other fields are written under a
  gated clock, so every field has one writer. The RTL is unchanged.
* The testbench's message for a ``pix_ready`` drop still says that the
  stream meets the lattice rule, since the model's rule check counts
  emitters only; the two listed runs break the rule as now stated.
