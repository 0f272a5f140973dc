Speed grade and release 1.3's open points
=========================================

A driver IC variant runs the pixel clock at 150 MHz. Its speed grade,
``udc_remap_fast``, is the base outline built from the same RTL and
scripts with the pixel clock at 6.666 ns (``make SPEED=fast``, build
folder ``build/fast``). This record keeps its first build, the path
groups that decided it, the change that closed it and its whole
sign-off, then the compact outline's all-layer revision and the
explanations of release 1.3's open points. None of the runs here is a
release run.

First build at 6.666 ns: run 56
-------------------------------

Run 56 is the flow of commit 550ac32 at 6.666 ns, with the 138 MHz
grade's settings, signed off in its slack and electrical checks only.
Synthesis met its own estimate with 0.06 ns to spare, and the flow's
final stage read +0.155 ns. The sign-off read +0.074 ns of setup and
+0.031 ns of hold.

``make path-groups`` groups the setup paths within 1 ns of slack by the
unit of their start and end, on the sign-off's slow parasitics:

==============================  =========  =========  =========
Start and end unit              Run 56 ns  Run 59 ns  Endpoints
                                                      (run 56)
==============================  =========  =========  =========
west port to ``u_pix_in``       +0.074     +0.871     6
``u_window`` to itself          +0.196     +0.342     32
``u_window`` to ``u_class_1``   +0.443     +0.538     45
``u_pix_in`` to sequencer       +0.496     +0.512     433
sequencer to itself             +0.508     +0.400     174
``u_class_1`` to coefficients   +0.510     +0.545     3
``u_lane_1`` to ``u_emit_1``    +0.588     over 0.6   6
``u_window`` to ``u_class_0``   +0.592     +0.498     37
==============================  =========  =========  =========

.. image:: img/floorplan_fast.png
   :width: 600

The speed grade's layout (run 65; its placement is run 56's, since
the changes below start at the clock tree), coloured by unit. The pixel input's logic (cyan) stands in
two places: at the west mouth of channel B with the input pins, and south
of line buffer 4 beside the sequencer, whose buffer-busy flags its stall
logic reads.

The west port path runs from ``pix_valid`` to ``u_pix_in.pix_ready``
through five cells. The two flops and the input buffer stand at the pins,
but the two NOR gates of the stall term stand 155 um to the south with the
rest of the stall logic, so the path crosses 300 um twice. The repair had
left a ``sg13g2_buf_1`` driving 140 fF (0.86 ns) and a ``sg13g2_nor2_2``
driving 139 fF, whose 0.91 ns slew raised the flop's setup to 0.53 ns:

.. code-block:: text

     2.9000    4.6971 v input external delay
     0.4634    5.3354 ^ _070978_/Y (sg13g2_a21oi_1)
     0.8626    6.1980 ^ rebuffer2157/X (sg13g2_buf_1)
     0.3137    6.5116 v _070992_/Y (sg13g2_nor2_1)
     0.7587    7.2703 ^ _071000_/Y (sg13g2_nor2_2)
    -0.5346    7.4100   library setup time
               0.0736   slack (MET)

The flow had read the path at +0.10 to +0.16 ns and its repair stops at a
margin of 0.05 ns, so it never sized this path. The window group is the
select of the five line buffers' read data (``map_capture``, one
``sg13g2_sdfrbpq_2`` driving 196 fF) into the newest word's luma adder,
a chain of 20 cells. Both are repair choices rather than logic depth: no
path needed an RTL change.

Closing the grade: runs 57 to 59
--------------------------------

Run 57 repaired setup to a margin of 0.3 ns in every stage
(``flow/speed_fast.tcl``). The margin is the size of the swing seen
between builds of nearly the same tree on the compact outline (see
below), and of the gap between the flow's and the sign-off's reading of
the port path. Setup rose to +0.342 ns, the cell area by 0.06%, but hold
at the fast corner fell to +0.018 ns on the write data into line buffer 3
(``u_pix_in.wr_data[33]``), where the flow's own check on fast-corner
wires read +0.054 ns. Run 58 kept twice the routed hold margin (0.1 ns)
on top, and hold came back to +0.071 ns with setup unchanged.

===  ==========================================  =======  =======  ===========
Run  Change                                      Setup    Hold     Cell area
                                                 ns       ns       mm2 (flow)
===  ==========================================  =======  =======  ===========
56   first build, 138 MHz settings               +0.074   +0.031   1.083
57   setup repaired to 0.3 ns                    +0.342   +0.018   1.085
58   and routed hold to 0.1 ns                   +0.342   +0.071   1.085
59   whole sign-off of run 58's flow             +0.342   +0.071   1.085
===  ==========================================  =======  =======  ===========

Run 59 is the whole sign-off of the flow of commit 425a39c, signed off
from commit e04bdaf, whose changes after 425a39c do not reach the
layout. Its layout is run 58's, byte for byte. Every check passed but
``record``, because ``runs/signoff.csv`` has no row of the speed grade
until a run with ``--record``:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 135 s
   PASS  clocks       16 of 16 items passed, 242 s
   PASS  power        4 of 4 items passed, 308 s
   PASS  drc          3 of 3 items passed, 2209 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for udc_remap_fast: run once with --record, and commit it
   figures: ... power_mw=51.363 period_ns=6.666 setup_slack_ns=0.34161 hold_slack_ns=0.071134 ...
   SIGNOFF FAIL udc_remap_fast (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Its clock skew is 0.324 ns and its clock slew at typical 114.7 ps, the
static drop 0.101%, and the flops' mean insertion 1.723 ns at the slow
corner, about 0.3 ns less than release 1.3's base. Synthesis at the
shorter period gave 48,929 cells in place of 48,522; why the tree came
out shorter was not analysed. The worst setup path is the window's select into the luma
adder, at +0.342 ns. The workload power is 51.36 mW by the sign-off, and
the run's energy is 8,151 nJ against 8,127 nJ in release 1.3's base (run
50), so the grade's power follows its period alone. With the memories'
energy counted by their accesses (below) it is about 68.2 mW, over the
specification's 68 mW; the pending row ``power_fast`` keeps this.

A first attempt at the whole sign-off stopped with a full disk, from an
analysis run that filled it; run 59 is the second attempt, on the same
layout.

The compact outline's change orders on all layers: run 60
----------------------------------------------------------

``udc_remap_compact_eco`` applies both change orders on all layers to the
routed compact base (``make eco OUTLINE=compact``), with the compact
limits and the base revision's ``[frozen]`` table. The scripts served
the compact outline unchanged. Run 60 is the revision of commit 9c4538b's
compact base, signed off in its frozen, slack, electrical and goals
checks only. ``make eco-verify OUTLINE=compact`` passed on it: the bench
of each order, each netlist proved equal to its patched RTL (and unequal
before the change), scan shift through 8,977 flops, four-state, memory
resets, latency of 19 clocks and the supply wiring (56,995 shapes equal).

============================  ================  ================
Figure                        Compact base      All layers, run 60
============================  ================  ================
setup, slow corner            +0.304 ns         +0.293 ns
hold, fast corner             +0.057 ns         +0.057 ns
cells added / removed         n/a               334 / 68
cells moved / resized         n/a               0 / 1
frozen items                  n/a               8 of 8 passed
============================  ================  ================

The resized cell is the input buffer of ``apb_paddr[2]``, which the
repair made a ``sg13g2_buf_1`` when it added a fanout buffer behind it.
The goal allows 1,281 cells moved or resized, 2% of the base's 64,067
instances without fill. The compact core is full (65.1% after the
change), so legalization moved the new cells by up to 12 rows, up to
193 um from where they were put, and the new ``ctrl_expose`` flop hangs
on a ``clk_apb`` leaf 301 um from its other sinks. The worst setup path
is the base's and lost 0.011 ns; why was not analysed.

Setup between builds of the compact outline
-------------------------------------------

Run 45 (release 1.3's first release run, commit ef1386e) read +0.081 ns
on the compact outline and run 51 (commit 53d449c, which moved only the
emit islands) +0.304 ns. ``make path-stages`` compares the same
endpoint's path in both sign-offs, stage by stage. On
``u_table_port.tbl_hold_rdata[54]`` the slack went from +0.081 to
+0.762 ns:

======================================  ===========
Part of the path                        Run 51 less
                                        run 45, ns
======================================  ===========
launch clock                            +0.137
capture clock                           +0.108
pessimism removed                       +0.059
clocks together                         +0.030
cell delays                             -0.596
wire delays                             -0.052
======================================  ===========

The clocks moved the slack by 0.03 ns. The table's read data crosses
coefficient bank 1's memories, which reach the core's east edge and block
Metal1 to Metal4, so each north-to-south net goes round their east end:
the select branch carries 1,033 um of wire between cells 150 um apart,
and the read data 1.3 to 1.5 mm. The repair buffers and sizes these
detours differently in each build (an ``sg13g2_a21oi_2`` with a buffer
181 um away in run 45, an ``sg13g2_a21oi_1`` with its buffer beside it in
run 51), and stops as soon as the path is past its 0.05 ns margin. In
run 45 the routed repair took the worst path from -0.579 to +0.075 ns,
in run 51 from -0.114 to +0.243 ns. The clock tree was rebuilt between
the runs (1,850 and 2,015 tree buffers, the root moved), which is where
the layouts part. The worst path of run 51 itself is the sequencer's
``outline_rdata[11]`` to ``sweep[183]``, with the table port's
``tbl_hold_rdata[58]`` 0.017 ns behind. The speed grade repairs to
0.3 ns for this reason.

Power by phase and the memories' energy
---------------------------------------

The plan's phase table of release 1.2 (runs 30 and 35) gave 16,074 nJ
for the three phases against 13,959 nJ for the whole run. Release 1.3's
base shows the same: 9,768 nJ against 8,126 nJ. The windows tile the run
exactly, and switching (1,991 nJ) and leakage add up. The difference is
in internal power, +1,738 nJ in the memories and -95 nJ in the flops.

The kit's Liberty gives each macro's clock-pin energy for each state of
A_MEN, A_WEN and A_REN (49.6 pJ for a read of a 256x64 macro, 63.4 pJ for
a write, nearly nothing with A_MEN low). The sign-off's power check
weighs each state by the product of the pins' duty cycles. In this design
A_MEN is high exactly when a read or a write is strobed, so over the
whole run, where a macro reads in about a third of the clocks, a read is
weighed by about a third of its share. In a phase where it reads nearly
every clock the error is smaller, so the phases add up to more than the
whole. ``make macro-energy`` gives the memories' clock energy three
ways:

=========================  ===============  ==================  ==============
Run                        Power check, nJ  Strobes together,   Probe counts,
                                            nJ                  nJ
=========================  ===============  ==================  ==============
release 1.3 base, whole    1,284            3,898               3,898
release 1.3 base, frames   3,022            3,883               3,883
speed grade, whole (59)    1,221            3,898               3,898
=========================  ===============  ==================  ==============

The whole run's power of release 1.3's base is therefore about 65.7 mW
rather than 49.71 mW, the compact outline's about 66.7 mW, and the speed
grade's about 68.2 mW rather than 51.36 mW. The pending row
``power_memory_energy`` (tool) and ``power_fast`` keep this. The flops'
clock-pin states may be misweighted in the same way; that was not
checked.

The compact model at ``apb_paddr[4]``
-------------------------------------

Release 1.3's views comparison read the compact model 74 ps pessimistic
at ``apb_paddr[4]``. The sign-off's setup report lists one path for each
endpoint, and the worst path from that port (falling, to
``u_apb_regs.apb_prdata[20]``, +6.207 ns) is hidden behind
``apb_paddr[8]``, which reaches the same endpoint later. The comparison
therefore took the port's fifth path (rising, to ``apb_prdata[22]``,
+6.2875 ns) and set it against the model's worst arc, which is the
falling one (+6.2132 ns). Edge for edge the model is 6 ps and 2 ps
optimistic. Its reference arrival, derates, input slew and driving cell
all agree with the sign-off's. The comparison's limit stands: a port
whose worst endpoint has a worse path from another port is compared with
a lesser path.

The compact outline's clock skew: runs 61 to 64
-----------------------------------------------

The compact outline's skew at the flops was 0.371 ns in run 51 against
the plan's 0.36 ns. A build of unchanged main gave flop arrivals of 1.827
to 2.171 ns in the flow's final stage. The latest flops, coefficient bank
0's address and valid registers, stand outside any channel just west of
``coef_1_lo``, ten levels below the root behind a ``sg13g2_buf_2`` on a
400 um net. The tree builder balanced that branch to 2.025 ns, and it
came out 0.146 ns later once routed: unspaced clock nets through the
crowded middle of the core (x 1,250 to 1,470 um) extracted at 1.34 times
their estimated capacitance, against about 1.0 beside the memory columns,
while spaced nets came out about 1.3 times their estimate everywhere. The
earliest, lane 0's normalize registers, sit deep in the channel between
the outline memories behind their gate and channel buffer, and were early
already at the tree stage.

Run 61 routed every level of the tree but the leaves with the spaced rule,
in place of the tree builder's upper half, so that the estimate errs
alike everywhere. On the compact outline the skew fell to 0.342 ns
(clock slew at typical 118.5 ps), but setup fell to +0.057 ns, on the
sequencer's ``outline_rdata[16]`` to ``sweep[182]``, whose clock arrivals
had not moved: only the routed repair's buffers on its data path had. Of
the other trials on the tree (the memories' lead as a pin latency with a
skew limit of 0.35 ns, a skew limit of 0.7 ns, a slew aim of 0.14 ns, no
``sg13g2_buf_1`` in the tree, the spaced rule on every level), none kept
setup on all three builds; across them the compact outline's worst setup
ranged from +0.06 to +0.29 ns with no pattern in the clock change.

That range is the swing found on table port's read data above, so run 62
added the speed grade's repair margins (0.3 ns of setup, 0.1 ns of
routed hold) to every configuration, the change orders' own repair
excepted. Run 63 then split a channel group of eight emit_0 registers in
the speed grade, which filled its leaf, so that the eco room check found
a free sink there. Runs 62 and 63 ran the slack, electrical, clocks and
power checks; runs 64 and 65 are whole sign-offs of commit bbd91b8.

===  ==============================  =======  =======  =======  =========  =======
Run  Layout                          Setup    Hold     Skew     Slew at    Power
                                     ns       ns       ns       typ. ps    mW
===  ==============================  =======  =======  =======  =========  =======
50   base, release 1.3               +0.475   +0.054   0.285    114.9      49.71
51   compact, release 1.3            +0.304   +0.057   0.371    116.6      50.72
59   speed grade                     +0.342   +0.071   0.324    114.7      51.36
61   compact, spaced rule            +0.057   +0.046   0.342    118.5      n/a
62   base, and margins               +0.512   +0.063   0.296    117.5      49.70
62   compact, and margins            +0.375   +0.044   0.344    116.7      50.73
62   speed grade, and margins        +0.347   +0.077   0.293    116.6      51.50
63   speed grade, group split        +0.449   +0.060   0.337    114.8      51.86
64   compact, whole sign-off         +0.375   +0.044   0.344    116.7      50.73
65   speed grade, whole sign-off     +0.449   +0.060   0.337    114.8      51.86
===  ==============================  =======  =======  =======  =========  =======

Runs 64 and 65 are runs 62 and 63's layouts byte for byte:

.. code-block:: text

   SIGNOFF PASS udc_remap_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL udc_remap_fast (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The speed grade's only failure is still its missing row in
``runs/signoff.csv``, which the release run writes. The compact outline's
hold fell from +0.057 to +0.044 ns although the routed hold margin rose:
the flow's extraction takes a tenth of the kit's via resistance, which
the sign-off applies (Release 1.4, The compact outline's hold). With the
memories counted by access, run 64 takes
about 66.7 mW and run 65 about 68.7 mW. The base's revisions on run 62's
base passed the frozen, slack and clocks checks (run 68): setup
+0.512 ns on both, hold +0.063 ns. The orders on all layers added 334
cells, removed 67 and resized 1, as in release 1.3, and in metal only
changed no cell.

Runs 66 and 67 are whole sign-offs of the compact outline's revisions on
run 64's base:

.. code-block:: text

   SIGNOFF FAIL udc_remap_compact_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   SIGNOFF PASS udc_remap_compact_metal: 31 passed; not applicable: rebuilt, levels, faults

The revision on all layers added 333 cells and removed 67, moved and
resized none, and kept +0.375 ns of setup, +0.044 ns of hold and a skew
of 0.345 ns. Its only failure is its missing row in ``runs/signoff.csv``.
The revision in metal only changed no cell and kept +0.227 ns, +0.044 ns
and 0.341 ns. Both revisions' project checks passed (scan shift through
8,977 flops, four-state, memory resets, latency of 19 clocks, supply
wiring), as did the bases' on runs 64 and 65. Every configuration of the
compact outline now has its skew under 0.36 ns, so its pending row is
removed.

The speed grade's views (``make views views-compare SPEED=fast`` on run
65) passed their checks. Their port timing lies within -0.118 to
+0.005 ns of the sign-off's. The -0.118 ns is at ``apb_paddr[10]``
(setup, slow corner), against the fourth path of the sign-off's APB
report. It is the comparison's limit described above: edge for edge the
model is 1 ps from the sign-off there (Release 1.4, The speed
grade's model at ``apb_paddr[10]``).

Runs 69 and 70 are whole sign-offs of the base and its revision in metal
only on the same layouts:

.. code-block:: text

   SIGNOFF PASS udc_remap: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS udc_remap_metal: 31 passed; not applicable: rebuilt, levels, faults

The base keeps +0.512 ns of setup, +0.063 ns of hold, a skew of 0.296 ns,
117.5 ps of clock slew at typical and 0.068% of drop, at 49.70 mW by the
sign-off. The revision in metal only changed no cell and keeps the same
setup and hold, at 49.83 mW (49.8345). The project's checks passed on both.

Release run
-----------

Release 1.4's release run (runs 71 to 77) signed off the same layouts:
the seven DEFs of the release run equal those of runs 64 to 70 byte for
byte, the speed grade's run 65's. Its sign-off lines, the first start
that built the speed grade with the 138 MHz constraints, and the views
are in the run record Release 1.4. The speed grade's lines::

    SIGNOFF PASS udc_remap_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first is the sign-off with ``--record`` (run 73), the second its
release run. Setup is +0.449 ns against 6.666 ns, hold +0.060 ns, the
clock skew 0.337 ns, the clock slew 114.8 ps at typical and the drop
0.073%, at 51.86 mW by the sign-off, as in run 65.

