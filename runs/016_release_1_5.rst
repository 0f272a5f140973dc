Release 1.5
===========

Release 1.5 repairs three faults of the RTL that runs of the testbench
through the ports showed, and rebuilds every configuration from the
repaired RTL, whose freeze is now commit b2f75ac. The faults, their fixes
and the review of the repaired sweep queue and tile prefetch are rows P1
to P5 of the design review (Design review, Repair cases).

The repairs
-----------

The sweep queue holds four sweeps. A frame of five lines can end while
its row 0 still sweeps and rows 1 and 2 wait, because its line 4
overwrites no buffer of its own rows and the write guard lets it in. The
end's two rows then made five sweeps, overwrote the running one and hung
the stream. The end's rows now wait, with their own copy of the frame's
configuration, until the queue has room for both, and every line start
is held meanwhile (1e2ff54).

The tile prefetch reads one pair a clock. A new sweep held at its second
read until an entry of its row was queued, while the prefetch was still
reading the pairs left of FIRST, and a row was known to have ended only
when its first entry past LAST landed, three clocks after its read. A new
sweep now reads on to the read of its FIRST column, and the final tile
repetition stops at the last pair that the row's first repetition found
at or before LAST modulo P (61f56ae).

The table port's engine is reset by the pixel reset alone, so after
``rst_apb_n`` it kept a waiting access, and that access's acknowledge
ended the next command with the old data. The engine now drops a waiting
access and its acknowledge on the synchronized APB reset and starts none
during it (b2f75ac).

The repair runs (``make check-repairs``, and ``make check-repairs-bad``
on the RTL of release 1.4, commit 1694dd5):

============================  ============================================  ==================
Run                           RTL of release 1.4                            RTL of release 1.5
============================  ============================================  ==================
``sweep_queue``               sweep queue overflow assertion, then the      BENCH PASS
                              watchdog at 616 us
``tile_rate``                 ``pix_ready`` low in 702 clocks               BENCH PASS
``apb_reset_table``           table 3 entry 273 keeps its old value, and a  BENCH PASS
                              tile read returns a coefficient word
``tile_rate_empty``           ``pix_ready`` low in 252 clocks               low in 245 clocks
``tile_rate_one_repetition``  ``pix_ready`` low in 33 clocks                low in 33 clocks
============================  ============================================  ==================

The sweep queue's repair was also run alone: ``sweep_queue`` passed, and
the other two failed as before. The last
two runs have tiles that break the lattice rule as the interface now
states it (P4 and P5), and they fail as listed misses. Against P5 an
emitter queue of twelve entries was tried and gave 31 clocks instead of
33, since the prefetch's rate and not its lead sets the loss, so the
queue stays at eight.

Every locked case passes on the repaired RTL, and the sign-off's
function checks passed (``--only lock,design,bench,coverage,mutants``):
lines 99.8%, branches 98.5%, mutants 86.7% (26 of 30) and control
mutants 90.0% (18 of 20). The survivors are mutants 4, 9, 11 and 101,
which change only power and which ``make check-activity-bad`` kills,
mutant 25 (the row map, equivalent in functional use), and mutant 110,
new with the table port's repair. It sets the table acknowledge on an
owner's done without a request, which changes no register at the
specified clocks and reset width (Plan of udc_remap, Checking the gates
and strobes). The activity check counts 75 gates and holds all 302
bounds.

The layouts
-----------

The machine was new, so every stage ran from an empty build folder. The
base, the compact outline and the speed grade each went from synthesis
to GDS in about seven minutes at ``THREADS=4``, side by side, and the
four revisions' change orders in a few minutes each. The sign-off counts
47,384 synthesized cells on both outlines.

.. image:: img/floorplan.png
   :width: 600

The base's layout (run 78), coloured by unit, with spare cells cyan and
clock-tree buffers and antenna diodes grey.

Sign-offs: runs 78 to 84
------------------------

The sign-offs ran one at a time with ``--record -j 12``, each followed by
its project checks (``make signoff-checks``, or the revisions'
``eco-checks``), on commit b2f75ac's layouts: runs 78 to 82 in one
session, and runs 83 and 84, the compact outline's revisions, in the
next, on the same machine and build folder. The sign-off lines::

    SIGNOFF PASS udc_remap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_metal: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_compact_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_compact_metal: 30 passed; not applicable: rebuilt, levels, faults, record

A whole sign-off took about 75 minutes, most of it in the DRC deck's
extra rules on one core (the base's)::

    PASS  ir           2 of 2 items passed, 981 s
    PASS  lvs          12 of 12 items passed, 1384 s
    PASS  drc          3 of 3 items passed, 4470 s

and of the compact outline's revision in metal only (run 84)::

    PASS  frozen       9 of 9 items passed, 771 s
    PASS  ir           2 of 2 items passed, 1118 s
    PASS  lvs          12 of 12 items passed, 1549 s
    PASS  drc          3 of 3 items passed, 4327 s

=======================  =========  ========  =======  =======  =======  ========  ======  =======  ===============
Configuration (run)      Period ns  Setup ns  Hold ns  Skew ns  Slew ps  Power mW  Drop %  DRC      Cells added,
                                                                                           markers  removed, moved,
                                                                                                    resized
=======================  =========  ========  =======  =======  =======  ========  ======  =======  ===============
Base (78)                7.246      +0.737    +0.052   0.317    112.4    49.94     0.069   0        n/a
Compact (79)             7.246      +0.301    +0.068   0.227    124.3    51.00     0.073   0        n/a
Speed grade (80)         6.666      +0.324    +0.083   0.310    117.6    51.55     0.079   0        n/a
All layers (81)          7.246      +0.737    +0.052   0.317    112.4    50.05     0.069   0        332/67/0/1
Metal only (82)          7.246      +0.737    +0.052   0.317    112.4    50.07     0.069   0        0/0/0/0
Compact all layers (83)  7.246      +0.302    +0.068   0.228    124.3    51.13     0.075   0        331/67/0/0
Compact metal only (84)  7.246      +0.302    +0.068   0.228    124.3    51.17     0.075   0        0/0/0/0
=======================  =========  ========  =======  =======  =======  ========  ======  =======  ===============

Every project check of these configurations passed, and each failed on
its damaged input. ``runs/signoff.csv`` holds the ``--record`` rows of
runs 78 to 84. The sign-off counts 48,809 synthesized cells in each
revision, from its patched RTL synthesized whole, against 47,384 in the
bases; in release 1.4 it counted 48,277 against 48,522. The cause of
that swing in the synthesis of the patched RTL was not looked into.
Counted by the workload's reads and writes (``make macro-energy`` after
``make power-phases``), the memories add 16.0 mW to the sign-off's power
on both outlines, so the base takes about 65.9 mW and the compact
outline about 67.0 mW, within 68 mW. The speed grade takes about
68.4 mW so counted (1,221 against 3,898 nJ), over 68 mW.

Runs 83 and 84 began with their change-order stages. The revisions'
copy of the sources holds every committed file, and the run record and
``signoff/pending`` had changed since their build, so synthesis of the
patched RTL ran again. It gave the same netlists, and the later stages,
whose stamps follow their inputs' content, did not run again.

The layouts after runs 82 and 83
--------------------------------

The first start of the stricter antenna deck in the second session named
the compact outline's and the speed grade's build folders with
``BUILD`` alone. The target then held the final GDS as a prerequisite,
so make built both folders again with the base's settings: the compact
outline's core and the 138 MHz constraints. That start was stopped, and
its figures are not used. ``make antenna-strict`` now judges the GDS that
it is given and builds nothing (7dba658).

The layouts of runs 79 and 80 were then rebuilt with their own settings.
Run 83's project checks ran every stage of the compact outline again,
and ``make gds SPEED=fast`` those of the speed grade. Both final DEFs
and the speed grade's netlist equal the ones that runs 79 and 80 judged,
byte for byte, by the sha256 in each sign-off's report. The GDS merge
writes the date into the file, and apart from the dates its output is
the same on every run from the same DEF. Each views folder of runs 79
and 80 holds a copy of the GDS that was signed off, with the same content
apart from the dates. Those copies are back in the final folders.
The compact outline's revisions were built on the rebuilt DEF, which
is the same as run 79's.

Views
-----

``make views views-compare`` passed on every configuration: on the
bases in the first session, and on the revisions, with ``VIEWS_FROM``,
``VIEWS_SIGNOFF`` and ``VIEWS_OUT`` naming each revision's final folder,
sign-off folder and a views folder of its own, in the second. Every
views check failed on its damaged input. The models' port slack against
the sign-off's, model minus sign-off, at every port figure that the
sign-off gives:

============================  ====================
Configuration                 model - sign-off, ns
============================  ====================
Base, run 78                  -0.004 to +0.002
Compact, run 79               -0.023 to +0.019
Speed grade, run 80           -0.003 to +0.005
All layers, run 81            -0.004 to +0.003
Metal only, run 82            -0.004 to +0.002
Compact all layers, run 83    -0.024 to +0.019
Compact metal only, run 84    -0.025 to +0.020
============================  ====================

A positive difference is a model more optimistic than the sign-off.

The stricter antenna deck
-------------------------

``make antenna-strict`` ran on the final GDS of all seven configurations, one
after another on one core, about 30 minutes each, with ``ANTENNA_GDS``
and ``ANTENNA_OUT`` naming each. Each found 0 markers. The compact
outline's run read its GDS merged again from run 79's DEF, the same as
run 79's apart from the dates; the others read the GDS that their
sign-offs judged.

Pictures
--------

``runs/img/floorplan_metal.png`` is drawn from run 82's layout and
``runs/img/floorplan_compact_metal.png`` from run 84's, by ``make
record-floorplan-picture-metal``; each picture's check stopped on its
damaged netlists.

.. image:: img/floorplan_compact_metal.png
   :width: 600

The compact outline's revision in metal only (run 84). The change orders
reconnect spare cells in the lane, APB and emit islands; the cells they
cut off are drawn magenta.

Release runs
------------

After the seven sign-offs, the release runs (``signoff run --release
-j 12``, each into a ``signoff_release`` folder of its own) ran alone,
one after another, on the same layouts. The revisions' runs were
called with the variables that ``make eco-release`` passes, but directly,
so that make would not write the compact revision's GDS again from a DEF
that run 83's checks had rewritten with the same content. The record
check compared each run's figures with ``runs/signoff.csv``. The
lines::

    SIGNOFF PASS udc_remap: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS udc_remap_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS udc_remap_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS udc_remap_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS udc_remap_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS udc_remap_compact_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS udc_remap_compact_metal: 31 passed; not applicable: rebuilt, levels, faults

Each took 20 to 30 minutes, against 70 to 80 for the ``--record`` runs;
the DRC item took 1,224 s in the base's release run against 4,470 s in
run 78. The cause of the difference was not looked into.

Not done
--------

* The testbench's message for a ``pix_ready`` drop still says that the
  stream meets the lattice rule, since the model's rule check counts
  emitters only; the two listed runs break the rule as now stated.
* The speed grade's change orders are not built.
* The power check's phases were not run on the speed grade, which has
  no phase configurations, nor on the revisions.
