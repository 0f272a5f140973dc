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
     each emit stage in its  slack,
     own island              electrical
===  ======================  =========  =======  ========  ========  ========  =========  =====  ==========

Synthesis slack is the synthesis tool's own estimate with ideal clocks and
wires by fan-out. The global placer's final overflow, 0.099 in runs 3 and
4, is a density figure and not routing overflow. Runs 5, 6, 8 to 13 and 15 to 17 give the
sign-off's figures: setup at the slow corner and hold at the fast one,
with extracted parasitics; their global routing left no edge short of
real tracks, and their DRC column is the kit's deck on the GDS.
Runs 7, 8 and 18 ran only the sign-off checks named in the stage column.
``signoff.csv`` holds the main figures of run 15 (``udc_remap``), run 16
(``udc_remap_metal``) and run 17 (``udc_remap_eco``), written by the
sign-off command's ``--record``. The DRC column of runs 14 and 18 is the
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
