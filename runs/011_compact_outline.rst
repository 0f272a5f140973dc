Compact outline and the open points of release 1.1
==================================================

The cost-down version of the driver IC gives the block 20% less area.
These runs chose the compact outline's arrangement at placement and
global route, signed off the compact base and its revision in metal only,
and closed the open points of release 1.1: the clock skew of the lower
slew tree, ECO 1's slack on all layers and the long wires of ECO 2 in
metal only.

Arrangement trials (runs 19 and 20)
-----------------------------------

Both trials are ``make global-route OUTLINE=compact THREADS=8`` from
synthesis, with scan flops, clock gates and the clock tree in. The compact
core is 2,245.44 x 1,496.88 um and the die 2,265.60 x 1,519.56 um
(3,442,715 um2, against the goal of 3,453,000 um2), with the cells and
macros at 60.4% of the core (Plan of udc_remap, Compact outline). Timing
is the flow's, at the slow corner on estimated wires.

===================================  ==========  ==========  ==========
Figure                               Base        Trial A     Trial B
===================================  ==========  ==========  ==========
channels A to D, set (um)            204.1 each  158.8 each  139.9,
                                                             253.3,
                                                             139.9, 94.5
setup after placement (ns)           +0.354      +0.194      +0.444
tracks over adjusted capacity        628         1,861       3,587
edges short of real tracks           0           0           340
tightest area                        133%        135%        134%
global route wire length (m)         5.82        5.99        6.11
setup at global route (ns)           +0.694      +0.154      +0.044
hold at fast, global route (ns)      +0.075      +0.061      +0.077
===================================  ==========  ==========  ==========

Trial A is the base's arrangement in the smaller core. Its only crowded
area is the east half of channel B, where the window's flops spill out of
the 616 um middle region and meet the line buffers' reads turning north
and south (``runs/img/congestion_compact.png``, beside the base's
``runs/img/congestion.png``). No edge is short of real tracks, and
Metal5 over the macros carries little: 23.8% of Metal5's capacity is used
over the whole die.

Trial B widened channel B to take the window and narrowed A, C and D to
pay for it. Channel G, which takes the height of C, then crowded with
lane 1's coefficient reads, and the west spine with the write data of
channel A (``runs/img/congestion_compact_trial_b.png``). It left 340
edges short of real tracks and 0.044 ns of setup, so trial A was taken.
Trial A then routed with no router rule violation and +0.262 ns of setup
in the flow's final stage.

::

    [INFO GRT-9010] 844 gcell edges exceed the adjusted capacity by 1861 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (2232.0, 561.6) (2265.6, 590.4) um: 135% of what detailed routing can fill; 0.2% of the die is above 100%.

First sign-off of the compact base (run 21)
-------------------------------------------

``signoff run signoff/udc_remap_compact.toml`` on trial A's routed
design (the flow of commit 1d1ce5d) passed 26 groups, with setup +0.239 ns, a drop of 0.09%, DRC and
LVS clean, and failed three:

::

    fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[2], scan_in[3], scan_in[5]
    fail hold/shift/fast_1p32V_m40C: -0.072285 ns (at least 0), scan_in[5] to u_lane_0.pair_sum[3][5]$_DFF_P_/SCD; 2 of 17930 endpoints miss, by 0.09732 ns in all
    fail slew/func/typ_1p20V_25C: 178.61 ps (at most 150), u_emit_0.main_weight[2]$_DFF_P_/CLK; 6 of 8965 pins over

Repair had taken out the buffers that the clock tree stage puts on the
scan inputs, because their nets met every limit without them, and three
ports were left wired straight to scan flops far inside the core, with
no hold delay in front of them. In the base the same happened, but hold
repair had put a delay cell on each port's net. The scan input buffers
are now kept through every repair.

The slew miss was a clock leaf whose buffer stood in channel E, above
``coef_0_hi``, while one of its flops stood below it, east of
``outline_0``. The leaf's wire went round the memory. The same fault is
the cause of the base's skew, below.

Clock skew (run 22)
-------------------

Release 1.1's base had 0.474 ns of skew at the flops. Two errors of the
tree builder's wire estimate worked against each other. The flops of the
open middle region were early (about 2.03 ns at the slow corner), because
the tree was balanced on the platform's default wire values, which make
long clock wires slower than extraction finds them. The flops in the
channels beside the memories, about 2,980 of them with all the read
capture registers, were late (2.17 to 2.27 ns), because their leaves
joined sinks on both sides of a memory and the router took the wire round
the memory's end, up to 6.2 times the estimated length.

The clock tree stage now feeds each channel beside the memories from one
buffer at its mouth (2,591 sinks in ten channels of the base), estimates
the tree's wires on the slow-corner extraction rules, and bounds the
skew at 0.6 ns, which keeps the memories' planned advance. In trial
builds of the base the flow's final stage measured 0.183 ns of flop skew
and an advance of 0.43 ns at this bound, where 0.5 ns gave 0.189 ns and
an advance of 0.33 ns, and 0.7 ns gave 0.120 ns and 0.51 ns. Setup moved by about 0.3 ns between runs of nearly the
same tree, so the bound was chosen by the advance.

Run 22 is the whole sign-off of the base with this tree and the kept scan
input buffers, on the flow of commit 1de689b: ``SIGNOFF PASS udc_remap:
29 passed``.

=================================  ================  ================
Figure                             Run 15            Run 22
=================================  ================  ================
clock skew, sign-off               0.474 ns          0.223 ns
clock slew at typical              132.17 ps         63.2 ps
setup, slow                        +0.141 ns         +0.546 ns
hold, fast                         +0.063 ns         +0.077 ns
=================================  ================  ================

ECO 1 on all layers
-------------------

In release 1.1 ECO 1 on all layers kept +0.309 ns at its changed
registers, against +1.418 ns in metal only on the same base. The
all-layer stage copied the cone as the whole patched design's synthesis
built it. That synthesis saw about 5 ns to spare at the normalize stage
and made the round-half-up increment a chain of 15 small gates. On
release 1.1's base the lane spare islands fill the gap between the
kernel sum and normalize registers, the free sites there fell from 41% to
22%, and the legalizer set the chain's gates about 110 um apart. On
release 1.0's base the same cone gave +2.117 ns. The metal-only stage
maps its cone again within a budget of about 2 ns for the logic, which
gave 8 gates.

The all-layer stage now maps its cone again within the same budget, from
every cell the synthesis may use, one cone for each island. ECO 1 then
keeps +1.450 ns at its changed registers on release 1.1's base and
+1.718 ns on the base of run 22 (the stage's own extraction). With the
whole cone mapped at once, before the per-island writer, it kept +2.228 ns
on release 1.1's base, and that revision passed ``make eco-verify``. The chain still runs about 1.1 mm round the lane island, and
moving the new cells towards their registers gave between +1.75 and
+3.13 ns with no setting that held over several draws, so placement was
left as it is.

ECO 2 in metal only
-------------------

Run 18 keeps each emit stage's new logic in its own island and routes
detoured nets again (``010_spare_islands.rst``). On the bases of this
release the goal of no new wire over 300 um, besides ``ctrl_expose``, is
still not met. Each emit island stands at its stage's output registers,
which are held in the emitter region at the east pins, while the
``blended`` registers that feed the new AND gates lie where the placer
put the rest of the stage. On the base of run 22 those are about 1 mm
apart, and the ``blended`` nets of ``u_emit_0`` grow by 0.97 to 1.29 mm.
The APB address nets grow by about 450 um from the port buffers on the
south edge to the APB island. Meeting 300 um would need the islands at
the ``blended`` registers and the output registers' region moved, or the
change stage to reuse nets that the base already has, which is a change
of the base. It is listed as open.

Compact base and its reserves (runs 23 to 26)
---------------------------------------------

Run 23 signed off the compact base with the channel clock buffers and the
kept scan input buffers, on the flow of commit 1de689b: ``SIGNOFF PASS udc_remap_compact: 29 passed``,
setup +0.152 ns, clock slew 60.3 ps at typical. Of the project's checks,
the room check of the change orders on all layers failed:

::

    FAIL  reserve normalize_0: 16.3% of 528 sites free beside 12 cells and 9 padding sites each, at least 18% (20% planned)
    FAIL  reserve normalize_1: 15.8% of 524 sites free beside 12 cells and 9 padding sites each, at least 18% (20% planned)

The placement stage pads the normalize registers to keep a fifth of the
sites beside them free, but the padding held only in that stage. The
clock tree and global routing stages legalized their new buffers into the
free sites, and in the denser compact core they took more of them. Both
stages now apply the reserves' padding too. With it, runs 25 (compact)
and 26 (base) are the sign-offs on commit 6b180d6, and every project
check of each passed, each also failing on its damaged input. The
compact outline's reserves are 19.5% to 20.5%.

Run 24 was the first sign-off of the compact revision in metal only,
started beside runs 22 and 23 and a stricter antenna run. The machine
ran out of memory in the rule decks, and the kernel stopped it after its
power check. No more than two sign-offs now run at once, in ``make
signoff`` too.

The compact outline against the base, both on commit 6b180d6 (sign-off
figures, slow corner unless named):

======================================  ================  ================
Figure                                  Base, run 26      Compact, run 25
======================================  ================  ================
die                                     4,316,730 um2     3,442,715 um2
core                                    4,225,338 um2     3,361,154 um2
utilization, placed                     51.1%             64.3%
standard-cell area                      1.082 mm2         1.080 mm2
wire length                             4.58 m            4.69 m
global route, tracks over adjusted      1,022 on 601      1,912 on 927
capacity (edges short of tracks)        edges (0)         edges (0)
worst setup                             +0.163 ns         +0.105 ns
worst hold, fast                        +0.053 ns         +0.052 ns
clock skew                              0.192 ns          0.139 ns
mean clock arrival, ``clk_pix``         1.368 ns          1.444 ns
clock slew at typical                   66.9 ps           60.9 ps
workload power                          85.4 mW           87.0 mW
worst static drop                       0.081%            0.093%
DRC, LVS, antennas                      clean             clean
======================================  ================  ================

The compact outline's worst setup paths are the sequencer's sweep control
(``u_lattice_seq.sweep[88]`` to ``buffer_busy[2]``, +0.105 ns) and the
line buffers' read address (``u_pix_in.current_buffer[2]`` to
``u_lattice_seq.rd_addr[4]``, +0.138 ns), which run from the middle region
into the west column's channels (Design review, case C6). The drop is
below the plan's estimate of 0.25%.

The stricter antenna deck (``make antenna-strict``) found no marker on
the base's GDS of run 22, in 18 minutes, and none on the GDS of runs 25
and 26.

Compact outline in metal only (run 27)
--------------------------------------

``make eco-metal OUTLINE=compact`` made both change orders on run 25's
spares, and ``make eco-metal-signoff OUTLINE=compact`` gave ``SIGNOFF
PASS udc_remap_compact_metal: 30 passed``: cells added, removed, moved and
resized 0, all nine frozen items held (the five joined spare flops
excepted), setup +0.105 ns, hold +0.052 ns, clock slew 60.9 ps at typical,
drop 0.093%. Every project check passed and failed on its damaged input:
scan shift through 8,970 of 8,970 flops, four-state, memory resets,
latency of 19 clocks at most, and the supply wiring, 56,995 shapes equal
to the base's.

The stage's figures for each order, on its own extraction:

=========================  ==================================  ==================================
Figure                     ECO 1                               ECO 2
=========================  ==================================  ==================================
spares used, lane_0 or     37 aoi, 1 flop, 16 inv, 32 nand,    5 aoi, 1 buf, 1 flop, 6 inv, 2
apb island                 36 nor, 24 oai, 18 xnor, 5 xor      mux, 11 nand, 10 nor, 2 oai (38)
                           (169)
spares used, lane_1 or     38 aoi, 1 flop, 17 inv, 30 nand,    4 aoi, 2 flops, 12 inv, 2 nor,
emit_0 island              41 nor, 27 oai, 14 xnor, 6 xor      6 oai (26)
                           (174)
spares used, emit_1        none                                4 aoi, 12 inv, 2 nor, 6 oai (24)
island
setup at the changed       +4.443 before, +2.034 after         +4.970 before, +4.598 after
registers, slow
hold at the changed        +0.209 before, +0.312 after         +0.244 before, +0.194 after
registers, fast
longest new wire           176.0 um                            1,431.4 um (``ctrl_expose``)
largest growth of a base   632.8 um                            471.4 um (``net17``, an APB
wire                       (``u_lane_0.pair_sum[1][0]``)       address bit)
=========================  ==================================  ==================================

Left for a third order: 67 and 62 spares in the lane islands, 20 in the
APB island, 23 and 25 in the emit islands (197), and all 728 in the
clusters. On the compact outline the emit stages lie closer to their
output registers than on the base, so ECO 2's ``blended`` nets stay
short, and its only other nets over 300 um are seven APB address nets,
which grow by 421 to 471 um from the port buffers to the APB island.

The base's revisions on the new tree (runs 28 and 29)
-----------------------------------------------------

Both change orders were made again on run 26's base. In metal only
(run 28), ``make eco-metal-signoff`` gave ``SIGNOFF PASS udc_remap_metal:
30 passed``, with setup +0.138 ns, hold +0.053 ns, clock slew 73.8 ps at
typical and no cell added, removed, moved or resized, and every project
check passed (scan shift through 8,970 flops, supply wiring of 75,187
shapes equal to the base's). On all layers (run 29), ``make
eco-signoff`` gave ``SIGNOFF PASS udc_remap_eco: 30 passed``, with setup +0.139
ns, hold +0.053 ns and clock slew 70.0 ps at typical, and every project
check passed.

===================================  ==================  ==================
Changed registers, stage figures     In metal only       On all layers
===================================  ==================  ==================
ECO 1 setup, before and after        +4.945, +1.828 ns   +4.945, +1.717 ns
ECO 1 hold, before and after         +0.181, +0.295 ns   +0.181, +0.282 ns
ECO 2 setup, before and after        +4.791, +3.645 ns   +4.792, +4.218 ns
ECO 2 hold, before and after         +0.293, +0.174 ns   +0.293, +0.209 ns
cells added, removed                 0, 0                376, 78
cells moved, resized                 0, 0                0, 0
===================================  ==================  ==================

In metal only, ECO 1's longest new wire is 250.2 um. ECO 2's is
``ctrl_expose`` at 1,571.4 um, and twelve ``blended`` nets of ``u_emit_0``
grow by 0.96 to 1.36 mm, because that stage's ``blended`` registers lie
about 1 mm from its island at the output registers (ECO 2 in metal only,
above).

Sign-off lines
--------------

The last line of each sign-off of commit 6b180d6, each run on its own
with ``--record``, which wrote ``runs/signoff.csv``:

::

    SIGNOFF PASS udc_remap_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_compact_metal: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_metal: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_eco: 30 passed; not applicable: rebuilt, levels, faults, record

These runs were not one ``make signoff`` from a clean checkout, and had
no release run or views. The release record (runs 30 to 34) gives them.
