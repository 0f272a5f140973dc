Plan of udc_remap
=================

udc_remap resamples the full-resolution content of a phone OLED panel's
camera window onto the window's quarter-density emitter lattice. It is one
flat block in IHP SG13G2, with a 138 MHz pixel clock (``clk_pix``, 7.246
ns), an asynchronous 48 MHz APB clock (``clk_apb``, 20.833 ns), about
48,600 standard cells (see Sizes) and thirteen single-port SRAM macros. What is seen
at its ports and registers is specified in the interface document; this
plan says how the block is built, clocked and laid out.

Units
-----

Data flows from west to east. Cycle numbers count ``clk_pix`` edges from
the edge at which the line buffers sample the read that completes an
emitter's window (edge 0). "Edge n" is the edge at which a stage's
result is registered.

=======  =================  =============================================
Edge     Unit (module)      Work
=======  =================  =============================================
input    ``pix_in``         skid buffer, line and frame counts, frame copy
                            of the configuration, line buffer write,
                            protocol flags, write guard
-1       ``lattice_seq``    outline read, tile prefetch into an
                            eight-entry queue, issue of up to two
                            emitters a clock, sweep schedule, line buffer
                            read address
0        ``lbuf_bank``      the four line buffers of the sweep sample the
                            read address
1        ``lbuf_bank``      capture flops at the macro pins
2        ``window``         row rotation (five buffers to four window
                            rows), luma of each entering pixel, window
                            shift
3-4      ``window``         tap select for each lane: the 4 x 4 block at
                            the emitter's column, its colour's taps,
                            luma block and nearest sample
5-6      ``classifier``     eight gradient sums, then the direction of
                            least change, registered as the coefficient
                            address
7        ``coef_bank``      the coefficient macros sample the address
8-9      ``coef_bank``      capture at the macro pins, transfer to the
                            lane
10-13    ``kernel_lane``    TAPS products in two stages, adder tree in
                            two stages, normalize (truncate)
14-18    ``emit_stage``     gain product in two stages, blend in two
                            stages, clamp and output register at 18
=======  =================  =============================================

An emitter is issued with its completing read or one clock later, so it
leaves 18 or 19 clocks after that read, within the specification's 20.
Taps, the nearest sample and the emitter's attributes travel in delay
registers beside the classifier and the coefficient read.

``apb_regs`` holds the APB3 slave and the registers in the ``clk_apb``
domain. ``table_port`` is the pixel-domain end of both crossings: it
keeps the pixel domain's configuration and carries out table accesses.
Memories, clock gates and synchronizers stand behind wrappers
(``sram_256x64``, ``sram_256x48``, ``sram_256x32``, ``clock_gate``,
``sync_2ff``, ``reset_sync``).

Hierarchy
~~~~~~~~~

======================  ===============  ======================================
Instance                Module           Contains
======================  ===============  ======================================
``u_rst_pix``           reset_sync       pixel reset synchronizers
``u_rst_apb``           reset_sync       APB reset synchronizers
``u_pix_in``            pix_in
``u_lbuf_bank``         lbuf_bank        ``u_lbuf_0`` to ``u_lbuf_4``
                                         (sram_256x64)
``u_lattice_seq``       lattice_seq      ``u_tile_0``, ``u_tile_1``
                                         (sram_256x48), ``u_outline_0``,
                                         ``u_outline_1`` (sram_256x32)
``u_window``            window           window clock gates
``u_class_0``, ``_1``   classifier
``u_coef_bank_0``       coef_bank        ``u_coef_0_lo``, ``u_coef_0_hi``
``u_coef_bank_1``       coef_bank        ``u_coef_1_lo``, ``u_coef_1_hi``
``u_lane_0``, ``_1``    kernel_lane
``u_emit_0``, ``_1``    emit_stage
``u_apb_regs``          apb_regs         APB-side synchronizers
``u_table_port``        table_port       pixel-side synchronizers
======================  ===============  ======================================

Each SRAM wrapper names its macro ``u_mem``.

Line buffers and sweeps
-----------------------

Line n of the stream is written into buffer n mod 5, one word a beat.
While it is written, the window sweeps the row whose four source rows are
in the other buffers, reading one word of each per clock. The sweep for
row r starts in the clock of line r+3's first write, counted from the same
counter as the write path, and reads its LINE_BEATS words without a gap
unless the tile breaks the lattice rule. Line r+4's first write, into the
buffer that holds row r-1, then comes no earlier than the clock after the
sweep's last read.

Each sweep carries a row map: for each of the four window rows (r-1 to
r+2) the buffer that holds it, with rows beyond the frame's edges mapped
to the first or last row. Only the distinct buffers of the map are read.
A sweep also carries its frame's LINE_BEATS, TILE_SHIFT, BANK and the
row's outline word, so the last three rows of a frame run on that frame's
configuration while the next frame starts.

Sweeps are started by "previous sweep done, and the next line's first
write or the frame's end". After a frame's last line the three remaining
sweeps are queued at once. ``lattice_seq`` keeps the running sweep and the
waiting ones, and gives ``pix_in`` the set of buffers that any
of them still reads. ``pix_in`` holds a line's first beat while the
buffer it would write is in that set. The guard acts on the beat behind
the skid buffer, so ``pix_ready`` falls by the line's third beat. That write guard is
the only place where the input waits.

Window and issue
~~~~~~~~~~~~~~~~

The window holds four rows of eight columns (four words), pixels and
luma, and shifts by one word when a read's data leaves the rotation
stage. The shift enable is the read strobe delayed through the read,
capture and rotation stages, duplicated per window row, and it drives one
clock gate for each row and word.

``lattice_seq`` computes each emitter's completing read
j = min(floor((x + 2) / 2), LINE_BEATS - 1) when the entry enters the
queue. In each clock it issues, in order, up to two queued emitters whose
j is the current read or the read before. The sweep reads on while no
emitter of an earlier read is left. Where one would be left (the lattice
rule broken) or the queue does not yet hold the next entry, the sweep
holds its read address and the window holds, and the emitters issue
against the held window. In a clock with one issue the emitter goes to
lane 0, or to lane 1 while lane 0's coefficient table has an access
waiting.

The issued emitter carries the column positions in the window of its four
tap columns, already limited to the line's first and last column, so tap
select is four 8:1 column selects per window row. An assertion bounds
the age of every issued emitter to one read, except in a sweep that has
held (the bound of the specification is stated for tiles that meet the
lattice rule).

Tile prefetch
~~~~~~~~~~~~~

A tile row is stored from an even entry as whole pairs, even entries in
``u_tile_0`` and odd in ``u_tile_1``, so one read of both macros at the
same address gives one pair. The outline word gives the row's first pair
and pair count, so the wrap back to the row's first pair is known before
the read and costs no clock. The prefetch reads a pair every clock while
the queue has room, stops without reading once the tile repetition's
first column lies beyond the row's end, and discards entries that the
filter finds skipped or past the end. Line n announces row n-2, one line
before that row's sweep can start, and the row's outline word is read
then. A row is marked complete at its first entry past its end, and a tile
repetition that starts past the row's end is not read.

Internal interfaces
-------------------

The names below are the ports of the units. Widths use the package
``udc_pkg``.

Configuration (``table_port`` to ``pix_in``)

================  =====  ================================================
Signal            Width  Meaning
================  =====  ================================================
cfg_enable        1      the pixel domain's configuration: CTRL and
cfg_bank          1      FORMAT as last received over the handshake
cfg_beats_m1      8
cfg_lines_m1      9
cfg_tile_shift    3
================  =====  ================================================

Frame events (``pix_in`` to ``lattice_seq``)

====================  =====  ============================================
Signal                Width  Meaning
====================  =====  ============================================
frame_start           1      pulse, a processed frame starts; the frame's
                             copy of the configuration is valid with it
frame_beats_m1        8      the frame's copy, held until the next
frame_lines_m1        9      frame_start
frame_tile_shift      3
frame_bank            1
line_start            1      pulse in the clock of a line's first write
line_number           9      that line's number in its frame
line_buffer           3      the buffer it is written to
frame_end             1      pulse after the last line's last write
frame_abort           1      pulse, a broken frame was dropped
buffer_busy           5      (``lattice_seq`` to ``pix_in``) buffers that
                             a running or waiting sweep still reads
====================  =====  ============================================

Line buffer ports (``lbuf_bank``): write from ``pix_in`` (wr_en,
wr_buffer[2:0], wr_addr[7:0], wr_data[63:0]), read from ``lattice_seq``
(rd_en[4:0], rd_addr[7:0]) and the five captured words to ``window``
(rd_data[4:0][63:0]). ``lattice_seq`` also gives ``window`` the row map
and the read strobe, delayed to match.

Lane bundle (``window`` to ``classifier``, registered at edge 4), one for
each lane:

===========  ==================  ==========================================
Signal       Width               Meaning
===========  ==================  ==========================================
valid        1                   an emitter is in this stage
emitter      emitter_t           index, colour, phases, gain, alpha, bank
taps         TAPS x 10           tap t of the kernel, in the package's order
luma         16 x 10             L[y][x] at index 4y + x
nearest      10                  the nearest sample
===========  ==================  ==========================================

``classifier`` passes valid, emitter, taps and nearest on with the
direction; ``coef_bank`` adds the TAPS coefficients; ``kernel_lane``
replaces taps and coefficients with k; ``emit_stage`` makes the word.

Table access (``table_port`` to each memory owner: tables 0 and 1 to
``lattice_seq``, table 2 to ``u_coef_bank_0``, table 3 to
``u_coef_bank_1``):

=============  =====  =====================================================
Signal         Width  Meaning
=============  =====  =====================================================
tbl_req        1      level, held until tbl_done
tbl_write      1      write, else read
tbl_select     1      tables 0 and 1: which table; coefficients: which half
tbl_index      9      entry (tile, outline) or {entry, half} (coefficients)
tbl_wdata      64     write data
tbl_done       1      pulse, the access is done; read data valid with it
tbl_rdata      64     read data
=============  =====  =====================================================

The owner carries the access out in a clock in which it doesn't use that
macro, and never delays a datapath read for it. ``table_port`` also gives
``lattice_seq`` coef_waiting[1:0], high while a coefficient access for
that lane is waiting.

Status (``pix_in`` to ``apb_regs`` through synchronizers):
flag_short_line, flag_long_line, flag_broken_frame, each sticky in the
pixel domain and cleared while cfg_enable is 0.

Clocks, resets and crossings
----------------------------

``clk_pix`` clocks the datapath, all thirteen macros and the pixel side of
both crossings. ``clk_apb`` clocks the APB slave and its registers. The
two clocks are asynchronous and never meet in one chain.

Each reset synchronizer gives two resets. The first is asserted
asynchronously and released after two flops. The second is a plain
two-flop synchronizer of the reset input, so it asserts and releases on
the clock. Flip-flops that drive a macro pin, and every register in their
fan-in that has a reset, clear synchronously from the second, so a reset
can't change a macro's address, enable or data inside its setup and hold
window. Pipeline data registers have no reset. Only registers outside
that fan-in take the first: ``pix_ready``, the valid bits of
``kernel_lane`` and ``emit_stage``, and the APB side. With ``scan_mode`` high both outputs
follow the reset input.

================================  ===============  =====================================
Crossing                          Scheme           Detail
================================  ===============  =====================================
configuration, APB to pixel       handshake        snapshot without reset, request and
                                                   acknowledge through two flops each;
                                                   the pixel side copies the snapshot
                                                   into its configuration
table access, APB to pixel        handshake        held address, data and command without
                                                   reset, request and acknowledge through
                                                   two flops each
table read data, pixel to APB     held data        held while the acknowledge is high
APB reset, to pixel               two flops        level; clears the pixel side's ENABLE
pixel reset, to APB               two flops        level; PIX_RESET
status flags, to APB              two flops        levels
================================  ===============  =====================================

A crossing is timed with ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``, and listed under ``[[crossing]]`` in the sign-off
configuration.

Memories
--------

All thirteen macros are ``RM_IHPSG13_1P_*_c2_bm_bist``, single port. Each
wrapper ties the BIST pins off, holds the byte mask at all ones, ties
``A_DLY`` high, and holds the memory disabled while ``scan_mode`` is high.
It has separate read and write strobes and asserts that they are never
high together, which is the check that no macro is read and written in one
cycle.

The macro's clock-to-output is 5.15 to 5.42 ns at the slow corner, so
every read data bit goes from the macro pin straight into a capture flop
beside the pin. The address has negative setup, and the enables need up
to 0.97 ns. Hold into the macros is 0.85 to 1.2 ns at the slow corner and
is met by the clock tree and hold repair.

Every macro input that logic drives gets an antenna diode beside its pin
before the last global route (879 diodes). The inputs' gate area is only
0.2 um2, so a few hundred microns of Metal2 and Metal3 reach the antenna
ratio of 200, and the router's own check misjudged one such net in run 6.

Floorplan
---------

The macros block Metal1 to Metal4 and have every signal pin on one long
edge, so they stand unrotated in two columns of face-to-face pairs, with
a logic channel between the pins of each pair. Metal5 runs horizontally,
so the channels open east and west and data flows from west to east.

======================  ===========================================  ==========
Region                  Contents                                     Width
======================  ===========================================  ==========
west spine              input registers and the write data to the    60 um
                        channels
west column             LB0, channel A, LB1 and LB2 back to back,    784.5 um
                        channel B, LB3 and LB4, channel C, TILE0
                        and TILE1, channel D along the south edge
middle                  window, classifiers, both lanes, sequencer,  the rest
                        APB registers and table port
east column             COEF0_LO, channel E, COEF0_HI and OUTLINE0,  784.5 um
                        channel F, OUTLINE1 and COEF1_LO, channel
                        G, COEF1_HI
======================  ===========================================  ==========

A macro with its pins to the south stands in R0, one with its pins to the
north in MX. Back-to-back pairs are 13.5 um apart, enough for the Metal5
supply straps over both, and every macro has a 10 um placement halo. The
stream pins sit on the west edge at the mouth of channel B, the emitter
pins on the east edge at the mouth of channel F, and the APB, scan, clock
and reset pins in the middle of the south edge. Lane 0 faces channel E
and lane 1 channel G, so each lane's 128 coefficient bits travel one
short hop from the capture flops at the pins.

Sizes
~~~~~

The block is sized at about 48,600 standard cells at TAPS = 8, beside the
thirteen macros. The statement of work estimated about 32,000 cells, but
trial synthesis put every TAPS from 8 to 16 above that estimate (run
table, runs 1 and 2), so the size was corrected to the trial figure at
TAPS = 8. The function was neither padded nor cut to meet the estimate.
The locked ceiling of 64,000 cells stands, and the 48,608 cells of the RTL
freeze leave 24% of it unused.

The table breaks down the synthesized netlist of run 6 by unit. A cell is
any standard-cell instance, tie cells and clock gates included. Macros
are not counted as cells, so the synthesis report's 48,621 instances are
48,608 cells. Flops are counted before the scan swap.

The netlist is flat, and only the registers, clock gates and macros keep
their hierarchical names (``u_lane_0.out_kernel[3]$_DFF_P_``, for
example). Every other cell is given the unit of the loads it drives,
working back from the registers, macro pins and outputs, so a cell goes
to the unit whose register it reaches first. Where its loads belong to
more than one unit, which is the case for 44 cells, the unit with the
most loads is taken. The top level holds the pixel reset flag that the
APB side reads, the two buffers ahead of it and the buffers of the scan
outputs. The table is generated by ``scripts/unit_sizes.py`` from that
netlist.

=================  ========  =======  =======
Unit               Cells     Flops    Share
=================  ========  =======  =======
``u_rst_pix``             4        4    <0.1%
``u_rst_apb``             2        2    <0.1%
``u_pix_in``          1,069      292     2.2%
``u_lbuf_bank``         429      300     0.9%
``u_lattice_seq``    10,364    1,591    21.3%
``u_window``         10,847    2,741    22.3%
``u_class_0``         3,475      224     7.1%
``u_class_1``         3,473      224     7.1%
``u_coef_bank_0``     1,218      780     2.5%
``u_coef_bank_1``     1,219      780     2.5%
``u_lane_0``          5,516      523    11.3%
``u_lane_1``          5,400      523    11.1%
``u_emit_0``          1,736      243     3.6%
``u_emit_1``          1,726      243     3.6%
``u_apb_regs``        1,153      313     2.4%
``u_table_port``        966      181     2.0%
top level                11        1    <0.1%
total                48,608    8,965   100.0%
=================  ========  =======  =======

The window and the sequencer take 44% of the cells, and the two lanes'
classifiers, coefficient banks, kernels and emit stages take 49%.

The thirteen macros cover 1.079 mm2: nine 256x64 of 784.48 x 118.78 um,
two 256x48 of 596.48 x 118.78 um and two 256x32 of 416.64 x 118.78 um.
The west column's seven macros stand 831.5 um high, and the core height
left over is shared among its four channels.

The core is sized so that the scan netlist's cells and the macros fill
48% of it, 1.5:1 wide, from the standard-cell area of the netlist as it
enters the floorplan, scan flops in. The outline was derived at RTL
freeze and is fixed from then on.

==========================================  ==============================
Figure                                      Value
==========================================  ==============================
RTL freeze                                  commit b6564e6
synthesized cells at TAPS = 8               48,608 and 13 macros
flops                                       8,965
standard cells with scan flops              949,619 um2
macros                                      1,079,302 um2
core for 48% at 1.5:1                       4.2269 mm2 wanted
core, 444 rows of 3.78 um, 5,245 sites      2,517.60 x 1,678.32 um,
of 0.48 um                                  4.2253 mm2, 48.02%
die, with 10.08 and 11.34 um margins        2,537.76 x 1,701.00 um,
                                            4.3167 mm2
==========================================  ==============================

The west column's four channels are then about 206 um high between the
macros' edges. Before the freeze the flow used the first estimate of
0.70 mm2 of cells, a core of 2,360.16 x 1,572.48 um, on which the first
routed run was made.

Power
-----

The grid has Metal1 rails under the rows, Metal5 straps and TopMetal1
straps. Every macro has Metal5 straps across its Metal4 supply pins
(VDD!, VDDARRAY! and VSS!). The block's supply pins are its upright
TopMetal1 straps, and TopMetal2 belongs to the chip: the chip's straps
cross the block's TopMetal1 straps, and the static drop is judged with
the supply fed at those crossings. The limit is 2% of the supply on each
rail.

==========================================  ==============================
Grid figure                                 Value
==========================================  ==============================
Metal1 rails                                0.44 um, every row
Metal5 core straps                          1.8 um, a VDD and VSS pair
                                            every 151.2 um
Metal5 macro straps                         2.0 um every 20 um across the
                                            macros' Metal4 supply pins
TopMetal1 straps (the block's pins)         2.2 um, upright, every 75.6 um
chip's TopMetal2 straps (assumed)           horizontal, a VDD and VSS pair
                                            every 100.8 um, VDD at 25.2 um
                                            and VSS at 75.6 um from the
                                            die's bottom edge
feed points                                 each crossing of a chip strap
                                            with a block strap of its net
==========================================  ==============================

Clock trees
-----------

Both trees are built by the tree builder from the south edge, with at
most seven sinks a leaf, so every leaf keeps a free sink below the kit's
fanout limit of 8 for the change orders' new flops. The memories are
clocked about 0.45 ns ahead of the flops. The read data, 5.4 ns after the
clock, then gets more of the period, and the address and enables, with
some 5 ns to spare, meet the SRAMs' hold of up to 1.2 ns with fewer delay
cells. The registers of each port group should see their clock within a
window of 300 ps, or 2% of the period where that is more, so that the
integrator can time each interface from one arrival.

The 50 emitter output registers are placed in a region in the channel
between the outline memories, east of them at their pins, and hang on one
clock buffer of their own, under which the tree builder balances a
subtree. Left to the placer and the tree, the two valid registers landed
600 um from the data registers on another branch, and the group's window
was 0.320 ns (run 6); with the region and the buffer it is 0.060 ns
(run 9).

Scan
----

After the floorplan every flip-flop is swapped for its scan twin. After a
first global placement the flops are stitched by location into eight
chains, 0 to 6 on ``clk_pix`` and 7 on ``clk_apb``, so no chain mixes
clocks. No chain ends on a synchronizer's first stage. ``scan_en`` has
its own buffer tree and is the test enable of every clock gate, and
``scan_mode`` bypasses both reset synchronizers and holds the memories
disabled.

Change orders
-------------

Two functional change orders follow netlist freeze, as scripts on the
routed base. The first adds a round-half-up increment ahead of the
truncation in each lane's normalize stage, so that stage keeps at least
1.5 ns of slack in the base. The second adds an exposure-force bit in the
reserved bit 2 of CTRL, a two-flop synchronizer into ``clk_pix`` and an
AND on each value bit ahead of the output register, which keeps at least
0.5 ns of slack. About 20% of the sites stay free beside each lane's
normalize stage, the final stages and the APB registers, and the clock
leaves there keep a free sink below the fanout limit of 8.

Verification
------------

The reference model (``model/udc_model.py``) follows the interface
document bit for bit, and the testbench checks every emitter word against
it. The bench's runs and what each covers are listed in its own README,
and the design review table names the run that covers each finding. RTL
assertions check that no memory is read and written in one cycle, that
an emitter is issued at most one read after its window completes, and
that each lane's output follows its lane bundle by exactly 14 clocks, so
every emitter leaves 18 or 19 clocks after its completing read.
