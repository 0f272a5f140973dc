Runs
====

Each row is a run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and the specification's uncertainty;
placement timing has ideal clocks, so its hold figure is before any clock
tree. Cell counts are the synthesized netlist's, scan flops not yet in (runs
10 and 11: the patched copy's).
Area is the standard-cell area of the placed or routed design (scan flops,
repair and tree buffers) beside 1.079 mm2 of macros.

===  ======================  =========  =======  ========  ========  ========  =========  =====  ==========
No.  Run                     Stage      WNS ns   TNS ns    Hold ns   Overflow  DRC        Cells  Cell area
                                                                               markers           mm2
===  ======================  =========  =======  ========  ========  ========  =========  =====  ==========
1    Trial synthesis,        synthesis  -1.02    -70.2     n/a       n/a       n/a        57601  0.941
     TAPS = 12
2    Trial synthesis,        synthesis  -1.02    n/a       n/a       n/a       n/a        48773  0.812
     TAPS = 8
3    First placement         placement  -0.018   -0.018    -0.676    n/a       n/a        48760  1.014
4    Placement with the      placement  -0.086   -0.127    -0.709    n/a       n/a        48621  1.012
     clocked ready twin
5    First routed run,       sign-off   +0.172   0         +0.058    0         0          48608  1.070
     estimated core
6    RTL freeze, frozen      sign-off   +0.195   0         +0.036    0         0          48608  1.062
     outline
7    SRAM input diodes,      sign-off   n/a      n/a       n/a       0         n/a        48608  n/a
     emitter region          antenna,
                             clocks
8    Emitter clock buffer,   sign-off   +0.388   0         +0.064    0         n/a        48608  1.072
     corner-scaled           slack,
     extraction              clocks
9    Closing run, clean      sign-off   +0.388   0         +0.064    0         0          48608  1.072
     ``make signoff``
10   Both change orders on   sign-off   +0.388   0         +0.064    0         0          48842  1.074
     run 9
11   Both change orders,     sign-off   +0.388   0         +0.064    0         0          48842  1.074
     workload named
12   Release 1.0, clean      sign-off   +0.388   0         +0.064    0         0          48608  1.072
     ``make signoff``, base
13   Release 1.0, same run,  sign-off   +0.388   0         +0.064    0         0          48842  1.074
     both change orders
14   Spare cells, trials of  ECO stage  n/a      n/a       n/a       n/a       0          n/a    n/a
     the metal-only stage
15   Release 1.1, clean      sign-off   +0.141   0         +0.063    0         0          48608  1.094
     ``make signoff``, base
     with spare cells
16   Release 1.1, same run,  sign-off   +0.110   0         +0.063    0         0          48842  1.094
     both orders in metal
     only
17   Release 1.1, same run,  sign-off   +0.135   0         +0.063    0         0          48842  1.097
     both orders on all
     layers
18   ECO 2 in metal only,    sign-off   +0.107   0         +0.063    n/a       0          n/a    n/a
     each emit stage in its  (two
     own island, slack and   groups)
     electrical groups only
19   Compact outline, trial  global     +0.154   0         +0.061    0         n/a        48608  1.097
     A: two columns, equal   route
     channels
20   Compact outline, trial  global     +0.044   0         +0.077    340       n/a        48608  1.102
     B: channel B widened    route
21   Compact outline, first  sign-off   +0.239   0         -0.072    0         0          48608  1.097
     sign-off (trial A)
22   Base, channel clock     sign-off   +0.546   0         +0.077    0         0          48608  1.085
     buffers, kept scan
     input buffers
23   Compact outline, same   sign-off   +0.152   0         +0.058    0         0          48608  1.084
     flow as run 22
24   Compact outline in      sign-off,  n/a      n/a       n/a       n/a       n/a        48842  n/a
     metal only, first       stopped
     sign-off
25   Compact outline,        sign-off   +0.105   0         +0.052    0         0          48608  1.080
     reserves kept through
     the tree and routing
26   Base, same flow as      sign-off   +0.163   0         +0.053    0         0          48608  1.082
     run 25
27   Compact outline in      sign-off   +0.105   0         +0.052    0         0          48842  1.080
     metal only, both
     orders on run 25
28   Base in metal only,     sign-off   +0.138   0         +0.053    0         0          48842  1.082
     both orders on run 26
29   Base, both orders on    sign-off   +0.139   0         +0.053    0         0          48842  1.085
     all layers on run 26
30   Release 1.2, clean      sign-off   +0.163   0         +0.053    0         0          48608  1.082
     ``make signoff``, base
31   Release 1.2, same run,  sign-off   +0.105   0         +0.052    0         0          48608  1.080
     compact outline
32   Release 1.2, same run,  sign-off   +0.139   0         +0.053    0         0          48842  1.085
     base, all layers
33   Release 1.2, same run,  sign-off   +0.138   0         +0.053    0         0          48842  1.082
     base, metal only
34   Release 1.2, same run,  sign-off   +0.105   0         +0.052    0         0          48842  1.080
     compact, metal only
35   Release 1.2 by phase    power      n/a      n/a       n/a       n/a       n/a        48608  n/a
     (runs 30 and 31)        phases
36   Emit and APB regions,   ECO 2      n/a      n/a       n/a       n/a       0          48608  n/a
     release 1.2 RTL         metal
37   Tree slew aim, release  power,     +0.381   0         +0.056    n/a       n/a        48608  n/a
     1.2 RTL                 clocks,
                             slack
38   Gates in window, line   power,     +0.165   0         +0.075    n/a       n/a        n/a    n/a
     buffers, sequencer      clocks,
                             slack
39   All gates, RTL          power,     +0.263   0         +0.044    n/a       n/a        48889  n/a
     21130fa                 clocks,
                             slack
40   Channel buffers below   power,     +0.231   0         +0.053    n/a       n/a        48889  n/a
     the gates (compact      clocks,
     +0.193, +0.059)         slack
41   Emit islands south      ECO 2      n/a      n/a       n/a       n/a       n/a        48889  n/a
                             metal
42   Islands in their        power,     +0.344   0         +0.057    n/a       n/a        48889  n/a
     regions (compact        clocks,
     +0.278, +0.038)         slack
43   Power recovery on       power,     -0.014   n/a       +0.067    n/a       n/a        48889  n/a
     cells with slack        slack
44   Release 1.3, clean      sign-off   +0.560   0         +0.034    0         0          48522  1.078
     ``make signoff``, base
45   Release 1.3, same run,  sign-off   +0.081   0         +0.069    0         0          48522  1.088
     compact outline
46   Release 1.3, same run,  sign-off   +0.560   0         +0.035    0         0          48277  n/a
     base, all layers
47   Release 1.3, base,      sign-off   +0.560   0         +0.037    0         0          48277  n/a
     metal only, again
48   Release 1.3, same run   sign-off   +0.131   0         +0.069    0         0          48277  n/a
     as 44, compact metal
49   Emit islands at their   power,     +0.475   0         +0.054    n/a       n/a        48522  1.083
     registers' centre       clocks,
     (compact +0.304,        slack
     +0.057)
50   Release 1.3, clean      sign-off   +0.475   0         +0.054    0         0          48522  1.083
     ``make signoff`` of
     53d449c, base
51   Release 1.3, same run,  sign-off   +0.304   0         +0.057    0         0          48522  1.085
     compact outline
52   Release 1.3, same run,  sign-off   +0.475   0         +0.054    0         0          48277  n/a
     base, all layers
53   Release 1.3, same run,  sign-off   +0.475   0         +0.054    0         0          48277  n/a
     base, metal only
54   Release 1.3, same run,  sign-off   +0.161   0         +0.057    0         0          48277  n/a
     compact metal
55   Compact tree to a skew  clocks,    +0.059   0         +0.048    n/a       n/a        48522  n/a
     limit of 0.5 ns (skew   slack
     0.345 ns)
56   Speed grade, first      slack      +0.074   0         +0.031    n/a       n/a        48929  1.083
     build at 6.666 ns
57   Speed grade, setup      slack      +0.342   0         +0.018    n/a       n/a        48929  1.085
     repaired to 0.3 ns
58   Speed grade, and        slack      +0.342   0         +0.071    n/a       n/a        48929  1.085
     routed hold to 0.1 ns
59   Speed grade, whole      sign-off   +0.342   0         +0.071    0         0          48929  1.085
     sign-off of run 58
60   Compact, all layers,    frozen,    +0.293   0         +0.057    n/a       n/a        48277  n/a
     on 9c4538b's base       slack,
                             goals
61   Compact, spaced rule    slack,     +0.057   0         +0.046    n/a       n/a        48522  n/a
     on inner tree levels    clocks
     (skew 0.342 ns)
62   Spaced rule and 0.3 ns  slack,     +0.512   0         +0.063    n/a       n/a        48522  n/a
     setup repair, base      clocks,
     (compact +0.375,        power
     speed grade +0.347)
63   Speed grade, emit_0     slack,     +0.449   0         +0.060    n/a       n/a        48929  n/a
     clock group split       clocks,
                             power
64   Compact, whole          sign-off   +0.375   0         +0.044    0         0          48522  1.090
     sign-off of bbd91b8
65   Speed grade, whole      sign-off   +0.449   0         +0.060    0         0          48929  1.098
     sign-off of bbd91b8
66   Compact, all layers,    sign-off   +0.375   0         +0.044    0         0          48277  n/a
     whole sign-off
67   Compact, metal only,    sign-off   +0.227   0         +0.044    0         0          48277  n/a
     whole sign-off
68   Base revisions on run   frozen,    +0.512   0         +0.063    n/a       n/a        48277  n/a
     62's base               slack,
                             clocks
69   Base, whole sign-off    sign-off   +0.512   0         +0.063    0         0          48522  1.091
     of bbd91b8
70   Base, metal only,       sign-off   +0.512   0         +0.063    0         0          48277  n/a
     whole sign-off
71   Release 1.4, clean      sign-off   +0.512   0         +0.063    0         0          48522  1.091
     ``make signoff`` of
     1694dd5, base
72   Release 1.4, same run,  sign-off   +0.375   0         +0.044    0         0          48522  1.090
     compact outline
73   Release 1.4, same run,  sign-off   +0.449   0         +0.060    0         0          48929  1.098
     speed grade
74   Release 1.4, same run,  sign-off   +0.512   0         +0.063    0         0          48277  n/a
     base, all layers
75   Release 1.4, same run,  sign-off   +0.512   0         +0.063    0         0          48277  n/a
     base, metal only
76   Release 1.4, same run,  sign-off   +0.375   0         +0.044    0         0          48277  n/a
     compact, all layers
77   Release 1.4, same run,  sign-off   +0.227   0         +0.044    0         0          48277  n/a
     compact metal only
78   Release 1.5, base,      sign-off   +0.737   0         +0.052    0         0          47384  1.083
     repaired RTL b2f75ac
79   Release 1.5, compact    sign-off   +0.301   0         +0.068    0         0          47384  1.086
80   Release 1.5, speed      sign-off   +0.324   0         +0.083    0         0          47921  1.080
     grade
81   Release 1.5, all        sign-off   +0.737   0         +0.052    0         0          48809  n/a
     layers
82   Release 1.5, metal      sign-off   +0.737   0         +0.052    0         0          48809  n/a
     only
83   Release 1.5, compact    sign-off   +0.302   0         +0.068    0         0          48809  n/a
     all layers
84   Release 1.5, compact    sign-off   +0.302   0         +0.068    0         0          48809  n/a
     metal only
85   Release 1.6, base,      sign-off   +0.596   0         +0.063    0         0          52283  1.162
     repaired walk 21f84f0
86   Release 1.6, compact    sign-off   +0.318   0         +0.068    0         0          52283  1.169
87   Release 1.6, speed      sign-off   +0.360   0         +0.057    0         0          52999  1.168
     grade, failed on
     mutants only
88   Release 1.6, all        sign-off   +0.239   0         +0.063    0         0          53189  1.165
     layers
89   Release 1.6, metal      sign-off   -0.442   -0.442    +0.063    0         0          53189  1.162
     only, failed on setup
     and slew
90   Release 1.6, speed      sign-off   +0.360   0         +0.057    0         0          52999  1.168
     grade
91   Release 1.6, compact    sign-off   +0.153   0         +0.066    0         0          53189  1.172
     all layers
92   Release 1.6, compact    sign-off,  +0.213   0         n/a       0         n/a        53189  n/a
     metal only, buffered,   stopped
     failed on clock slew
93   Release 1.6, metal      sign-off   +0.595   0         +0.063    0         0          53189  1.162
     only, buffered nets
94   Release 1.6, compact    sign-off,  n/a      0         n/a       0         n/a        53189  n/a
     metal only, flop near   stopped
     a free leaf, failed on
     frozen
95   Release 1.6, compact    sign-off   +0.209   0         +0.068    0         0          53189  1.169
     metal only, frozen
     exception of lane 0's
     cluster flops
96   Release 1.6, base,      sign-off   +0.596   0         +0.063    0         0          52283  1.162
     make signoff f17a15b
97   Release 1.6, compact    sign-off   +0.318   0         +0.068    0         0          52283  1.169
98   Release 1.6, speed      sign-off   +0.360   0         +0.057    0         0          52999  1.168
     grade
99   Release 1.6, all        sign-off   +0.239   0         +0.063    0         0          53189  1.165
     layers
100  Release 1.6, compact    sign-off   +0.153   0         +0.066    0         0          53189  1.172
     all layers
101  Release 1.6, metal      sign-off   +0.595   0         +0.063    0         0          53189  1.162
     only
102  Release 1.6, compact    sign-off   +0.209   0         +0.068    0         0          53189  1.169
     metal only
103  Release 1.6, base,      sign-off   +0.596   0         +0.063    0         0          52283  1.162
     lock and record
104  Release 1.6, compact,   sign-off   +0.318   0         +0.068    0         0          52283  1.169
     lock and record
105  Release 1.6, speed      sign-off   +0.360   0         +0.057    0         0          52999  1.168
     grade, lock, record
106  Release 1.6, all        sign-off   +0.239   0         +0.063    0         0          53189  1.165
     layers, lock, record
===  ======================  =========  =======  ========  ========  ========  =========  =====  ==========

Synthesis slack is the synthesis tool's own estimate with ideal clocks and
wires by fan-out. The global placer's final overflow, 0.099 in runs 3 and
4, is a density figure and not routing overflow. Runs 5, 6, 8 to 13 and 15 to 17 give the
sign-off's figures: setup at the slow corner and hold at the fast one,
with extracted parasitics; their global routing left no edge short of
real tracks, and their DRC column is the kit's deck on the GDS.
Runs 7, 8, 18, 35 to 43, 49, 55 to 58, 60 to 63 and 68 ran only the sign-off checks named in the stage column, and runs 36 and 41 only the change stage in metal only, whose router check gives run 36's DRC column. Runs 37 to 43, 49 and 55 are trials on the flow's layouts toward release 1.3, and runs 56 to 70 toward release 1.4; none of them is a release run. Runs 56 to 59, 63, 65 and 73 are timed at the speed grade's 6.666 ns. The only failed item of runs 59, 65 and 66 is ``record``, since ``signoff.csv`` has no row of the speed grade or of the compact revision on all layers yet. Runs 56 to 58 ran the electrical checks with slack, and give the flow's cell area.
Runs 19 and 20 give the flow's own figures at global route, with
estimated wires, and their overflow is the count of edges short of real
tracks. Run 21's hold figure is in shift mode, its only miss. Run 24 was
stopped when the machine ran out of memory.
``signoff.csv`` holds the main figures of runs 85, 86, 88, 90, 91, 93
and 95, written by their sign-offs' ``--record``. Runs 92 and 94 were
stopped in the DRC deck once their clock and frozen checks had failed.
Run 92's hold column is empty, since only the functional mode's hold
(+0.027 ns) was read from it, and run 94, on the same layout as run 95, was not read. Runs 71 to 77 are release 1.4's release
run, on the same layouts as runs 64 to 70. Runs 44 to 48 were the first release run
of release 1.3, whose base revision in metal only missed ECO 2's wire
length goal; runs 50 to 54 replace them. The DRC column of runs 14 and 18 is the
change stage's router check. Run 14's slack is in its record, and run
18's is the sign-off's slack group on the revision with both orders in
metal only.

Records
-------

* Trial synthesis and the choice of TAPS (runs 1 and 2): ``001_trial_synthesis.rst``
* First placement of the whole design (runs 3 and 4): ``002_first_placement.rst``
* First routed run and the whole sign-off (run 5): ``003_first_routed_run.rst``
* RTL freeze and the whole sign-off on the frozen outline (run 6): ``004_frozen_outline.rst``
* Port timing of the hand-off views (run 9's database): ``005_views_port_timing.rst``
* Closure of the base design: antenna, emitter port window and extraction correlation (runs 7 and 8), and the closing run (run 9): ``006_closure.rst``
* The change orders on the routed base and the revision's sign-off (runs 10 and 11): ``007_change_orders.rst``
* Release 1.0: one clean ``make signoff`` of both revisions (runs 12 and 13), the release runs and the views: ``008_release.rst``
* Release 1.1: spare cells, the trials of the metal-only stage (run 14), one clean ``make signoff`` of the base and both revisions (runs 15 to 17), the release runs and the views: ``009_spare_cells.rst``
* ECO 2 in metal only with each emit stage's logic in its own spare island, and the wires over 300 um that remain (run 18): ``010_spare_islands.rst``
* The compact outline: its arrangement trials (runs 19 and 20), its sign-offs and its revision in metal only (runs 21, 23 to 25 and 27), the clock tree fed at the channel mouths and the base's sign-offs (runs 22, 26, 28 and 29), and ECO 1 on all layers: ``011_compact_outline.rst``
* Release 1.2: one clean ``make signoff`` of both outlines and the three revisions (runs 30 to 34), the release runs and the views: ``012_release_1_2.rst``
* Power recovery toward release 1.3: the breakdown of release 1.2 by unit and phase (run 35), the clock tree's slew aim and the clock gates (runs 37 to 40 and 42), power recovery by sizing (run 43), ECO 2's long wires in metal only (runs 36, 41 and 42), release 1.3's first run (runs 44 to 48), the emit islands at their registers' centre (run 49), release 1.3's run (runs 50 to 54) with the breakdown after, and a trial on the compact outline's skew (run 55): ``013_power_recovery.rst``
* The 150 MHz speed grade: its first build and path groups (run 56), its closure (runs 57 to 59), the compact outline's change orders on all layers (runs 60 and 66), the compact outline's clock skew and the repair margins in every configuration (runs 61 to 65 and 67 to 70), and the causes of release 1.3's open points: ``014_speed_grade.rst``
* Release 1.4: one clean ``make signoff`` of the seven configurations (runs 71 to 77) with their release runs, its first start, the views, the stricter antenna deck, and the causes of the compact outline's hold and of the speed grade's model at ``apb_paddr[10]``: ``015_release_1_4.rst``
* Release 1.5: the repairs of the sweep queue, the tile prefetch and the table port, the repair runs, the sign-offs of the seven configurations (runs 78 to 84), the layouts rebuilt after a mistaken start of the stricter antenna deck, the views, the stricter antenna deck's results and the release runs: ``016_release_1_5.rst``
* Release 1.6: the tile walk's four faults and their repair, the repair runs, the rebuilt layouts, the sign-offs of the base, the compact outline, the speed grade and the revisions (runs 85 to 95), the change stage in metal only mended for the revisions' misses, the reads after a change of line length, and the views: ``017_release_1_6.rst``
* Release 1.6: one ``make signoff`` of the seven configurations from an empty build folder (runs 96 to 102) and four of them again with their lock check (runs 103 to 106), and the room check's listed misses: ``018_make_signoff.rst``
