Change orders on the routed base
================================

Runs 10 and 11 build the revision with both change orders on run 9's
routed design (``make eco``, four threads) and run its whole sign-off
(``make eco-signoff SIGNOFF_ARGS=--record``). Each order's RTL, model and
test changes are a patch in ``eco/``; its layout stage copies the fan-in
cones of the registers that the order rewires or adds from the patched
copy's netlist into the routed database, places the new cells in free
sites with every other cell locked, and routes and repairs only the
touched nets.

ECO 1 rewires the 24 ``out_kernel`` registers of the two lanes. Synthesis
of the frozen RTL had dropped ``kernel_sum[7:0]``, which nothing read, so
the stage restores ``kernel_sum[7]`` in each lane with its cone (design
review, E1). ECO 2 adds ``ctrl_expose`` and the two flops of
``u_sync_expose``, and rewires ``apb_prdata[2]`` and the 20 value bits of
the emitter output registers. The five new flops are scan flops on clock
leaves that had a free sink, each linked into the nearest chain of its
clock.

======================================  ==============  ==============  ==============
Figure                                  ECO 1           ECO 2           ECO 2 alone
======================================  ==============  ==============  ==============
cells added / removed                   251 / 34        108 / 49        110 / 49
cells moved / resized                   0 / 0           0 / 2           0 / 2
new flops                               2               3               3
setup at the changed registers, slow    +4.914 ->       +4.458 ->       +4.458 ->
                                        +2.117 ns       +4.312 ns       +4.419 ns
hold at the changed registers, fast     +0.221 ->       +0.281 ->       +0.281 ->
                                        +0.302 ns       +0.204 ns       +0.196 ns
worst setup and hold of the design      unchanged       unchanged       unchanged
router, antenna and wiring faults       0               0               0
synthesis / layout stage                10 / 23 s       8 / 25 s        about 25 s
======================================  ==============  ==============  ==============

The slacks before and after are the stage's own, on the flow's
slow-corner extraction. ECO 1's normalize stage keeps 2.1 ns of the 5.1
and 4.9 ns that the base had there (``make check-eco-room``), above the
1.5 ns that the plan reserved for the increment.

Proofs and checks
-----------------

``make eco-verify`` on the revision:

* equivalence of each order's netlist with its patched RTL: EQUIVALENT
  for both, and NOT-EQUIVALENT for the netlist before each change, as it
  must be;
* the bench in each patched copy: 14 of 14 items with ECO 1, 15 of 15 with
  both;
* scan shift: 8 chains, 8,970 of 8,970 scan flops;
* four-state outputs after reset: passed on the revision's synthesized
  and routed netlists;
* memory reset cones: passed on the revision's synthesized netlist.

The memory reset check reads constants from tie cells, which sit behind
repair buffers in a routed netlist, so it runs on the synthesized one
only, as for the base.

Sign-off
--------

Run 10 passed 28 checks and stopped on power and ir, before either
measured anything:

::

    ERROR power        0 of 1 items passed, 202 s
            error run: power.workload is plusargs, or one of the bench's runs:
            test=workload,cases=cases, test=edges,cases=cases, ...
    PASS  frozen       8 of 8 items passed, 459 s
            note: clock_tree: frozen.except allows 5 changes
    PASS  drc          3 of 3 items passed, 3862 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL udc_remap_eco (not signed off): 28 passed; failed: power, ir;
    not applicable: rebuilt, levels, faults, record

Every bench run of the revision carries ``+cases`` with the patched
copy's folder (design review, E6), and the sign-off names a run by its
plusargs, so the configuration's workload ``test=workload`` named no run.
It now names ``test=workload,cases=cases``. Run 11 is the whole sign-off
again, of commit 542f51c.

Run 11 gave SIGNOFF PASS; the whole run, with the revision's project
checks after it, took about 70 minutes.

::

    PASS  bench        15 of 15 items passed
    PASS  crossings    11 of 11 items passed
    PASS  power        4 of 4 items passed, 477 s
    PASS  frozen       8 of 8 items passed, 416 s
            note: clock_tree: frozen.except allows 5 changes
    PASS  ir           2 of 2 items passed, 914 s
    PASS  lvs          12 of 12 items passed, 1364 s
    PASS  drc          3 of 3 items passed, 3721 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_line_cycles=256 synth_cells=48842 ... power_mw=87.571
      period_ns=7.246 setup_slack_ns=0.388 hold_slack_ns=0.064456 ... cells_disturbed=2
    SIGNOFF PASS udc_remap_eco: 30 passed; not applicable: rebuilt, levels, faults, record

==================================  ==============  ==============
Figure                              Base, run 9     Both orders,
                                                    run 11
==================================  ==============  ==============
setup slack, func, slow             +0.388 ns       +0.388 ns
hold slack, func, fast              +0.064 ns       +0.064 ns
hold slack, shift, fast             +0.081 ns       +0.080 ns
clock skew                          0.359 ns        0.365 ns
port register skew                  0.195 ns        0.201 ns
clock slew at typical               148 ps          140 ps
static drop, worst rail             0.083%          0.084%
power, workload                     87.4 mW         87.6 mW
mutants caught                      29 of 30,       29 of 30,
                                    19 of 20        19 of 20
synthesized cells                   48,608          48,842
placed cells                        61,697          61,973
cells added / removed, frozen       n/a             359 / 83
check
cells moved / resized               n/a             0 / 2 (goal
                                                    1,234)
nets rerouted                       n/a             783
emitter latency, bench workload     19 clocks       19 clocks
==================================  ==============  ==============

The worst setup and hold paths of the revision are those of the base: no
changed path comes near them. The frozen check found no change of ports,
pins, pin order, outline or grid, and only the five new flops' clock
pins on the tree. The new synchronizer ``u_sync_expose`` is the eleventh
crossing entry. The project's checks of the revision (``eco-checks``)
passed: scan shift through 8,970 flops, four-state outputs on both
netlists, the memory reset cones of the synthesized netlist and the
latency bound on the patched RTL (19 clocks at most over 12,240
emitters), each also failing on its damaged input.

Not run
-------

* The revision with ECO 2 alone was built (``make eco ECOS=eco2``) and
  not checked further: no bench, proof or sign-off.
* The ECO layout stage repairs hold on slow-corner wires; the sign-off
  judges hold at the fast corner.
