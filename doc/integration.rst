Integration notes
=================

udc_remap is delivered as a hard block for the driver IC's top level. It
sits between the frame-memory read path on its west edge and the
line-latch writer on its east edge, and is controlled from the chip's
APB3 bus on its south edge.

Clocks and resets
-----------------

============  ==========  ==========================================================
Clock         Period      Notes
============  ==========  ==========================================================
``clk_pix``   7.246 ns    datapath and all thirteen memories; 40 ns in scan shift
``clk_apb``   20.833 ns   APB slave; asynchronous to ``clk_pix``; 40 ns in scan shift
============  ==========  ==========================================================

Both clock pins are on the south edge near its centre, where the block's
clock trees have their roots. The block has no clock output and no
generated clock.

The block's clock trees start at its clock pins. Their insertion delays
at the slow corner, with the sign-off's extracted parasitics of release
1.6's signed-off layouts (runs 85 and 86 of the run table), are:

==============  ==================  ========================  ========================
Clock           Sinks               Base, least / mean /      Compact, least / mean /
                                    most                      most
==============  ==================  ========================  ========================
``clk_pix``     9,239 flops         1.96 / 2.13 / 2.33 ns     2.10 / 2.28 / 2.41 ns
``clk_pix``     13 memories         1.55 / 1.67 / 1.82 ns     1.65 / 1.91 / 2.06 ns
``clk_apb``     315 flops           0.61 / 0.63 / 0.66 ns     0.55 / 0.58 / 0.62 ns
==============  ==================  ========================  ========================

Balance the chip's trees to the flops' mean. The memories are clocked
ahead of the flops on purpose, to give their read data more of the
period. From release 1.3 most flops sit behind clock gates, and the
insertion is about 0.6 ns longer than release 1.2's (1.44 ns mean on the
base). The trees' inner levels are routed with the spaced rule.

Each reset is asserted asynchronously and released through a synchronizer
inside the block. Hold each reset low for at least four cycles of its
clock, with the clock running, so that the fully synchronous reset of the
memory-driving flops also acts. Either reset may be applied alone; the
interface document lists what each one keeps.

Timing budgets at the ports
---------------------------

The block is timed with the budgets below, counted from the mean clock
arrival at its port registers. Every port is driven from or captured by a
register.

==============  =========  ========  ================  ============
Ports           Edge       Budget    Driver            Load
==============  =========  ========  ================  ============
``pix_*``       west       2.9 ns    sg13g2_buf_4      10 fF
``emit_*``      east       3.6 ns    sg13g2_buf_4      15 fF
``apb_*``       south      10 ns     sg13g2_buf_4      10 fF
``scan_*``      south      10 ns     sg13g2_buf_4      10 fF
==============  =========  ========  ================  ============

``rst_pix_n`` and ``rst_apb_n`` are asynchronous and need no budget.
``scan_mode`` and ``scan_en`` must be 0 in functional use.

Power
-----

The block's supply pins are its TopMetal1 straps for VDD and VSS.
TopMetal2 belongs to the chip: run its straps across the block's TopMetal1
straps and connect them at the crossings. The block's static IR drop is
its share of the chip's 2% limit per rail.

The block's power at the typical corner on the sustained workload (two
frames of sixteen 512-pixel lines back to back, with the tables loaded
over APB before them and read back after them) is given below. The whole
run's figures are the sign-off's (runs 30 and 31 for release 1.2, runs 50
and 51 for release 1.3, runs 71 and 72 for release 1.4). The phases come
from analysis runs of the power check on release 1.3's layouts; they were
not run again on release 1.4's, whose whole-run figures are within
0.02 mW of release 1.3's.

==================  ==============  ==============  ==============  ==============  ==============
Outline             Release 1.2,    Release 1.3,    Release 1.4,    Release 1.3,    Release 1.3,
                    whole run       whole run       whole run       table load      frames
==================  ==============  ==============  ==============  ==============  ==============
base                85.4 mW         49.7 mW         49.7 mW         10.2 mW         133.5 mW
compact             87.0 mW         50.7 mW         50.7 mW         10.5 mW         135.5 mW
==================  ==============  ==============  ==============  ==============  ==============

These are the sign-off's figures, and they are low. Its power check
weighs each memory's clock-pin energy by its enable and strobes taken as
independent, which undercounts memories that are enabled only when they
read or write (Plan of udc_remap, Where the power goes). Counted by the
workload's reads and writes (``make macro-energy``), the memories take
about 16 mW more over the whole run (about 65.7 mW on the base and
66.7 mW on the compact outline in release 1.3) and about 13 mW more in
the frames (about 147 mW on the base). Size the supply for these. The
table load and read-back change by under 0.2 mW. The flops' share was not
counted again in the same way. Release 1.6's sixteen-entry emitter queue
raises the whole run to 52.97 mW on the base and 54.69 mW on the compact
outline by the sign-off (runs 85 and 86), about 69.0 and 70.7 mW with the
memories counted by access, over the specification's 68 mW. Its phases
were not run again.

From release 1.3 the datapath's registers stand behind clock gates (76
from release 1.6), opened by each stage's valid, so the block's current
follows the stream: about 10 mW while only the APB side is busy and 134 mW while frames run,
against 61 and 155 mW in release 1.2. Size the supply's transient for a
frame's first line after an idle period: the step of about 123 mW comes
within a few clocks of the first beat. The memories' clocks, the APB
side, the table port and the stream's input registers are not gated.

Test
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to
6 on ``clk_pix`` and chain 7 on ``clk_apb``. In test mode
(``scan_mode`` = 1) both reset synchronizers are bypassed and the
memories are held disabled, so memory contents are not tested by scan.
With ``scan_mode`` = 1 or ``scan_en`` = 1 every clock gate is open, so
the gated flops shift and capture like the rest; a gate's functional
enable is not tested by scan.

To leave test mode, the tester holds ``scan_en`` low, asserts both resets,
gives each clock at least four cycles, and only then lowers ``scan_mode``
and releases the resets. The memories keep their contents only when test
mode is left so, because a write strobe left in the flops by the last
shift would otherwise write its memory on the first ``clk_pix`` edge.

Firmware sequence
-----------------

A typical start:

1. Release both resets.
2. Write the tile (table 0) and the region outline (table 1), then both
   lanes' coefficient tables (2 and 3) for bank 0, polling TBL_BUSY
   before each TBL_CMD write.
3. Write FORMAT, then CTRL with ENABLE = 1 and BANK = 0.
4. Start the stream with a beat carrying ``pix_sof``.

To change coefficients while frames run, load the bank that BANK doesn't
select and then write BANK. The change takes effect at the first frame
that starts 64 ``clk_pix`` or more after the write.

Change orders
-------------

Two change orders follow the frozen design, each a patch in ``eco/`` of
RTL, reference model, cases and tests, and a scripted stage on the routed
design. ECO 1 (``eco1_round_half_up.patch``) rounds each lane's kernel sum
half up ahead of the gain multiply. ECO 2 (``eco2_exposure_force.patch``)
adds CTRL[2] EXPOSE, which zeroes every emitter value while it is set
(Interface of udc_remap, Exposure force). Neither is approved yet, so they
stay separable.

``make eco`` applies the patches named by ``ECOS`` in order to a copy of
the sources under ``build/eco/REVISION/``, synthesizes the copy, and
changes the routed design one order at a time. The revision with both is
``ECOS="eco1 eco2"`` (the default, folder ``eco1_eco2``), and the one with
ECO 2 alone is ``make eco ECOS=eco2`` (folder ``eco2``), which applies
the ECO 2 patch to the frozen sources and its stage to the base layout.
``make eco-verify`` runs each order's bench and equivalence proof and
the project's simulation checks on the revision, and ``make eco-signoff``
its whole sign-off. Only the revision with both orders is signed off. The
ECO 2-only revision passed ``make eco-verify ECOS=eco2`` and has had no
sign-off run.

Pins, memories, clock tree and grid do not change. New flops take a free
sink on an existing clock leaf and join the nearest scan chain of their
clock, so chain lengths grow by the new flops: five in the revision with
both orders (two ``kernel_sum[7]`` flops that ECO 1 reads again,
``ctrl_expose`` and the two flops of ``u_sync_expose``).

Changes in metal only
~~~~~~~~~~~~~~~~~~~~~

Which route an order takes depends on when it is approved:

=====================================  ==============================  ===============================
Approved                               Route                           Build
=====================================  ==============================  ===============================
before the base's masks are made       change on all layers: new       ``make eco``, folder
                                       cells placed in free sites      ``build/eco/REVISION``
after the base's masks are made        change in metal only: the       ``make eco-metal``, folder
                                       logic mapped onto the base's    ``build/eco_metal/REVISION``
                                       spare cells, only metal and
                                       via layers change
=====================================  ==============================  ===============================

``make eco-metal`` takes ``ECOS`` as ``make eco`` does, and
``make eco-metal-verify`` and ``make eco-metal-signoff`` check and sign
off that revision as their all-layer twins do, with
``signoff/udc_remap_metal.toml``. Its frozen table holds every cell of
the base where it was, fill included, and its goals hold the cells added,
removed, moved and resized at 0. The revision's chains grow by the spare
flops that the orders join, five with both orders, as on all layers.

The base holds 1,356 spares in five islands (beside each lane's
normalize registers, each emit stage's output registers and the APB
registers) and 28 clusters of 26 across every unit (Plan of udc_remap,
Spare cells). In run 33 both orders together use 431 of them: 343 in the
lane islands for ECO 1 and 88 in the APB and emit islands for ECO 2, one
of them a buffer that keeps an APB write-data net within the fanout
limit. No cluster is touched. For a third order, 197 spares stay in the
islands and all 728 in the clusters, among them 63 free flops. The
compact outline's revision (run 34) uses and leaves the same counts, and
the compact outline's run record lists what is left of each type in each
island. In release 1.3 the base holds 1,387 spares, and the orders in
metal only use 395 of them on either outline (runs 53 and 54): 308 for
ECO 1 and 87 for ECO 2. In release 1.6 they use 391 on either outline:
305 for ECO 1 and 86 for ECO 2. Six of ECO 1's are buffers that the
change stage puts on nets that the order stretches round a memory or to
a far island, and some of those come from clusters: two of lane 1's on
the base, and two of each of three clusters of lane 0 and
``coef_bank_0`` on the compact outline, where lane 0's new register also
takes a cluster's flop beside a free clock leaf. A
third order in metal only needs a patch in ``eco/``, its registers added
to the change-order settings and, for a new register, the island whose
spare flop it takes.

Compact outline
---------------

``udc_remap_compact`` is the same netlist in a die 20% smaller, for the
cost-down version of the driver IC. Its function, ports, pin edges,
memories, clock and reset rules, port budgets, spare cells and change
orders are those of the base, and everything in these notes holds for it
except the figures of this section. ``make OUTLINE=compact`` builds it in
``build/compact``, and its sign-off configurations are
``signoff/udc_remap_compact.toml``,
``signoff/udc_remap_compact_eco.toml`` and
``signoff/udc_remap_compact_metal.toml``.

==========================================  ==============================  ==============================
Figure                                      Base                            Compact outline
==========================================  ==============================  ==============================
die                                         2,537.76 x 1,701.00 um,         2,265.60 x 1,519.56 um,
                                            4.3167 mm2                      3.4427 mm2
core                                        2,517.60 x 1,678.32 um          2,245.44 x 1,496.88 um
stream pins, west edge, Metal3              y = 905.10 to 969.78 um         y = 814.38 to 887.46 um
emitter pins, east edge, Metal3             y = 905.10 to 1,084.86 um       y = 814.38 to 889.14 um
APB pins, south edge, Metal2                x = 969.12 to 1,243.68 um       x = 832.80 to 1,107.36 um
clock and reset pins, south edge            x = 1,281.12 to 1,288.80 um     x = 1,128.48 to 1,152.48 um
scan pins, south edge                       x = 1,294.56 to 1,568.16 um     x = 1,158.24 to 1,431.84 um
supply straps, TopMetal1                    VSS from x = 23.68 um and VDD   the same, 30 pairs and a
                                            from x = 61.48 um, every        broken VDD strap at
                                            75.6 um                         x = 34.44 um
feed points (VDD, VSS)                      567, 578                        455, 450
mean clock arrival at the port registers,   2.025, 1.251, 0.810 ns          2.172, 1.359, 0.898 ns
``clk_pix``, slow, typ and fast             (run 85)                        (run 86)
mean clock arrival, ``clk_apb``             0.599, 0.382, 0.260 ns          0.550, 0.352, 0.241 ns
static drop, worst rail                     0.099% (run 85)                 0.083% (run 86)
==========================================  ==============================  ==============================

Pin positions are the placed pins' origins in the routed DEF. The clock
arrivals of both outlines are from release 1.6's clock tree, which feeds
each channel beside the memories from its mouth, and the gated leaves
below 76 clock gates. The chip
grid assumed for the compact outline's drop analysis is the base's:
TopMetal2 straps in pairs every 100.8 um, VDD at 25.2 um and VSS at
75.6 um above the die's bottom edge.

Which configuration to take
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ============================  ============================================
Chip and change orders                 Configuration                 Build and sign-off
=====================================  ============================  ============================================
full-size chip, no order approved      ``udc_remap``                 ``make gds``
full-size chip, order approved         ``udc_remap_eco``             ``make eco``, ``make eco-signoff``
before the masks
full-size chip, order approved after   ``udc_remap_metal``           ``make eco-metal``,
the masks                                                            ``make eco-metal-signoff``
cost-down chip, no order approved      ``udc_remap_compact``         ``make gds OUTLINE=compact``
cost-down chip, order approved         ``udc_remap_compact_eco``     ``make eco OUTLINE=compact``,
before the masks                                                     ``make eco-signoff OUTLINE=compact``
cost-down chip, order approved after   ``udc_remap_compact_metal``   ``make eco-metal OUTLINE=compact``,
the masks                                                            ``make eco-metal-signoff OUTLINE=compact``
150 MHz chip, full size, no order      ``udc_remap_fast``            ``make gds SPEED=fast``
approved
=====================================  ============================  ============================================

A revision in metal only is also a valid set of all masks, so an order
approved before the masks may take the metal-only revision as well. The
speed grade's change orders are not built: an order for the 150 MHz chip
needs its own revisions and sign-off.

In release 1.6 all seven configurations are signed off (runs 85, 86,
90, 88, 91, 93 and 95). In both revisions in metal only, ECO 1's change
stage puts six spare buffers on nets that the order stretches round a
coefficient memory (base) or to an island far from the pair-sum
registers that it reads (compact outline).

Speed grade
-----------

``udc_remap_fast`` is the base outline built from the same RTL and scripts
for a driver IC that runs ``clk_pix`` at 150 MHz (6.666 ns). Its die,
pins, supply straps, feed points, function, test and change-order rules
are the base's, and so are the clock uncertainties, the APB clock, the
scan shift clocks and the port budgets in ns. ``make SPEED=fast`` builds
it into ``build/fast``.

======================  ==============================================================
Item                    Speed grade
======================  ==============================================================
functional constraints  ``constraints/udc_remap_fast_func.sdc``, which takes the clocks
                        from ``constraints/clocks_fast_func.sdc`` and the rest from the
                        files that the 138 MHz set uses
scan shift constraints  ``constraints/udc_remap_shift.sdc``, as for the base
sign-off configuration  ``signoff/udc_remap_fast.toml``
views                   ``make views SPEED=fast`` into ``build/fast/views``; the
                        functional models ``lib/udc_remap_func_CORNER.lib`` are timed
                        at 6.666 ns
======================  ==============================================================

The figures below are the sign-off's of run 90, release 1.6's, at the
slow corner, with its extracted parasitics.

==========================================  ==============================
Figure                                      Speed grade, run 90
==========================================  ==============================
``clk_pix`` insertion at the flops, least   2.040 / 2.214 / 2.340 ns
/ mean / most
``clk_pix`` insertion at the memories       1.570 / 1.712 / 1.840 ns
``clk_apb`` insertion at the flops          0.530 / 0.563 / 0.590 ns
mean clock arrival at the port registers,   2.109, 1.318, 0.866 ns
``clk_pix``, slow, typ and fast
mean clock arrival, ``clk_apb``             0.537, 0.346, 0.239 ns
stream input registers, ``pix_ready``,      2.040 to 2.310 ns, 2.190 ns,
emitter registers                           2.170 to 2.190 ns
workload power at typical, 150 MHz          54.80 mW by the sign-off; about
                                            71.7 mW with the memories
                                            counted by access
static drop, worst rail                     0.193%
==========================================  ==============================

The grade's workload power, counted by access, is about 71.7 mW, over the
specification's 68 mW: the run takes the base's energy in a shorter
time. Its change orders are not built.

Hand-off views
--------------

The views of a routed revision are built from its final database and from
the parasitics that its sign-off extracted. They are not kept in the
repository. Build them with::

    make views THREADS=2

and for another revision name its final folder, its sign-off folder and
an output folder, here for the revision with both change orders::

    make views VIEWS_FROM=build/eco/eco1_eco2/final VIEWS_SIGNOFF=build/eco/eco1_eco2/signoff \
      VIEWS_OUT=build/views/eco1_eco2

=================  ==============================  ==========================================
Variable           Default                         Meaning
=================  ==============================  ==========================================
``VIEWS_FROM``     ``build/final``                 ``udc_remap.odb``, ``.def`` and ``.gds``,
                                                   written by one run of the final stage
``VIEWS_SIGNOFF``  ``build/signoff_full``          the sign-off's output, with its
                                                   ``report.json`` and
                                                   ``parasitics/CORNER.spef``
``VIEWS_OUT``      ``build/views``                 where the views are written
``VIEWS_MODES``    ``func shift``                  modes of the constraints and models
``VIEWS_CORNERS``  ``slow_1p08V_125C``             corners of the parasitics and models
                   ``typ_1p20V_25C``
                   ``fast_1p32V_m40C``
=================  ==============================  ==========================================

``make views`` stops on a missing input, and on a sign-off folder whose
report names another DEF or GDS than the final folder's, so rebuild the
views for every revision with the sign-off of that revision. It takes
about two minutes with two threads.

Views
~~~~~

All paths are under ``VIEWS_OUT``.

==================================  =========================================================
File                                Contents
==================================  =========================================================
``gds/udc_remap.gds``               the signed-off layout, as the flow streamed it
``lef/udc_remap.lef``               abstract: signal pins, the die blocked on Metal1 to
                                    Metal5, and VDD and VSS as their TopMetal1 straps
``verilog/udc_remap.v``             routed netlist without supply connections and without
                                    fill cells, for timing and simulation
``verilog/udc_remap_pg.v``          routed netlist with VDD and VSS on every cell, fill and
                                    the antenna diode included, for LVS
``spef/udc_remap_CORNER.spef``      the sign-off's extraction at each corner
``sdc/udc_remap_MODE.sdc``          constraints of ``func`` and ``shift``
``lib/udc_remap_MODE_CORNER.lib``   timing model of each mode and corner, cell ``udc_remap``
``manifest.sha256``                 checksums of the views above
==================================  =========================================================

Before it writes the manifest, ``make views`` reads the abstract back and
holds its pins, obstructions and supply straps to the layout. It reads
each SDC alone in a fresh session and requires the worst setup and hold
slack of the project's constraints at all three corners, and it reads
each model back and requires arcs at every port that the mode times.
Each of these checks is also run once on a damaged input
(``make views-bad``).

Pins
~~~~

Coordinates are pin centres from the die's lower left corner, in the run 30
layout (die 2,537.76 x 1,701.00 um; the pins have not moved since run 6).
Each pin is 0.20 um along the edge
and 0.72 um deep.

=====  =======  ==========================================  ========================
Edge   Layer    Ports                                       Span
=====  =======  ==========================================  ========================
West   Metal3   ``pix_data``, ``pix_valid``, ``pix_sof``,   y = 905.10 to 969.78 um
                ``pix_eol``, ``pix_ready``
East   Metal3   ``emit_data``, ``emit_valid``               y = 905.10 to 1,084.86 um
South  Metal2   ``apb_*``                                   x = 969.12 to 1,243.68 um
South  Metal2   ``clk_pix``, ``clk_apb``, ``rst_pix_n``,    x = 1,281.12 to 1,288.80 um
                ``rst_apb_n``
South  Metal2   ``scan_en``, ``scan_mode``, ``scan_out``,   x = 1,294.56 to 1,568.16 um
                ``scan_in``
=====  =======  ==========================================  ========================

Supply pins and the chip grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's supply pins are its upright TopMetal1 straps, 2.2 um wide and
75.6 um apart for each net, centred from x = 23.68 um (VSS) and
x = 61.48 um (VDD) and running the full height. VDD has one more strap,
centred at x = 34.44 um, which is broken over the west memories into three
pieces. In the abstract each supply pin is made of its whole straps, and
TopMetal1 has no obstruction, so a chip via can land anywhere on a strap.
Nothing of the block is on TopMetal1 between the straps, and chip wires
there were not analysed for coupling into the block's Metal5 wiring.

The sign-off's static drop analysis assumed this chip grid:

======================================  ================================================
Item                                    Assumed
======================================  ================================================
chip straps                             TopMetal2, horizontal, a VDD and VSS pair every
                                        100.8 um
strap heights                           VDD at 25.2 um and VSS at 75.6 um above the
                                        die's bottom edge, then every 100.8 um
feed points                             each crossing of a chip strap with a block strap
                                        of its net: 567 for VDD and 578 for VSS
drop, run 85                            0.067% on VDD and 0.099% on VSS
======================================  ================================================

Every feed point lies on a supply pin of its net in the abstract, which
``make views`` checks. Put the chip's straps at these heights or closer
together: a sparser chip grid was not analysed.

Timing models
~~~~~~~~~~~~~

Each model was written in a session of its own corner, from the mode's
constraints without their driving cells, so the fast model has the fast
clock-to-output and no arc holds the delay of a driver. Time the block
with the model of the mode and corner in hand:

* Propagate the clocks. With ideal clocks OpenSTA takes the block's clock
  tree delay off the arcs.
* Set OCV derates on cell delays, 0.95 early and 1.05 late or wider.
  The setup and hold arcs already hold the block's derates, but the
  clock-to-output and clock tree arcs are nominal. With these derates the
  model's port slack of release 1.4 was at most 11 ps more optimistic than
  the sign-off's at every port figure that the sign-off gives, in each
  configuration (the base's output hold at slow), and at most 9 ps more
  pessimistic, but for ``apb_paddr[10]`` on the speed grade (118 ps at
  slow), where the comparison takes a lesser path and the model is 1 ps
  from the port's worst path (Release 1.4, The speed grade's model at
  ``apb_paddr[10]``).
* ``apb_penable`` and ``apb_paddr[1:0]`` are read by nothing and have no
  arcs. ``scan_en`` and ``scan_mode`` have none in either mode, and
  ``scan_in`` has none in ``func``.
* The ``func`` models keep clock-to-output arcs at ``scan_out``, which the
  block's own constraints cut. Cut them at the top in functional timing.
* ``rst_pix_n`` and ``rst_apb_n`` have only a setup arc, from the bound on
  their wire inside the block.

The clock tree arcs give the insertion over all sinks, memories included.
The port budgets are counted from the mean arrival at the registers behind
the ports (Timing budgets at the ports), which the sign-off measured as
follows in runs 85, 86 and 90, in ``func``:

===========  ======  ==========  ==========  ===========
Clock        Corner  Base        Compact     Speed grade
===========  ======  ==========  ==========  ===========
``clk_pix``  slow    2.025 ns    2.172 ns    2.109 ns
``clk_pix``  typ     1.251 ns    1.359 ns    1.318 ns
``clk_pix``  fast    0.810 ns    0.898 ns    0.866 ns
``clk_apb``  slow    0.599 ns    0.550 ns    0.537 ns
``clk_apb``  typ     0.382 ns    0.352 ns    0.346 ns
``clk_apb``  fast    0.260 ns    0.241 ns    0.239 ns
===========  ======  ==========  ==========  ===========

At the slow corner the project's clock check (``make check-clocks``)
finds the registers of each port group within 0.26 ns of each other on
the base and 0.15 ns on the compact outline, both at the stream input
registers (runs 85 and 86), and 0.27 ns on the speed grade (run 90),
against 0.3 ns. The mean arrivals of the base's revision on all layers
(run 88) are within 0.001 ns of the base's at every corner.

The sign-off's figures include the driver of the clock pin and the
derates.

Constraints, parasitics and netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SDC files are the project's constraints as the layout tool wrote them
behind the clock tree. They read without the sign-off's port budget
procedures, and each port budget refers to the clock pin of one register near
the mean arrival at all three corners, named in the file. The sign-off
chooses that register for each corner apart, so the files reproduce the
project's slack with all three corners loaded in one session. Both clocks
are propagated in the files. OpenROAD and the layout tool count an output
budget from different arrivals of the register, which moved the slack of
an output by up to 0.13 ns in run 6. Timed as the sign-off counts them,
the models of release 1.4 agree with it as the timing models' list above
gives. The project's comparison (``make views-compare``) counts each
clock's budgets from the register that the sign-off's input paths refer
to, which lay up to 8.4 ps off the mean arrival on the compact outline
(``clk_apb``, fast corner). So counted, the models of release 1.6 are
within -0.005 to +0.004 ns of the sign-off's slack at every port figure that
it gives, on all seven configurations.

The extraction rules are nominal, and the slow and fast SPEF files scale
every capacitance by 1.12 and 0.88 in their ``C_UNIT`` line. Read them
with a tool that honours ``C_UNIT``. Their vias carry the kit's
resistance (20 ohm a cut on Via1 to Via4), not the platform's
correlated tenth of it.

Resets and crossings at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset rules of Clocks and resets, and the test inputs held at 0 in
Timing budgets at the ports, stand as they are. In addition the chip must
keep these rules:

* Drive ``pix_*`` and capture ``pix_ready`` and ``emit_*`` on the chip's
  ``clk_pix``, and the APB ports on ``clk_apb``. The block times no path
  from a port of one clock to a register of the other, so a chip path
  that crosses between the clocks through these ports needs a
  synchronizer in the chip.
* ``rst_pix_n`` and ``rst_apb_n`` may be asserted and released at any
  time, but must be free of glitches, because an assertion clears
  registers at once. Inside the block each reset wire is bounded to one
  period of its clock (7.246 ns and 20.833 ns) from the pin.
* In test mode the reset inputs reach the registers without their
  synchronizers (Test), so the tester holds both resets inactive while it
  shifts.
