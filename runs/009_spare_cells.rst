Spare cells and the change orders in metal only
===============================================

Release 1.1 adds spare cells to the base, so that either change order can
be made in the metal and via layers alone after the base's masks, and
builds both orders that way beside the change on all layers (Plan of
udc_remap, Spare cells; Integration notes, Changes in metal only).

Run 14: trials of the change stage in metal only
------------------------------------------------

Run 14 is a series of trial builds of the spare-cell base and the
metal-only stage, in a build folder of its own, one fix at a time. Each
row is the stage's own slack at ECO 1's changed registers (the
``kernel_sum`` bits of each lane's normalize stage) on the flow's
slow-corner extraction; ECO 1 binds in every row.

=============================================  ==================  ==========================
Trial                                          ECO 1 setup at the  What it showed
                                               changed registers
=============================================  ==================  ==========================
the patched design synthesized whole onto      -6.885 ns           the lanes' new logic took
the spare types, cells given the nearest                           spares of both lane
free spare                                                         islands (design review
                                                                   M10)
only the order's cone synthesized again,       -10.044 ns          lane 0's cone took lane
3.0 ns budget, islands on the registers' far                       1's spares 500 um away
side                                                               (M11)
each cell in the island of the register it     -0.424 ns           wires inside the island
feeds, islands facing the cones' sources                           bind
spares traded between cells while that         +0.370 ns           within the reserve, but
shortens the nets                                                  under the plan's 1.5 ns
cone budget of 4.0 ns (outputs due 4.0 ns      +1.372 ns           adopted
before the edge), islands restocked to the
new mapping's counts
=============================================  ==================  ==========================

A subset of the metal-only revision's sign-off on those trial builds then
found two electrical misses, each fixed in the stage before the release
run: a fanout of 10 on nets that still fed the old cones' cells, which
the stage now ties off to the nearest tie-low with room, and a fanout of
9 on two APB write-data nets, which the stage now splits behind a spare
buffer of the island. After those fixes the subset's structure,
equivalence, frozen, electrical and crossings checks passed. Those
subsets were not whole sign-offs, and their figures are not carried into
the release.

A whole sign-off of the spare-cell base of commit ea9d99e in the same
series passed every check but ``record``, which compared against release
1.0's figures (cell area 1.094 mm2 against 1.072, setup +0.141 ns against
+0.388). The base's flow has not changed since, and run 15 repeats it.

Release run: runs 15, 16 and 17
-------------------------------

Runs 15 to 17 are one ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
of commit b8d992b from a clean checkout with an empty build folder. It
built the base with its spares from synthesis to GDS and ran its whole
sign-off and project checks (run 15), then built both revisions with
both change orders on that routed base, in metal only (run 16) and on
all layers (run 17), and ran their whole sign-offs and project checks
side by side. The make target returned 0 after 80 minutes on a 15-core
machine: the flow to GDS took 2 minutes, the base's sign-off 35 minutes
(DRC with the kit's extra rules 2,096 s, LVS 673 s), its project checks
and both revisions' layout stages 5 minutes, and the two revisions'
sign-offs and project checks 38 minutes side by side (DRC 2,270 s and
2,283 s).

The base with spare cells, run 15
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    PASS  antenna      1 of 1 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 115 s
    PASS  electrical   19 of 19 items passed, 124 s
    PASS  slack        39 of 39 items passed, 125 s
    PASS  ir           2 of 2 items passed, 549 s
    PASS  lvs          12 of 12 items passed, 673 s
    PASS  drc          3 of 3 items passed, 2096 s
            note: density was not checked
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS udc_remap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The placement stage put 1,356 spares and 402 tie cells in five islands
and 28 clusters, as the plan counts them; ``make check-floorplan`` passed
every spare item (count by type in each island and unit, every spare
input on a tie of at most 8 loads, the 68 spare flops outside the chains)
and failed on the damaged copy, where one island inverter was removed and
one spare flop's clock was moved off its tie. The spares take 19,029 um2,
2.0% of the standard-cell area at RTL freeze. Every other project check
passed and failed on its damaged input: memory reset cones (13 macros),
clocks and port windows (``pix_inputs`` 0.250 ns against 0.300), latency
19 clocks at most, the room for the all-layer orders (normalize slack
+5.025 / +4.815 ns, final AND point reserves 18.3 to 20.5% of the sites),
scan shift through 8,965 of 8,965 flops, and four-state outputs on the
synthesized and routed netlists.

.. image:: img/floorplan.png
   :width: 500

The spares are drawn in cyan: the two lane islands among the kernel
lanes east of the centre, the emit islands beside the emitter output
registers east of the outline memories, the APB island among the APB
registers in the south, and the clusters spread over every unit. The
picture was drawn from run 15's routed database.

The metal-only revision, run 16
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change stage mapped each order's cone onto the spares and routed the
changed nets in 10 and 14 s. No cell was added, removed, moved or
resized, the 157,547 fill cells stayed, and the router, antenna and open
checks found nothing.

======================================  ==============  ==============
Figure                                  ECO 1           ECO 2
======================================  ==============  ==============
cone cells copied, mapped onto spares   249, 340        103, 82 and 2
                                                        buffers
spare flops joined                      2 (one per      3 (APB
                                        lane island)    island 1,
                                                        emit_0 island
                                                        2)
old cones' cells tied off               34              41
setup at the changed registers, slow    +4.822 ->       +5.001 ->
                                        +1.418 ns       +4.111 ns
hold at the changed registers, fast     +0.214 ->       +0.248 ->
                                        +0.305 ns       +0.178 ns
longest new wire                        257.4 um        1,533.7 um
                                                        (``ctrl_expose``)
largest growth of a wire of the base    393.5 um        1,492.2 um
                                                        (``u_emit_1.
                                                        blended[0]``)
======================================  ==============  ==============

The slacks before and after are the stage's own, on the flow's
extraction (setup on slow-corner wires, hold on fast-corner wires). ECO 1
keeps 1.418 ns of the normalize stage's planned 1.5 ns reserve, and ECO 2
keeps 4.111 ns against the 0.5 ns at the emitter output registers.

Spares used, by type (all from the islands; no cluster was used):

=====  ===  ===  ====  ===  ===  ====  ===  ===  ===  ====  =====
Order  inv  buf  nand  nor  xor  xnor  aoi  oai  mux  flop  Total
=====  ===  ===  ====  ===  ===  ====  ===  ===  ===  ====  =====
ECO 1   30    0    76   71   12    33   68   50    0     2    342
ECO 2   30    2     9   13    0     0   18   11    1     3     87
=====  ===  ===  ====  ===  ===  ====  ===  ===  ===  ====  =====

Spares in each island, placed and left after each order:

========  ======  ============  ============
Island    Placed  Left after    Left after
                  ECO 1         ECO 2
========  ======  ============  ============
lane_0       236   69 (167      69
                   used)
lane_1       236   61 (175      61
                   used)
emit_0        49   49           24 (25 used)
emit_1        49   49           26 (23 used)
apb           58   58           19 (39 used)
clusters     728   728          728
========  ======  ============  ============

The stage writes the table by type and island for each order
(``spares.txt`` in the order's folder). ECO 2's two buffers split the
APB write-data nets ``net14`` and ``net16``, which the new logic had
taken to 9 loads, over the kit's fanout limit of 8.

::

    PASS  crossings    11 of 11 items passed, 164 s
    PASS  equiv        6 of 6 items passed, 191 s
    PASS  electrical   19 of 19 items passed, 204 s
    PASS  slack        39 of 39 items passed, 210 s
    PASS  frozen       9 of 9 items passed, 342 s
            note: clock_tree: frozen.except allows 5 changes
    PASS  clocks       16 of 16 items passed, 367 s
    PASS  ir           2 of 2 items passed, 673 s
    PASS  lvs          12 of 12 items passed, 809 s
    PASS  drc          3 of 3 items passed, 2270 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS udc_remap_metal: 30 passed; not applicable: rebuilt, levels, faults, record

The goals held cells added, removed, moved and resized at 0, and the
frozen check found 0 changes to ports, pins, pin order, outline, clock
tree (the five joined spare flops excepted), the base's layers, TopMetal1
and TopVia1. The revision's project checks passed, and each failed on
its damaged input: scan shift through 8,970 of 8,970 scan flops (the
five joined spare flops counted), four-state outputs on the synthesized
and routed netlists, memory reset cones, latency 19 clocks at most on the
patched RTL, and the supply wiring (75,187 shapes of VDD and VSS equal to
the base's).

No picture of this revision was drawn: the picture's unit assignment
(``make floorplan-picture`` on the revision's final DEF) stopped on the 75
tied-off cells of the old cones, which reach no register, memory or
output. The picture script does not yet know those cells.

The all-layer revision on the new base, run 17
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================  ==============  ==============
Figure                                  ECO 1           ECO 2
======================================  ==============  ==============
cells added / removed                   251 / 34        108 / 41
cells moved / resized                   0 / 0           0 / 2
setup at the changed registers, slow    +4.822 ->       +5.002 ->
                                        +0.309 ns       +4.386 ns
hold at the changed registers, fast     +0.214 ->       +0.248 ->
                                        +0.279 ns       +0.260 ns
hold repair on fast-corner wires        0 cells         0 cells
======================================  ==============  ==============

ECO 1's changed registers keep only +0.309 ns on all layers, against
+2.117 ns on release 1.0's base and +1.418 ns in metal only on the same
base. The stage legalized its 251 new cells 16.5 um from their places on
average and at most 69.7 um. Why the all-layer increment is slower here
was not analysed in this run, and it is listed as a weakness. The
sign-off's setup at the slow corner, which times those registers on
extracted wires, passed with +0.135 ns worst over the whole design.

::

    PASS  crossings    11 of 11 items passed, 164 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  electrical   19 of 19 items passed, 210 s
    PASS  slack        39 of 39 items passed, 217 s
    PASS  frozen       8 of 8 items passed, 346 s
    PASS  clocks       16 of 16 items passed, 370 s
    PASS  lvs          12 of 12 items passed, 796 s
    PASS  drc          3 of 3 items passed, 2283 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS udc_remap_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its project checks passed as run 16's did (8,970 of 8,970 scan flops,
supply wiring equal to the base's), each failing on its damaged input.

The three configurations
~~~~~~~~~~~~~~~~~~~~~~~~

==================================  ==============  ==============  ==============
Figure                              Base, run 15    Metal only,     All layers,
                                                    run 16          run 17
==================================  ==============  ==============  ==============
setup slack, func, slow             +0.141 ns       +0.110 ns       +0.135 ns
hold slack, func, fast              +0.063 ns       +0.063 ns       +0.063 ns
hold slack, shift, fast             +0.079 ns       +0.079 ns       +0.078 ns
clock slew at typical               132.17 ps       132.17 ps       132.17 ps
clock skew                          0.474 ns        0.480 ns        0.488 ns
port register skew, clk_pix         0.267 ns        0.265 ns        0.265 ns
static drop, worst rail (VSS)       0.152%          0.166%          0.153%
power, workload                     88.55 mW        88.78 mW        88.70 mW
placed cells                        63,946          63,946          64,230
standard-cell area                  1.094 mm2       1.094 mm2       1.097 mm2
cells added / removed / moved /     n/a             0 / 0 / 0 / 0   359 / 75 /
resized                                                             0 / 2
router and DRC markers              0 / 0           0 / 0           0 / 0
==================================  ==============  ==============  ==============

Placed cells count the spares and ties (1,758) and leave out fill. The
worst setup path of all three is the same table-port path,
``u_table_port.access_table[1]`` to ``tbl_hold_rdata[20]``.
``runs/signoff.csv`` is this run's ``--record``.

Release runs
------------

``signoff run --release`` read the build of runs 15 to 17 for each
configuration, one after the other, each with a folder of its own (the
revisions with ``-D revision=eco1_eco2 -D build=build -D
base=build/final``):

::

    SIGNOFF PASS udc_remap: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS udc_remap_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS udc_remap_metal: 31 passed; not applicable: rebuilt, levels, faults

Each compared the lock and the record (16, 17 and 16 figures) and passed.
The release runs leave out the kit's extra DRC rules at this size; runs
15 to 17 ran them, with no marker.

Hand-off views
--------------

``make views views-compare THREADS=2`` built the 15 views of each of the
three configurations from its final folder and sign-off folder (the
revisions' into ``build/views/eco1_eco2`` and
``build/views/metal_eco1_eco2``). Every check of ``make views`` passed
and failed on its damaged input. The ``func`` models against the
sign-off's port figures, over the three corners:

===============================  ==============  ==============  ==============
Model minus sign-off             Base            All layers      Metal only
===============================  ==============  ==============  ==============
input setup                      +0.003 to       +0.003 to       +0.003 to
                                 +0.011 ns       +0.010 ns       +0.007 ns
output setup                     -0.010 to       -0.010 to       -0.010 to
                                 -0.006 ns       -0.006 ns       -0.006 ns
output hold                      +0.008 to       +0.008 to       +0.008 to
                                 +0.011 ns       +0.011 ns       +0.011 ns
===============================  ==============  ==============  ==============

Each timing model was written with one corner loaded. The sign-off
reports no input hold figure at the listed ports, so input hold was not
compared.

ECO 2 alone in metal only
-------------------------

``make eco-metal ECOS=eco2 THREADS=4`` and ``make eco-metal-verify
ECOS=eco2 THREADS=4`` ran on run 15's routed base. The stage used 87
spares, added, removed, moved and resized no cell, and took the changed
registers from +5.001 to +3.666 ns of setup and from +0.248 to +0.178 ns
of hold; its longest new wire is 1,530.0 um (``ctrl_expose``). The bench
in the patched copy passed 14 of 14 items, the netlist was proved equal
to its patched RTL (and not equal before the change), scan shift passed
through 8,968 of 8,968 flops, four-state and memory reset checks passed,
the latency was 19 clocks at most, and the supply wiring equalled the
base's. This revision has had no sign-off run.

Not run or open
---------------

* The sign-off's DRC does not check density, and LVS treats the SRAMs as
  the kit's black boxes.
* The stricter antenna deck (``make antenna-strict``) was not run on the
  1.1 base or either revision.
* The base's setup margin fell from +0.388 ns (release 1.0) to +0.141 ns,
  and the clock skew rose from 0.359 to 0.474 ns, with the tree built for
  the lower clock slew. The worst path is in the table port, not in
  either order's logic.
* ECO 1 on all layers keeps only +0.309 ns at its changed registers on
  the stage's extraction; the cause was not analysed.
* ECO 2 in metal only runs wires of about 1.5 mm (``ctrl_expose`` across
  the block, ``u_emit_1.blended[0]``); they meet timing with +4.1 ns at
  the changed registers.
* The floorplan check's wire-layer item runs on the placed DEF only.
* No picture of a metal-only revision is drawn (see run 16).
