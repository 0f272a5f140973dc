Hand-off views of run 9 and their port timing
=============================================

The hand-off views were built by ``make views`` of the current flow from
the final database of run 9, the signed-off base of commit 09fc991, and
from the parasitics that run 9's sign-off extracted. The
build took 95 s with two threads on the shared machine. The port timing
of the models was then compared with the sign-off's own figures by
``make views-compare``, which takes under a second for the three corners,
and ``make views-compare-bad`` showed the comparison failing on damaged
inputs. Every figure below is from these views and this sign-off.

Checks
------

The checks of ``make views`` gave these results on run 9.

==========================  ======================================  ======================================
Check                       Result                                  On its damaged input
==========================  ======================================  ======================================
inputs                      database, DEF, GDS, report and three    fails on a final folder without the
                            SPEF files present; the report names    database, and on a report that names
                            the DEF and the GDS                     another DEF
abstract read back          219 pins, each on its port's layer      fails on the writer's own abstract:
                            and place; VDD in 36 and VSS in 34      TopMetal1 obstruction, and a VDD strap
                            TopMetal1 rectangles; 1,145 feed        that its pieces do not cover
                            points on pins of their net;
                            obstructions on Metal1 to Metal5
func constraints, read      setup 0.3858 / 2.1560 / 2.8472 ns and   fails with a source line of the port
alone                       hold 0.1609 / 0.1131 / 0.0639 ns at     budget procedures; fails without the
                            slow / typ / fast, equal to the         derates (setup 0.7387 ns at slow
                            project's constraints                   against 0.3858)
shift constraints, read     setup 26.4884 / 27.6291 / 28.2694 ns    not run apart; the same check
alone                       and hold 0.2418 / 0.1396 / 0.0776 ns,
                            equal to the project's constraints
models read back            func: arcs at 109 inputs (107 with      fails on the func model held to the
                            hold), 93 outputs and both clocks;      shift mode: scan_in[0] to scan_in[7]
                            shift: 117 inputs (115), 93 outputs     have no setup arc
port timing compared        14 ports at each corner, 14 figures     fails on a sign-off folder without its
                            beside the sign-off's (4 at slow, 5     report, on a timing report with one
                            at typ and at fast)                     path cut short, and on a port that the
                                                                    block does not have
==========================  ======================================  ======================================

How the models are timed
------------------------

``make views-compare`` reads the ``func`` model of each corner in a
session of its own, with the standard cells of that corner, in a top
netlist that holds only the block. The top takes the block's written
constraints as they are: both clocks with their uncertainty and
propagated, the derates of 0.95 early and 1.05 late, ``sg13g2_buf_4`` on
every input, 10 fF on ``pix_ready`` and the APB outputs and 15 fF on the
emitters, and the case analysis and exceptions. Only the port budgets
change. In the block each budget refers to the clock pin of a register
near the mean clock arrival, which the top does not have, so the top adds
the sign-off's reference arrival to each budget. The sign-off's report
gives the mean of the early and late arrivals over the port registers,
and the derates turn it into the early and the late arrival:

===========  ======  ========  ========  ========
Clock        Corner  Mean, ns  Early     Late
===========  ======  ========  ========  ========
``clk_pix``  slow    2.0226    1.9215    2.1237
``clk_pix``  typ     1.2786    1.2147    1.3425
``clk_pix``  fast    0.8585    0.8155    0.9014
``clk_apb``  slow    0.5833    0.5541    0.6124
``clk_apb``  typ     0.3690    0.3506    0.3875
``clk_apb``  fast    0.2459    0.2336    0.2582
===========  ======  ========  ========  ========

The late arrival counts for every setup check and the early one for
every hold check, at inputs and outputs alike, as the sign-off counts
them. All 25 input paths in the sign-off's setup reports start their
budget at the late arrival of this table to within 1 ps, with the
budget of the written constraints, for example at typical::

                        0.0466    0.0011    1.3425 ^ u_window.lane_luma[55]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  2.9000    4.2425 ^ input external delay

The comparison lists 14 ports, three on the west edge, four on the east
and seven on the south, and these hold every port that the sign-off
names in run 9. A port that the sign-off names outside the list is added
to it. Setup and
hold are the model's constraints at the port, and clock-to-output runs
from the block's clock pin. These arcs are read with the derates taken
off, and the slacks with the derates on.

Port arcs
---------

======================  ====================  ======  ======  ======
Port                    Arc, ns               slow    typ     fast
======================  ====================  ======  ======  ======
``pix_valid``           setup                 1.224   0.653   0.382
``pix_valid``           hold                  0.835   0.592   0.449
``pix_data[0]``         setup                 0.025   -0.031  -0.066
``pix_data[0]``         hold                  0.700   0.490   0.359
``pix_ready``           clock-to-output, max  2.950   1.862   1.247
``pix_ready``           clock-to-output, min  2.910   1.841   1.233
``emit_valid[1]``       clock-to-output, max  3.283   2.041   1.348
``emit_valid[1]``       clock-to-output, min  3.192   1.981   1.317
``emit_data[0]``        clock-to-output, max  3.007   1.894   1.270
``emit_data[47]``       clock-to-output, min  2.829   1.793   1.212
``apb_psel``            setup                 2.177   1.254   0.749
``apb_psel``            hold                  -0.073  -0.035  -0.011
``apb_paddr[11]``       setup                 2.372   1.426   0.896
``apb_pwdata[24]``      hold                  -0.255  -0.122  -0.059
``apb_prdata[12]``      clock-to-output, max  1.201   0.741   0.483
``apb_pready``          clock-to-output, min  1.304   0.795   0.515
======================  ====================  ======  ======  ======

Each corner's model was written in a session of its own, and the fast
model has the fast clock-to-output: 1.247 ns at ``pix_ready`` against
2.950 ns at slow. The full list, with the slack of every port and check
at every corner, is ``compare/port_timing.tsv`` in the views folder.

Slack beside the sign-off
-------------------------

The rows are every port figure that the sign-off gives at run 9: the
worst slack of each kind in its report, where that path starts or ends
at a port, and the input paths of its setup reports. The sign-off's
hold items and hold reports name no port.

==================  ==========  ======  ==========  =====  ========  ==========  ===================
Port                Check       Corner  No derates  Model  Sign-off  Difference  Sign-off figure
==================  ==========  ======  ==========  =====  ========  ==========  ===================
``pix_valid``       setup       typ     2.160       2.158  2.155     +0.003      worst setup
``pix_valid``       setup       fast    2.860       2.859  2.857     +0.003      worst setup
``emit_valid[1]``   setup       slow    2.212       2.045  2.053     -0.008      worst output setup
``emit_valid[1]``   setup       typ     2.695       2.591  2.597     -0.006      worst output setup
``emit_valid[1]``   setup       fast    2.960       2.891  2.896     -0.004      worst output setup
``apb_paddr[11]``   setup       slow    7.329       7.325  7.318     +0.007      path 1 of clk_apb
``apb_paddr[11]``   setup       typ     8.468       8.465  8.460     +0.005      path 1 of clk_apb
``apb_paddr[11]``   setup       fast    9.108       9.106  9.102     +0.005      path 1 of clk_apb
``apb_pwdata[24]``  setup       slow    7.371       7.366  7.356     +0.010      path 2 of clk_apb
``apb_pwdata[24]``  setup       typ     8.498       8.495  8.488     +0.008      path 2 of clk_apb
``apb_pwdata[24]``  setup       fast    9.141       9.140  9.132     +0.008      path 3 of clk_apb
``apb_prdata[12]``  hold        slow    0.669       0.605  0.595     +0.011      worst output hold
``apb_prdata[23]``  hold        typ     0.385       0.346  0.337     +0.009      worst output hold
``apb_prdata[23]``  hold        fast    0.225       0.199  0.191     +0.008      worst output hold
==================  ==========  ======  ==========  =====  ========  ==========  ===================

All slacks are in ns, and the difference is the model's slack less the
sign-off's. A port at path 2 or 3 of its group may have a worse path to
an endpoint that the report lists under another port, so its own worst
slack can lie below the figure shown.

The model agrees with the sign-off within 11 ps at every figure. At the
inputs its setup slack is 3 to 10 ps above the sign-off's, and at the
output holds 8 to 11 ps above. At the output setup checks it is 4 to
8 ps below. Both output differences fit a clock-to-output that is 4 to
11 ps longer in the model than in the routed block. The model holds the
block's clock tree and port nets as tables of the slew at its pins, and
its clock pin as a lumped capacitance (43 fF on ``clk_pix``) that the
top's clock driver sees in place of the routed clock net. The
comparison does not separate these causes. Note that the model reads
up to 11 ps more slack than the sign-off at the inputs and the output
holds, which is on the unsafe side.

The model's output slack in run 6 was 79 to 207 ps below the sign-off's.
That comparison counted each output budget from the early arrival for
setup and the late one for hold, as the layout tool does, where the
sign-off counts the late arrival for setup and the early one for hold.
The early and late arrivals differ by a tenth of the mean (0.20 ns on
``clk_pix`` at slow), which is about the size of run 6's gap. With the
sign-off's counting the outputs now agree within 11 ps, so the figures
of run 6 no longer describe the models.

The derates at the top are still needed. Without them the outputs read
34 to 159 ps above the sign-off and the inputs 3 to 15 ps above it. The
derates move the input slack by 5 ps or less, which fits setup and hold
arcs that already hold the block's derates and nominal clock-to-output
and clock tree arcs, as run 6 found. Time the models with the derates
that the integration notes ask for (Integration notes, Timing models).

Damaged inputs
--------------

``make views-compare-bad`` ran the comparison at the typical corner on
three damaged inputs, and each run failed with its own message::

    compare: build/views/base/compare/bad/empty/report.json is missing
    compare: build/views/base/compare/bad/signoff/timing/func/typ_1p20V_25C/setup.rpt, path 1 not read
    compare: port pix_dta[0] is not in the model

The first is a sign-off folder without its report, the second a copy of
the sign-off's typical setup report with the slack line of its first
path removed, and the third a port list that names a port the block does
not have.

Not compared
------------

The comparison fails on a missing input, on a report line or section it
cannot read, and on a port that the model lacks or does not time. It
sets no limit on the differences: they are listed, and a reader judges
them. The hold constraints at the inputs have no sign-off figure in
run 9, and neither do most of the listed ports (``pix_ready``,
``pix_data[0]`` and the other emitter and APB ports). Of the sign-off's
files, only the slack items of its report and its setup and hold
reports were read.

The shift models were built and read back, and not compared with the
sign-off's shift figures. The scan ports, the resets (modelled as setup
checks from their bound), the minimum period and pulse width arcs, other
input slews than ``sg13g2_buf_4`` gives and other loads were not
compared. Two probes of run 6 were not repeated for run 9: a model
written without the derates, and the models timed with ideal clocks,
where the timer took the block's clock tree delay off the arcs. The
layout tool's own timing of the routed design at the ports was not
repeated either, so the difference in how the layout tool and OpenROAD
count an output budget (up to 0.13 ns in run 6) was not measured again.
The written constraints were read only in the layout tool, not in the
sign-off's timer. The abstract was read back in the layout tool and was
not used in a chip-level route or grid. The GDS is the sign-off's, copied
with its checksum, and the two netlists were neither simulated nor
compared with the routed database.
