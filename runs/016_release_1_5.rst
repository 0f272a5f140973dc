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

Sign-offs: runs 78 to 82
------------------------

The sign-offs ran one at a time with ``--record -j 12``, each followed by
its project checks (``make signoff-checks``, or the revisions'
``eco-checks``), on commit b2f75ac's layouts. The sign-off lines::

    SIGNOFF PASS udc_remap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS udc_remap_metal: 30 passed; not applicable: rebuilt, levels, faults, record

A whole sign-off took about 75 minutes, most of it in the DRC deck's
extra rules on one core (the base's)::

    PASS  ir           2 of 2 items passed, 981 s
    PASS  lvs          12 of 12 items passed, 1384 s
    PASS  drc          3 of 3 items passed, 4470 s

=======================  =========  ========  =======  =======  =======  ========  ======  =======
Configuration (run)      Period ns  Setup ns  Hold ns  Skew ns  Slew ps  Power mW  Drop %  DRC
                                                                                           markers
=======================  =========  ========  =======  =======  =======  ========  ======  =======
Base (78)                7.246      +0.737    +0.052   0.317    112.4    49.94     0.069   0
Compact (79)             7.246      +0.301    +0.068   0.227    124.3    51.00     0.073   0
Speed grade (80)         6.666      +0.324    +0.083   0.310    117.6    51.55     0.079   0
All layers (81)          7.246      +0.737    +0.052   0.317    112.4    50.05     0.069   0
Metal only (82)          7.246      +0.737    +0.052   n/a      n/a      50.07     n/a     0
=======================  =========  ========  =======  =======  =======  ========  ======  =======

The metal-only revision's skew, slew and drop were not read out of its
report before the session ended. Every project check of these
configurations passed, and each failed on
its damaged input. ``runs/signoff.csv`` holds these runs' ``--record``
rows and release 1.4's rows for the configurations not yet signed off.
Counted by the workload's reads and writes (``make macro-energy`` after
``make power-phases``), the memories add 16.0 mW to the sign-off's power
on both outlines, so the base takes about 65.9 mW and the compact
outline about 67.0 mW, within 68 mW. The speed grade takes about
68.4 mW so counted (1,221 against 3,898 nJ), over 68 mW.

``make views views-compare`` passed on the base, the compact outline and
the speed grade. The models' port slack against the sign-off's, model
minus sign-off, is -0.004 to +0.002 ns on the base, -0.023 to +0.019 ns
on the compact outline and -0.003 to +0.005 ns on the speed grade.

Not done
--------

* The compact outline's two revisions (``udc_remap_compact_eco`` and
  ``udc_remap_compact_metal``) are built but not signed off: the first
  sign-off was stopped at the session's end, and the second never
  started.
* No release run (``signoff run --release``) was made, and no views of
  the revisions were written.
* ``make antenna-strict`` was not run on these layouts.
* The testbench's message for a ``pix_ready`` drop still says that the
  stream meets the lattice rule, since the model's rule check counts
  emitters only; the two listed runs break the rule as now stated.
* The speed grade's change orders are not built.
