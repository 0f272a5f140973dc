Hand-off views of run 6 and their port timing
==============================================

The hand-off views were built by ``make views`` from the final database of
run 6 (the flow of commit 4b9a9da) and the parasitics of run 6's sign-off.
Three builds from an empty output folder took 91, 109 and 121 s with two
threads on the shared machine, and the last two gave the same checksum
for every view. A repeated ``make views`` with every view up to date took
9 s, most of it in the checks on damaged inputs. The figures below are
from these views, and they stand until the views are built again on the
final base.

Checks
------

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
func constraints, read      setup 0.1948 / 2.2226 / 2.6566 ns and   fails with a source line of the port
alone                       hold 0.1380 / 0.1109 / 0.0365 ns at     budget procedures; fails without the
                            slow / typ / fast, equal to the         derates (setup 0.5649 ns at slow
                            project's constraints                   against 0.1948)
shift constraints, read     setup 24.6214 / 26.5829 / 27.6532 ns    not run apart; the same check
alone                       and hold 0.1779 / 0.1138 / 0.0651 ns,
                            equal to the project's constraints
models read back            func: arcs at 109 inputs (107 with      fails on the func model held to the
                            hold), 93 outputs and both clocks;      shift mode: scan_in[0] to scan_in[7]
                            shift: 117 inputs (115), 93 outputs     have no setup arc
==========================  ======================================  ======================================

Port timing
-----------

The models were read in OpenSTA with the standard cells of the same corner,
in a top netlist that holds only the block. Every input was driven by
sg13g2_buf_4 and the outputs were loaded with 10 fF (``pix_ready``, APB)
and 15 fF (emitters), as the project's constraints do, and the clocks were
propagated. The arcs below were read off these paths. Setup and hold are
the model's constraints at the port, clock-to-output runs from the
block's clock pin, and all are in ns.

======================  ====================  ======  ======  ======
Port                    Arc                   slow    typ     fast
======================  ====================  ======  ======  ======
``pix_valid``           setup                 1.131   0.596   0.305
``pix_valid``           hold                  0.954   0.630   0.464
``pix_data[0]``         setup                 -0.720  -0.482  -0.364
``pix_data[0]``         hold                  1.279   0.831   0.578
``pix_ready``           clock-to-output, max  3.051   1.899   1.253
``pix_ready``           clock-to-output, min  2.986   1.852   1.231
``emit_data[27]``       clock-to-output, max  3.634   2.256   1.487
``emit_data[10]``       clock-to-output, min  2.621   1.627   1.080
``emit_valid[0]``       clock-to-output, max  2.800   1.747   1.159
``apb_psel``            setup                 3.840   2.257   1.381
``apb_psel``            hold                  0.076   0.070   0.064
``apb_pwdata[0]``       hold                  0.005   0.032   0.043
``apb_prdata[18]``      clock-to-output, max  1.651   1.009   0.649
``apb_pready``          clock-to-output, min  1.592   0.970   0.631
======================  ====================  ======  ======  ======

Each corner's model was written in a session of its own, and the fast
model has the fast clock-to-output: 1.253 ns at ``pix_ready`` against
3.051 ns at slow.

The slack at each port's budget was then taken three ways: from the
model, with the budget counted from the reference register's early and
late clock arrivals as the layout tool counts it and the block's derates
of 0.95 and 1.05 set in the top; by the layout tool on the routed design
with the project's constraints, one corner a session; and from the
sign-off's report, which names the port with the worst slack of each
kind. The rows are the ports that the report names.

======================  ==========  ======  =========  ===========  ========
Port                    Check       Corner  Model, ns  Layout tool  Sign-off
======================  ==========  ======  =========  ===========  ========
``pix_valid``           setup       typ     2.266      2.259        2.260
``pix_valid``           setup       fast    2.962      2.956        2.957
``emit_data[27]``       setup       slow    1.398      1.475        1.605
``emit_data[27]``       setup       typ     2.189      2.222        2.322
``emit_data[27]``       setup       fast    2.634      2.691        2.725
``emit_data[5]``        hold        slow    0.447      0.507        0.634
``emit_data[10]``       hold        typ     0.235      0.255        0.352
``emit_data[10]``       hold        fast    0.120      0.143        0.199
======================  ==========  ======  =========  ===========  ========

At the inputs the model agrees with the layout tool within 9 ps at every
port compared (``pix_valid``, ``pix_data[0]``, ``pix_data[59]``,
``apb_psel``, ``apb_pwdata[0]``, ``apb_paddr[5]``), and with the
sign-off within 6 ps where the sign-off names the port. At the outputs
the model is 12 to 112 ps below the layout tool, at every output compared,
because the routed design's output checks get the clock reconvergence
credit of the tree that the launching register shares with the reference
register (68 ps on ``emit_data[27]`` at slow), and a model has no such
credit.

The sign-off reads the outputs another 33 to 131 ps higher than the layout
tool. OpenROAD, timing the project's constraints at the typical corner,
gives the sign-off's 2.322 ns at ``emit_data[27]``: it counts the output
budget from the reference register's late arrival (1.301 ns) in the setup
check and from its early arrival (1.177 ns) in the hold check, with no
credit. The layout tool counts the early arrival for setup and the late
one for hold, and then takes the credit (25 ps). The model's output slack
is therefore below the sign-off's by 79 to 207 ps, on the safe side.

Two properties of the models follow from these runs. The setup and hold
arcs hold the block's derates, while the clock-to-output and clock tree
arcs are nominal: a model written without the derates had the same
clock-to-output tables and smaller setup and hold constraints. Without
derates in the top, the outputs read 12 to 120 ps above the layout tool,
so the integration notes ask for the block's derates at the top. With
ideal clocks in the top, the timer takes the block's clock tree delay off
the arcs (``emit_data[27]`` at fast, 0.493 ns instead of 1.487 ns), so
the models are timed with propagated clocks.

Not compared
------------

The shift models were built and read back, and not compared with the
sign-off's shift figures. The scan ports, the resets (modelled as setup
checks from their bound), the minimum period and pulse width arcs, other
input slews than sg13g2_buf_4 gives and other loads were not compared.
The written constraints were read only in the layout tool, not in the
sign-off's timer. The abstract was read back in the layout tool and in
OpenROAD and was not used in a chip-level route or grid. The GDS is the
sign-off's, copied with its checksum, and the two netlists were neither
simulated nor compared with the routed database. The comparison sessions
are not part of the flow.
