ECO 2 in metal only, each emit stage in its own island
======================================================

In release 1.1 (run 16), ECO 2 in metal only carried the base net
``u_emit_1.blended[0]`` 1,492 um further than before, and with ECO 2 alone
cells of emit stage 1 sat on spares of the ``emit_0`` island. Run 18 finds
the causes, and keeps each emit stage's new logic in its own island.

Run 18
------

Run 18 is ``make gds THREADS=3`` of commit 2d58814 for the base, then
``make eco-metal THREADS=3`` with ``ECOS=eco2`` and with both orders, and
``make eco-metal-verify THREADS=3`` of each revision, on commit 1c8895c.
The same two change runs on commit 2d58814 give the figures before the fix;
they match run 16's. The figures are the change stage's own, from its log,
``eco_report.txt``, ``spares.txt`` and ``long_wires.txt``.

Causes
~~~~~~

The stage mapped an order's copied cells as one cone onto the spare types
and gave each cell the nearest free spare of its type in the island of
the register it feeds, or in another island once its own had none left.
With ECO 2 alone, the mapping gave emit stage 1 ten ``o21ai_1`` against
eight in its island. The cells of value bits 1 and 2 took ``o21ai_1``
spares of the ``emit_0`` island, and ``u_emit_1.blended[2]`` grew by
1,115 um. With both orders the one-cone mapping happened to fit, and every
cell of ``u_emit_1`` was in its own island.

The 1,492 um of run 16 is the router's. Emit stage 1's ``blended``
registers lie at about y = 620 to 631 um, south of the ``coef_1_lo`` SRAM (y =
654 to 773 um), which reaches the core's east edge, while its output
registers and island lie north of it, at y = 862 to 930 um. The base
routes the crossing nets through the channel between the SRAM and the die
edge. Routed together after the change, several of them found that channel
full and went round the SRAM's west end. ``u_emit_1.blended[0]`` ran 688 um
of Metal3 along the SRAM's north side, for 1,503 um in all.

Fix
~~~

* Each island's cone is written and mapped alone, checked against the
  spares left in the island, and mapped again with further spare types left
  out until it fits. Both emit cones need eight NOR2 with every type and
  fit without XOR2 and XNOR2.
* The edit list names each cell's island, and the stage takes spares only
  there. On an edit list that moved three ``o21ai_1`` cells of ``emit_0``
  to ``emit_1``, the stage stopped with ``no free spare sg13g2_o21ai_1 left
  in island emit_1``, and the mapping check failed on a spare report that
  left two ``o21ai_1`` in ``emit_1``.
* After routing, each touched net longer than twice the half-perimeter of
  its pins plus 100 um is routed again alone, longest first. With both
  orders that took four ``blended`` nets of ``u_emit_1`` from 1,521 to
  1,631 um down to 514 to 650 um, and five with ECO 2 alone.

Figures
~~~~~~~

ECO 2, before and after, on the stage's extraction (setup on slow-corner
wires, hold on fast-corner wires):

======================================  ==============  ==============  ==============  ==============
Figure                                  ECO 2 alone,    ECO 2 alone,    Both orders,    Both orders,
                                        before          after           before          after
======================================  ==============  ==============  ==============  ==============
spares used                             87              88              87              88
emit_1 cells on emit_0 spares           2               0               0               0
setup at the changed registers, slow    +5.001 ->       +5.001 ->       +5.001 ->       +5.001 ->
                                        +3.666 ns       +4.423 ns       +4.111 ns       +4.384 ns
hold at the changed registers, fast     +0.248 ->       +0.248 ->       +0.248 ->       +0.248 ->
                                        +0.178 ns       +0.178 ns       +0.178 ns       +0.178 ns
longest new wire                        1,530.0 um      1,532.7 um      1,533.7 um      1,542.8 um
                                        (ctrl_expose)   (ctrl_expose)   (ctrl_expose)   (ctrl_expose)
largest growth of a wire of the base    1,115.1 um      545.9 um        1,492.2 um      546.2 um
                                        (u_emit_1.      (u_emit_1.      (u_emit_1.      (u_emit_1.
                                        blended[2])     blended[0])     blended[0])     blended[0])
======================================  ==============  ==============  ==============  ==============

The spares used count the three flops and one buffer that splits the APB
address net ``net14`` (``apb_paddr[2]``) to the fanout limit. Before the
fix, the revision with both orders split ``net16`` (``apb_paddr[4]``) too.

Spares of ECO 2 with both orders, used and left in each island. No cluster
is used, and both orders leave 197 island spares and all 728 cluster
spares.

==========  ===  ===  ====  ===  ===  ====  ===  ===  ===  ====  =====
Island      inv  buf  nand  nor  xor  xnor  aoi  oai  mux  flop  Total
==========  ===  ===  ====  ===  ===  ====  ===  ===  ===  ====  =====
apb, used     6    1    11   10    0     0    5    2    2     1     38
apb, left     2    3     1    4    2     2    4    1    0     1     20
emit_0,      12    0     0    2    0     0    4    6    0     2     26
used
emit_0,       3    4     2    0    2     2    5    2    2     1     23
left
emit_1,      12    0     0    2    0     0    4    6    0     0     24
used
emit_1,       3    4     2    0    2     2    5    2    2     3     25
left
==========  ===  ===  ====  ===  ===  ====  ===  ===  ===  ====  =====

ECO 2 alone uses the same counts but for one more inverter and one fewer
``a21oi_1`` in the APB island.

ECO 1 changes too, since its lane cones are now mapped one island at a
time: 169 and 174 spares in the lane islands (167 and 175 before), setup
at its changed registers +4.822 to +1.262 ns (+1.418 ns before) and hold
+0.214 to +0.356 ns (+0.305 ns before). That is still within the
normalize stage's planned reserve of 1.5 ns, but 0.156 ns less than run
16 kept.

Wires over 300 um
~~~~~~~~~~~~~~~~~

The goal was no new wire over 300 um but the ``ctrl_expose`` net. With
both orders, ECO 2 still leaves ten others over it
(``long_wires.txt``):

=====================================  ========  ========================================
Net                                    New wire  Why it is long
=====================================  ========  ========================================
``u_emit_1.blended[0]``                546.2 um  crosses the coef_1_lo SRAM; the base's
``u_emit_1.blended[7]``                399.9 um  old cone crossed on an inner net
``u_sync_expose.q``                    451.1 um  joins the emit_0 and emit_1 islands
``net9``, ``net13``, ``net21``,        434.7 to  APB address bits 5 to 11, from their
``net22``, ``net24``, ``net26``,       500.7 um  port buffers at the south edge to the
``net27``                                        APB island, about 450 um away
=====================================  ========  ========================================

No choice of spare shortens these. The two emit islands are 350 um apart
at their nearest edges. A synchronizer in each emit island would take
``u_sync_expose.q`` off that span, but in a trial netlist with a second
synchronizer on ``spare_emit_1_flop_0`` and ``_1`` the proof gave
``Verdict: INCONCLUSIVE (exit 2)``: the copies may power up apart and then
take a change of EXPOSE on different clocks, so the two lanes could differ
for a clock. The rest would need the change to reuse nets of the base (the
old clamp outputs of emit stage 1, the APB address decode), which the
stage does not do, or islands placed elsewhere in a new base.

Checks
~~~~~~

``make eco-metal-verify THREADS=3`` passed on both revisions. The bench
passed 14 of 14 items in the patched copy of ECO 1, 15 of 15 in that of
both orders and 14 of 14 in that of ECO 2 alone, each order's netlist was proved equal to its patched RTL and not equal
before the change, scan shift passed through 8,970 of 8,970 scan flops
(8,968 with ECO 2 alone), the four-state, memory reset, latency (19
clocks at most) and supply wiring checks passed, and each failed on its
damaged input. Every change stage added, removed, moved and resized no
cell, kept the 157,547 fill cells, and left no router, antenna or wiring
fault. The sign-off's slack and electrical groups on the revision with
both orders (``signoff run signoff/udc_remap_metal.toml --only
slack,electrical``) passed:

::

    PASS  electrical   19 of 19 items passed, 116 s
    PASS  slack        39 of 39 items passed, 117 s
    figures: period_ns=7.246 setup_slack_ns=0.10724 hold_slack_ns=0.062581

The worst setup path is still ``u_table_port.access_table[1]`` to
``tbl_hold_rdata[20]``, as in run 16.

Not run or open
~~~~~~~~~~~~~~~

* No whole sign-off of either revision was run. The frozen, goals,
  crossings, equivalence, DRC and LVS groups of the sign-off were not run;
  the stage's own checks and the project's checks above stand for them.
* Ten nets of ECO 2 keep over 300 um of new wire, as listed above. ECO 1
  keeps 18 nets of ``pair_sum`` with 301 to 392 um of growth, as in run 16.
* ECO 1's slack at its changed registers fell from +1.418 to +1.262 ns;
  the one-island mapping behind it was not analysed further.
* The change on all layers is unchanged and was not run.
