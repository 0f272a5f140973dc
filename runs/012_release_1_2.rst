Release 1.2
===========

Release 1.2 signs off the base, its two revisions, the compact outline
and the compact outline's revision in metal only as one run of the
flow, with the compact outline's trials and the fixes of release 1.1's
open points recorded in the compact outline's run record.

Release run: runs 30 to 34
--------------------------

Runs 30 to 34 are one ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
of commit 794aeb1 from a clean checkout with an empty build folder on a
15-core machine. The make target returned 0 after 7,118 s.

=====================================  ==========  ==================  ==========
Step                                   Run         Started after       Took
=====================================  ==========  ==================  ==========
base, synthesis to GDS                 30          0 min               2 min
compact outline, synthesis to GDS      31          2 min               2 min
both sign-offs side by side            30, 31      4 min               37 min
project checks of both outlines        30, 31      41 min              6 min
both revisions of the base and the     32 to 34    47 min              3 min
compact revision in metal only
revision sign-offs and checks, two at  32 to 34    50 min              68 min
a time
=====================================  ==========  ==================  ==========

.. image:: img/final_compact.png
   :width: 500

The compact outline's routed layout, drawn from run 25's database. Run 31
wrote the same DEF byte for byte, as run 30 did for run 26's base
(``runs/img/final.png``), so the pictures stand for both runs.

Every figure that the five sign-offs record equals that of the
configuration's earlier run of the same flow (runs 25 to 29), so the
flow repeats exactly with the thread count pinned. Each ``--record`` rewrote
``runs/signoff.csv``, and the file came out byte for byte as committed.

::

    SIGNOFF PASS udc_remap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_metal: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_compact_metal: 30 passed; not applicable: rebuilt, levels, faults, record

The slowest items of the base's sign-off (run 30)::

    PASS  ir           2 of 2 items passed, 624 s
    PASS  lvs          12 of 12 items passed, 755 s
    PASS  drc          3 of 3 items passed, 2209 s

and of the compact outline's (run 31)::

    PASS  ir           2 of 2 items passed, 611 s
    PASS  lvs          12 of 12 items passed, 699 s
    PASS  drc          3 of 3 items passed, 1840 s

Figures
~~~~~~~

=================================  ==========  ==========  ==========  ==========  ==========
Figure                             Base,       All         Metal       Compact,    Compact
                                   run 30      layers,     only,       run 31      metal
                                               run 32      run 33                  only,
                                                                                   run 34
=================================  ==========  ==========  ==========  ==========  ==========
setup, slow, func (ns)             +0.163      +0.139      +0.138      +0.105      +0.105
hold, fast, func (ns)              +0.053      +0.053      +0.053      +0.052      +0.052
hold, fast, shift (ns)             +0.092      +0.092      +0.092      +0.104      +0.105
clock slew, typ (ps)               66.9        70.0        73.8        60.9        60.9
clock skew (ns)                    0.192       0.192       0.192       0.139       0.138
static drop, worst rail            0.081%      0.081%      0.082%      0.093%      0.093%
power of the workload (mW)         85.4        85.6        85.6        87.0        87.0
wire length (m)                    4.58        4.61        4.62        4.69        4.69
utilization of the core            51.2%       51.2%       51.2%       64.3%       64.3%
cells added, removed               n/a         376, 78     0, 0        n/a         0, 0
cells moved, resized               n/a         0, 0        0, 0        n/a         0, 0
=================================  ==========  ==========  ==========  ==========  ==========

The change stages reported the same figures as in runs 27 to 29. In
metal only, ECO 1 took its changed registers from +4.945 to +1.828 ns of
setup on the base and from +4.443 to +2.034 ns on the compact outline,
and ECO 2 from +4.791 to +3.645 ns and from +4.970 to +4.598 ns. On all
layers, ECO 1 ended at +1.717 ns and ECO 2 at +4.218 ns.

Project checks
~~~~~~~~~~~~~~

Every project check of each configuration passed and failed on its
damaged input: the floorplan, clocks and port windows, memory resets,
latency (19 clocks at most), scan shift (8,965 flops in the bases and
8,970 in the revisions, 8 chains), four-state outputs on the synthesized
and routed netlists, the room for the all-layer orders (both outlines)
and the supply wiring of each revision against its base.

Two makes in one build folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two revision sign-offs of the base run as two makes in one build
folder, and both check the base's stages. They wrote their stage stamps
through one shared temporary file, and one of them read a list the other
had half written, so it ran the base's placement again 50 minutes into
the run. The placement came out with the same DEF (the clock tree
stage's stamp still held its checksum), no later stage ran again, and
the DEF and GDS of all three base configurations still carried the
checksums that their sign-offs had read. Each make now writes its stamp
through a file of its own (commit 5ef23ed). Forty makes started at once
on one stamp then reported no change, against 34 false changes with the
shared file.

Release runs
------------

``signoff run --release`` read the build of runs 30 to 34, each
configuration with a folder of its own and at most two at a time (the
revisions with ``-D revision=eco1_eco2 -D build=build -D
base=build/final``, and ``-D build=build/compact -D
base=build/compact/final`` for the compact revision). Each compared the
lock and the record and passed:

::

    SIGNOFF PASS udc_remap: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS udc_remap_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS udc_remap_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS udc_remap_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS udc_remap_compact_metal: 31 passed; not applicable: rebuilt, levels, faults

They took 864, 819, 846, 854 and 784 s. The release
runs leave out the kit's extra DRC rules at this size (``note: the kit's
extra rules were not run: this is a release of over 10,000 cells``);
runs 30 to 34 ran them, with no marker.

Hand-off views
--------------

``make views views-compare THREADS=2`` built the 15 views of each of the
five configurations from its final folder and sign-off folder of runs 30
to 34 (``build/views``, ``build/views/eco1_eco2``,
``build/views/metal_eco1_eco2``, ``build/compact/views`` and
``build/compact/views/metal_eco1_eco2``), in 41 to 55 s each. Every check
of ``make views`` passed and failed on its damaged input. The ``func``
models against the sign-off's port figures, over the three corners:

===============  ============  ============  ============  ============  ============
Model minus      Base          All layers    Metal only    Compact       Compact
sign-off (ns)                                                            metal only
===============  ============  ============  ============  ============  ============
input setup      -0.001 to     -0.036 to     -0.001 to     +0.002 to     +0.002 to
                 +0.007        +0.007        +0.008        +0.005        +0.006
input hold       -0.011 to     -0.011 to     -0.011 to     not given     not given
                 -0.008        -0.008        -0.008
output setup     -0.003 to     -0.003 to     -0.003 to     -0.004 to     -0.004 to
                 -0.001        -0.001        -0.001        -0.002        -0.002
output hold      +0.001 to     +0.001 to     +0.001 to     +0.002 to     +0.002 to
                 +0.002        +0.002        +0.002        +0.003        +0.003
===============  ============  ============  ============  ============  ============

A positive difference is a model more optimistic than the sign-off. The
models are at most 8 ps more optimistic than the sign-off at any
compared figure. The largest difference is 36 ps the other way, at
``apb_paddr[8]`` in the all-layer revision's slow model: the sign-off's
report gives that port's path to ``u_apb_regs.tbl_wdata1[26]`` with
+6.762 ns, and the model's one setup arc gives +6.726 ns. Its cause was
not analysed. The sign-off's reports name no input hold path of the
compact outline at the compared ports, so input hold was not compared
there.

The stricter antenna deck
-------------------------

``make antenna-strict`` on the GDS of runs 30 and 31, side by side, took
850 and 788 s::

    antenna-strict: 0 markers in /work/rel/build/antenna_strict/antenna.lyrdb
    antenna-strict: 0 markers in /work/rel/build/compact/antenna_strict/antenna.lyrdb

It was not run on the revisions' GDS.

Trials toward ECO 2's long wires
--------------------------------

Three trials outside the release took up the pending row
``eco2_metal_wires`` on the base, each ``make gds`` and ``make
eco-metal`` at ``THREADS=4`` in a build folder of their own, from changes
that are not committed. The figures are the flow's and the change
stage's, not a sign-off's.

* Trial 1 added the 12 ``blended`` registers of each emit stage to the
  emitter output registers' placement region.
* Trial 2 also anchored each emit island on its stage's ``blended``
  registers alone. The change stage stopped with ``eco spare cones: FAIL:
  no island lies beside the rewired register
  u_emit_0.emit_data[0]$_DFF_P_``, since it finds an order's island by
  the registers that the island's patterns name.
* Trial 3 anchored each emit island on both the output and the
  ``blended`` registers of its stage.

======================================  ==============  ==============  ==============
Figure                                  Run 33          Trial 1         Trial 3
======================================  ==============  ==============  ==============
setup at slow, flow's final stage       +0.337 ns       +0.287 ns       +0.435 ns
ECO 2 setup at the changed registers    +4.791 ->       +5.514 ->       +5.562 ->
                                        +3.645 ns       +4.667 ns       +4.734 ns
ECO 2 hold at the changed registers     +0.293 ->       +0.215 ->       +0.237 ->
                                        +0.174 ns       +0.189 ns       +0.172 ns
ECO 1 setup at the changed registers    +4.945 ->       +5.360 ->       +5.343 ->
                                        +1.828 ns       +2.194 ns       +2.092 ns
touched nets over 300 um besides        20              28              8
``ctrl_expose``
``blended`` nets over 300 um            12, up to       11, up to       0
                                        1,363.3 um      344.0 um
new nets of the emit cones over         0               10, up to       0
300 um                                                  352.1 um
APB address nets over 300 um            7, up to        7, up to        7, up to
                                        500.7 um        549.2 um        546.2 um
synchronizer output joining the emit    451.9 um        under 300 um    468.1 um
islands
======================================  ==============  ==============  ==============

In trial 1 the placer put ``u_emit_0``'s ``blended`` registers at the
north-west corner of the region (y = 1,092 to 1,108 um), while the spare
step put the ``emit_0`` island south of the stage's output registers
(y = 862 to 896 um), so the cone's new nets crossed those 200 um. In
trial 3 each emit island is placed beside both groups of its stage's
registers (``emit_0`` west of them, ``emit_1`` south), and no net of
either emit stage's cone is over 300 um. Trial 3 is a fix for the emit
stages, but it changes the base of both outlines, so it needs a new
release with all five sign-offs, and it was tried only on the base
outline. It leaves the APB address nets, which need the APB island or
the APB registers moved to the pins, and the synchronizer output, which
joins the two emit islands and needs a change of the order itself.

Not run or open
---------------

* ``signoff/pending`` holds the project's row ``eco2_metal_wires``: ECO 2
  in metal only still grows wires by more than 300 um besides
  ``ctrl_expose`` (up to 1,363 um on ``u_emit_0.blended[10]`` of the base
  and 471 um on an APB address net of the compact outline), because each
  emit island stands at its stage's output registers and the ``blended``
  registers lie up to about 1 mm away (Compact outline and the open
  points of release 1.1, ECO 2 in metal only).
* The compact outline's change orders on all layers are not built.
* The sign-off's DRC does not check density, and its LVS treats the SRAMs
  as the kit's black boxes.
