Release 1.6: one make signoff from an empty build folder
========================================================

Runs 96 to 102 are one ``make signoff THREADS=4 SIGNOFF_ARGS=--record``
of commit f17a15b, in a checkout of its own with an empty build folder.
The three bases had first been built from synthesis to GDS by ``make gds
power-sources`` side by side at ``THREADS=4``, in about four minutes
each, and both outlines' revisions by ``make eco eco-metal``; the
sources files that ``make power-sources`` writes came out equal to the
committed ones. ``make signoff`` then made the four revisions' edit lists
and layouts again, since their stages judge the change scripts by date
and the checkout was laid after the first build, and signed off the seven
configurations two at a time. It exited with 0 after 155 minutes.

The room check's listed misses
------------------------------

The layouts of the base and of the speed grade do not meet one item of
the change-order room check (``make check-eco-room``): the free share of
the sites beside lane 0's normalize registers, at least 18% (20%
planned). The layouts are frozen for release 1.6, so both items are
listed misses in ``scripts/misses.tsv``, each with the figure the check
finds and its cause, read from the final DEFs with a query of the
registers' padding windows:

* Base: four of the twelve registers stand at the east end of their
  rows beside the coefficient memories, 0, 0, 2 and 5 sites from the
  row's end, so 29 of their 108 padding sites lie outside the rows. The
  check counts row sites only, and finds 79 of 499 free (15.8%). No
  cell stands in any window.
* Speed grade: four tie cells of the outline memory ``u_outline_0``
  (``u_mem_16418``, ``u_mem_16419``, ``u_mem_16422`` and
  ``u_mem_17142``) stand in the padding of out_kernel bits 2 and 6, on
  16 of the 108 padding sites, so 92 of 528 are free (17.4%).

The check reports a listed item as ``MISS`` while it is no worse than its
figure, and fails it if it gets worse, meets the 18% or is no longer
judged; a row it can't read stops it. ``make check-eco-room-bad`` also
runs the check on the layout against a list whose row for lane 0's
reserve asks 100.0% and whose other row names a reserve
``normalize_9`` that does not exist, and sees both fail. On the compact
outline, where lane 0's reserve meets the limit, the first of these
fails as a row that the layout now meets. The limit and the items of the
check are unchanged. The FAIL lines of the change orders' slack check in
the output of ``make signoff`` come from ``eco-check-slack-bad``, which
must fail on its damaged copies of the last order's report
(``checks/damaged_eco_report.txt``, ``checks/cut_eco_report.txt``); the
slack check itself passes on every revision.

The runs
--------

Each sign-off took 29 to 39 minutes with another beside it. The figures
equal those of runs 85 to 95 on the same layouts, and
``runs/signoff.csv`` came out unchanged.

===  ===========================  =======================  ========  =======  ========  ================
No.  Configuration                Verdict                  Setup ns  Hold ns  Power mW  Project's checks
===  ===========================  =======================  ========  =======  ========  ================
96   ``udc_remap``                SIGNOFF PASS, 28 passed  +0.596    +0.063   52.97     0, 1 listed miss
97   ``udc_remap_compact``        SIGNOFF PASS, 28 passed  +0.318    +0.068   54.69     0
98   ``udc_remap_fast``           SIGNOFF PASS, 28 passed  +0.360    +0.057   54.80     0, 1 listed miss
99   ``udc_remap_eco``            SIGNOFF PASS, 29 passed  +0.239    +0.063   53.09     0
100  ``udc_remap_compact_eco``    SIGNOFF PASS, 30 passed  +0.153    +0.066   54.81     0
101  ``udc_remap_metal``          SIGNOFF PASS, 30 passed  +0.595    +0.063   53.14     0
102  ``udc_remap_compact_metal``  SIGNOFF PASS, 30 passed  +0.209    +0.068   54.86     0
===  ===========================  =======================  ========  =======  ========  ================

Runs 96 to 99 found no locked targets to compare from their checkout,
so their ``lock`` check was not applicable; run alone on the same
commit and checkout afterwards (``--only lock``), it passed on all four
(3 of 3 items on the bases, 2 of 2 on the revision). Runs 100 to 102
passed it in the run. ``record`` is not applicable in a run with
``--record``, and ``frozen``, ``rebuilt``, ``levels`` and ``faults``
have nothing to judge in a base, as in runs 85 to 95.

Those four configurations were then signed off again on the same
layouts, one at a time without ``--record``, each into a folder of its
own, so that ``lock`` and ``record`` judged them too (runs 103 to 106,
with the configuration arguments that ``make signoff`` gives; 30 to 42 minutes each):

===  =====================  =======================  ========  =======  ========  ====  ======
No.  Configuration          Verdict                  Setup ns  Hold ns  Power mW  lock  record
===  =====================  =======================  ========  =======  ========  ====  ======
103  ``udc_remap``          SIGNOFF PASS, 30 passed  +0.596    +0.063   52.97     pass  pass
104  ``udc_remap_compact``  SIGNOFF PASS, 30 passed  +0.318    +0.068   54.69     pass  pass
105  ``udc_remap_fast``     SIGNOFF PASS, 30 passed  +0.360    +0.057   54.80     pass  pass
106  ``udc_remap_eco``      SIGNOFF PASS, 31 passed  +0.239    +0.063   53.09     pass  pass
===  =====================  =======================  ========  =======  ========  ====  ======

From the output of ``make signoff``::

    SIGNOFF PASS udc_remap_compact: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    signoff: udc_remap_compact: sign-off 0, checks 0 with 0 listed misses, release 0
    SIGNOFF PASS udc_remap: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    MISS  reserve normalize_0: 15.8% of 499 sites free beside 12 cells and 9 padding sites each, at least 18% (20% planned); listed miss, found at 15.8 (scripts/misses.tsv)
    signoff: udc_remap: sign-off 0, checks 0 with 1 listed misses, release 0
    SIGNOFF PASS udc_remap_fast: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    MISS  reserve normalize_0: 17.4% of 528 sites free beside 12 cells and 9 padding sites each, at least 18% (20% planned); listed miss, found at 17.4 (scripts/misses.tsv)
    signoff: udc_remap_fast: sign-off 0, checks 0 with 1 listed misses, release 0
    signoff: udc_remap_eco: 0, release 0
    signoff: udc_remap_compact_eco: 0, release 0
    signoff: udc_remap_metal: 0, release 0
    signoff: udc_remap_compact_metal: 0, release 0

Commit b8df69a then changed only the wording of the summary lines
(``checks 0, listed misses 1``; the room check's ``listed misses (1)``).

.. image:: img/floorplan.png
   :width: 600

The base's layout, drawn for run 85. These runs judged the same
layouts, so release 1.6's pictures stand for them too.

Not run: the release runs (``SIGNOFF_RELEASE=1``), the views and the
stricter antenna deck, whose layouts are those of runs 85 to 95.
