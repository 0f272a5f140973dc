First placement of the whole design
===================================

The flow took the whole RTL at TAPS = 8 through synthesis, floorplan,
scan swap, global placement, chain stitching, repair and detailed
placement, with four threads (``make place``). The core was the plan's
estimate, 2,360 x 1,572 um.

Memory reset check
------------------

The netlist check of every memory's input cone failed on the first
netlist, with the same register in all thirteen cones::

    FAIL: \u_lattice_seq.u_tile_0.u_mem: register \u_pix_in.pix_ready$_DFF_PP0_
    has an asynchronous RESET_B on net _040268_
    check_memory_resets: FAIL (13 registers)

``pix_ready`` clears asynchronously, as the interface requires, and the
accept term fed the whole stream and sweep logic, and through it the
memories' address and enable flops. A reset could therefore change the D
input of a memory-driving flop inside its setup window, which is the
second review's case S4. Acceptance now uses a clocked twin of
``pix_ready`` with the same next state and a synchronous clear, and the
clocked reset is taken from the released asynchronous one, so that the
port's copy and the twin always release in the same clock. The check
then passed, and the pixel domain now leaves reset four clocks after
``rst_pix_n`` rises, which the interface document states.

Chain trace
-----------

The floorplan check first reported chain 2 as broken at
``u_pix_in.skid_valid``. The chain was whole: repair had put the next scan
input ten inverters deep behind that flop's high-fan-out output, beyond
the trace's depth of eight. The trace now follows up to 32 buffers or
inverters.

Results
-------

====================================  ==============  ==============
Figure                                Run 3           Run 4
====================================  ==============  ==============
WNS, slow corner, func                -0.018 ns       -0.086 ns
TNS                                   -0.018 ns       -0.127 ns
hold, ideal clocks                    -0.676 ns       -0.709 ns
scan flops in 8 chains                8,964           8,965
utilization of the core               56.4%           56%
====================================  ==============  ==============

Run 4's three failing endpoints::

    u_lattice_seq.sweep[45] -> u_lattice_seq.buffer_busy[3]     -0.086
    u_window.lane_luma[304] -> u_class_1.gradient[5][11]         -0.037
    u_lattice_seq.tile_rdata[51] -> u_lattice_seq.relation[3]   -0.004

The statement of work asks for placed timing within about 5% of the
period (-0.36 ns), which run 4 meets. The hold misses are all into the
coefficient memories' data pins with ideal clocks, and are for the clock
tree and hold repair.

The equivalence check proved the placed netlist, scan outputs removed and
``scan_en`` held at 0, equal to the RTL. The early sign-off run on the
placed DEF passed ``lock``, ``sdc``, ``constrained`` and ``exceptions``.
The floorplan and scan check passed: every macro in its column and
orientation, channels of 180 um with pins facing, no cell within 10 um
of a macro, pins on their edges, seven chains of 1,235 or 1,236 flops on
``clk_pix`` and one of 315 on ``clk_apb``.

.. image:: img/place.png

Not run: clock tree, routing and the whole sign-off.
