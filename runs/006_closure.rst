Closure of the base design
==========================

Run 6 left one antenna net and the emitter port registers' clock window
open, and its post-route repair kept 0.35 ns of setup margin for the
sign-off's larger slow-corner wires. Runs 7 and 8 fixed these at their
causes, and run 9 is one ``make signoff`` of commit 09fc991 from a clean
checkout with an empty build folder, started with ``SIGNOFF_ARGS=--record``
and ``THREADS=8``. It gave SIGNOFF PASS. The RTL is unchanged since the
freeze (commit b6564e6).

Antenna
-------

The sign-off's check read net2171, the address bit 3 of lane 0's low
coefficient memory, at a cumulative ratio of 331 on Metal3 against 200.
The router's own check after detailed routing read the same net at 198.
The kit's SRAM views do carry antenna values (a gate area of 0.2 um2 on
every input, and the pin's own metal), so the cause is not a missing
gate area. The route drops to Metal1 for 107 um between two Metal2 pieces,
and the router's check then counts the 35 um2 of Metal2 on the pin's side
a layer late, as Metal3. Its other figures run about 10 higher than the
sign-off's. Over all 3,101 nets into SRAM inputs, run 6 had 52 nets above
a ratio of 100 and 7 above 180 by the sign-off's reading, so the SRAM
inputs as a class stood near the limit: their gate area is small, and
repair at global routing judged the guides, with a margin of 10%.

The flow now puts an ``sg13g2_antennanp`` beside every SRAM input that
logic drives, at the macro's pin edge outside its halo, before the last
global route: 879 diodes (address, data and enables; the tied bit-mask,
BIST and delay inputs keep short nets and get none). With a diode the
PWL limit of the technology rules rises above 3,200.

===================================  ==============  ==============
Figure                               Run 6           Run 9
===================================  ==============  ==============
sign-off antenna check               1 net, 331      0 nets
router's own check                   0 nets          0 nets
SRAM input nets over a ratio of 100  52              1 (145)
SRAM input nets over 180             7               0
===================================  ==============  ==============

The kit's antenna deck, made stricter as the tool notes describe (a
diode counts only where it joins the gate's net on the layer judged),
ran once on run 9's GDS with ``make antenna-strict``, outside CI and
outside ``make signoff``. It took 31 minutes on one core and reported no
marker in any of its 31 rules (Ant.a to Ant.i, each metal and via layer
with and without a diode).

Emitter port window
-------------------

In run 6 the two valid registers sat 600 um west of the data registers
and hung on another branch of the tree, at 1.96 and 2.01 ns against the
data registers' 2.12 to 2.28 ns. Run 7 kept all 50 output registers in a
region east of the outline memories; the placer then split them into two
groups at the region's ends, the window widened to 0.46 ns, and the
sign-off's clocks check failed on a clock slew of 289 ps at 21 of their
pins. Run 8 narrowed the region to the pins' channel between the outline
memories and hangs the 50 registers on one clock buffer of their own
(``emit_clock_buffer``), under which the tree builder balances a subtree.

==============================  ==============  ==============  ==================
Port group (``check-clocks``)   Run 6           Run 7           Run 9
==============================  ==============  ==============  ==================
emitter outputs, 50             0.320 ns        0.46 ns         0.060 ns
pixel inputs, 150               0.26 ns         n/a             0.270 ns
APB inputs and outputs          0.03 / 0.02 ns  n/a             0.030 / 0.020 ns
==============================  ==============  ==============  ==================

Extraction correlation
----------------------

The sign-off extracts once with the kit's nominal rules and reads wire
capacitance times 1.12 at the slow corner and 0.88 at the fast one (its
SPEF files differ only in C_UNIT). The flow's own extraction is close to
the nominal one, so the flow read the worst setup endpoints up to 0.34 ns
better than the sign-off. The routed stages now extract with copies of
the rules whose capacitance columns are scaled the same way
(``flow/scale_rules.py``, made by make into the build folder): setup is
repaired on slow-corner wires, hold on fast-corner ones, and the routed
setup margin falls from 0.35 to 0.05 ns. The 20 worst setup endpoints of
run 6's layout, flow against the sign-off's timer on its own SPEF:

==============================================  ========  ========  ========
Endpoint (run 6)                                Sign-off  Flow,     Flow,
                                                          scaled    nominal
==============================================  ========  ========  ========
``u_window.gen_row[1].gen_word[3].luma[5]``      +0.20     +0.19     +0.49
``u_window.gen_row[1].gen_word[3].luma[8]``      +0.29     +0.27     +0.49
``u_window.gen_row[1].gen_word[3].luma[17]``     +0.34     +0.36     +0.67
``u_window.gen_row[1].gen_word[3].luma[9]``      +0.44     +0.43     +0.65
``u_coef_bank_0.capture_high[37]``               +0.50     +0.57     +0.66
``u_window.gen_row[1].gen_word[3].luma[18]``     +0.53     +0.51     +0.79
``u_window.gen_row[0].gen_word[3].luma[18]``     +0.56     +0.53     +0.71
``u_window.gen_row[1].gen_word[3].luma[7]``      +0.56     +0.56     +0.78
``u_coef_bank_0.capture_high[51]``               +0.60     +0.65     +0.73
``u_class_1.gradient[7][11]``                    +0.65     +0.55     +0.64
``u_lattice_seq.sweep[91]``                      +0.68     +0.59     +0.79
``u_class_1.gradient[4][11]``                    +0.70     +0.60     +0.69
``u_class_1.gradient[6][11]``                    +0.70     +0.63     +0.72
``u_class_1.gradient[7][10]``                    +0.70     +0.60     +0.70
``u_class_0.gradient[1][11]``                    +0.71     +0.61     +0.70
``u_class_0.gradient[7][11]``                    +0.71     +0.64     +0.72
``u_class_1.gradient[0][10]``                    +0.71     +0.65     +0.73
``u_class_0.gradient[3][11]``                    +0.73     +0.65     +0.73
``u_class_0.gradient[7][9]``                     +0.73     +0.67     +0.75
``u_class_1.gradient[7][9]``                     +0.73     +0.64     +0.73
==============================================  ========  ========  ========

Scaled, the flow lies within -0.10 to +0.07 ns of the sign-off (mean
-0.03 ns); nominal, within -0.01 to +0.33 ns. On run 9's layout,
``make compare-extraction`` with the sign-off's slow SPEF gives the 20
worst endpoints within -0.090 to +0.050 ns (mean -0.024 ns), and the
flow's final stage read +0.359 ns where the sign-off read +0.388 ns.

Run 9 sign-off
--------------

The flow from synthesis to GDS took about 6 minutes, the sign-off 61
minutes (DRC with the kit's extra rules 3,638 s, LVS 1,314 s), and the
project's checks after it the rest of the run.

::

    PASS  antenna      1 of 1 items passed, 160 s
    PASS  slack        39 of 39 items passed, 295 s
    PASS  clocks       16 of 16 items passed, 560 s
    PASS  ir           2 of 2 items passed, 993 s
    PASS  rtl          7 of 7 items passed, 1086 s
    PASS  lvs          12 of 12 items passed, 1314 s
    PASS  drc          3 of 3 items passed, 3638 s
    figures: bench_line_cycles=256 synth_cells=48608 die_area_um2=4.3167e+06
      core_area_um2=4.2253e+06 cell_area_um2=1.0717e+06 power_mw=87.424
      period_ns=7.246 setup_slack_ns=0.388 hold_slack_ns=0.064339
    SIGNOFF PASS udc_remap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst endpoints by the sign-off's timer:

=====  =======  ===========  ========  ===================================================
Check  Mode     Corner       Slack     Endpoint, from
=====  =======  ===========  ========  ===================================================
setup  func     slow         +0.388    ``u_pix_in.head[30]/D``, from ``u_pix_in.in_frame``
setup  func     slow         +0.593    ``u_lbuf_bank.rd_data[275]/D``, from line buffer 4
                                       ``A_DOUT[19]``
setup  func     slow         +0.610    ``u_lbuf_bank.rd_data[286]/D``, from line buffer 4
                                       ``A_DOUT[30]``
hold   func     fast         +0.064    tile 0 ``A_DIN[7]``, from ``u_lattice_seq.tile_wdata[7]``
hold   func     fast         +0.066    tile 1 ``A_DIN[2]``, from ``u_lattice_seq.tile_wdata[2]``
hold   func     fast         +0.079    line buffer 3 ``A_DIN[55]``, from
                                       ``u_pix_in.wr_data[55]``
hold   shift    fast         +0.081    ``u_lane_1.partial_high[3][5]/SCD``, from ``scan_in[3]``
=====  =======  ===========  ========  ===================================================

==================================  ==============  ==============
Figure                              Run 6           Run 9
==================================  ==============  ==============
setup slack, func, slow             +0.195 ns       +0.388 ns
hold slack, func, fast              +0.036 ns       +0.064 ns
hold slack, shift, fast             +0.065 ns       +0.081 ns
clock latency, clk_pix              1.962 ns        2.023 ns
clock skew                          0.453 ns        0.359 ns
port register skew                  0.209 ns        0.195 ns
clock slew at typical               99 ps           148 ps
static drop, worst rail             0.11%           0.08%
power, workload                     88.6 mW         87.4 mW
placed cells                        60,895          61,697
standard-cell area                  1.062 mm2       1.072 mm2
utilization of the core             50.7%           50.9%
antenna nets                        1               0
DRC markers                         0               0
==================================  ==============  ==============

The clock slew at typical rose from 99 to 148 ps against the limit of
150 ps, so it has 2 ps in hand.

Room for the change orders
--------------------------

``make check-eco-room`` on run 8's layout, which is run 9's (the final
DEFs are equal byte for byte), with the sign-off's slow parasitics:

=============================  ==================  ===========
Figure                         Run 9               Bar
=============================  ==================  ===========
normalize slack, lane 0 / 1    +5.099 / +4.902 ns  1.5 ns
final AND point, lane 0 / 1    +4.951 / +4.513 ns  0.5 ns
free sites, normalize 0 / 1    19.3% / 20.5%       18% (20%)
free sites, final 0 / 1        18.8% / 18.4%       18% (20%)
free sites, APB registers      18.9%               18% (20%)
clock leaves of those groups   7 sinks at most     under 8
=============================  ==================  ===========

Not run or open
---------------

* The sign-off's DRC notes that density was not checked, and LVS treats
  the SRAMs as the kit's black boxes.
* The rtl check rests 41 of 30,232 compare points (gain registers of the
  emit stages) on 20,000 random cycles instead of a proof, as in run 6.
* The stricter antenna deck is not part of ``make signoff``; it ran once,
  by hand, on run 9's GDS.
* The clock slew at typical has 2 ps in hand against its limit of 150 ps.
