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
-1       ``lattice_seq``    outline read, tile prefetch into a
                            sixteen-entry queue, issue of up to two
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
write or the frame's end". ``lattice_seq`` keeps the running sweep and up
to three waiting ones, and gives ``pix_in`` the set of buffers that any
of them still reads. Line n queues row n-2, and the frame's end queues the
last two rows together. From line 5 on, line n overwrites the buffer of
line n-5, so it starts only after row n-4 is done, and at most rows n-3
and n-2 wait when the frame's end adds its two. A frame of five lines is
the exception, because its line 4 overwrites no buffer of its own rows.
The end's two rows therefore enter only when the queue has room for both,
and every line start is held until they do. They keep their own copy of
the frame's configuration, since the next frame's first line may start in
the clock of the end. A frame whose rows sweep at the line rate never
waits there, because its row 0 is done before its end. ``pix_in`` holds a line's first beat while the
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
emitter of an earlier read can be left. With an entry of its row at the
head of the queue, that entry's j must be the current read or later.
With none queued, the last entry issued, or the last entry of the row
that landed, skipped entries included, must complete at the current read
or later. Offsets do not decrease, so no later entry of the row completes
before it. Where an emitter would be left (the lattice rule broken) or
the prefetch has not yet passed the current read, the sweep holds its
read address and the window holds, and the emitters issue against the
held window. In a clock with one issue the emitter goes to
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
filter finds skipped or past the end. Skipped entries of colour 3 thus
cost a read like emitters, which the lattice rule counts. Line n announces
row n-2, one line before that row's sweep can start, and the row's
outline word is read then.

A pair reaches the queue four clocks after its read, and the prefetch
keeps room for two entries of every pair in flight. The queue holds
sixteen entries, so the prefetch stops only while at least nine entries
wait. By the lattice rule these complete on reads at least three ahead of
the sweep, and at the rule's densest, one pair a read, the prefetch then
keeps the lead it gains in sparser stretches and before a row's sweep
starts. A row's prefetch starts in the clock after the last read of the
row before, into the room that the older row's emitters leave as they
issue.

No emitter of a row completes before the read of its FIRST column, so a
new sweep reads on up to that read before the queue holds an entry of its
row. The prefetch meanwhile reads the pairs left of FIRST. The row's first
tile repetition has the offsets of every repetition, so its landed pairs
give the last pair with an entry at or before the final repetition's end
offset (LAST modulo P). The final repetition stops after that pair, and
the next row's prefetch starts at once. A row held in one repetition is
marked complete at its first entry past its end, three clocks after that
entry's read, and a tile repetition that starts past the row's end is not
read.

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
follow the reset input, each through one instantiated kit mux, so that
synthesis can't merge the bypass into other logic. Each reset port keeps
its one buffer through every repair.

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
north in MX. Back-to-back pairs are 13.5 um apart once on the row grid (10.08 um before), enough for the Metal5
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
The west column's seven macros stand 831.5 um high, with a 10.08 um gap
between each of its three back-to-back pairs, and the core height left
over is shared among its four channels on the row grid.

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

Release 1.6's RTL (21f84f0) has 1,019,531 um2 of standard cells with
scan flops, which fill 49.7% of the same core, and the floorplan check
holds each build to that figure within half a point. The west column's
four channels are about 206 um high between the
macros' edges, as the floorplan check measures them. Before the freeze the flow used the first estimate of
0.70 mm2 of cells, a core of 2,360.16 x 1,572.48 um, on which the first
routed run was made.

Power
-----

Supply grid
~~~~~~~~~~~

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

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The specification's goal is 68 mW on the workload run at the typical
corner, in both outlines. Release 1.2 measured 85.4 mW on the base (run
30) and 87.0 mW on the compact outline (run 31). The table splits run
30's figure by unit and by memory, and gives the same split over three
phases of the workload run: the table load over APB up to the first
frame's first beat (0 to 82,659 ns, reset included), the two frames
(82,659 to 148,318 ns) and the read-back over APB after them (148,318 to
163,487 ns). The phases come from analysis runs of the sign-off's power
check with a window (``make power-phases``), which are not sign-off
configurations. ``scripts/power_breakdown.py`` gives every instance to
the unit of the floorplan picture, with the clock tree's buffers apart
and each kind of memory apart.

===============================  ==========  ==========  ==========  ==========
Row, mW                          Whole run   Table load  Frames      Read-back
===============================  ==========  ==========  ==========  ==========
pixel input                      1.82        1.73        2.35        1.74
line buffer bank, logic          2.53        1.78        4.00        1.79
lattice sequencer, logic         9.76        9.39        11.70       9.43
window                           15.65       8.68        26.78       8.72
classifiers 0 and 1              3.91        2.65        6.14        2.66
coefficient banks, logic         10.53       9.10        14.00       8.92
kernel lanes 0 and 1             8.85        6.19        13.72       5.57
emit stages 0 and 1              3.66        2.88        5.11        2.89
APB registers                    0.61        0.63        0.62        0.67
table port                       1.04        1.01        1.15        1.03
resets and top level             0.07        0.04        0.11        0.04
clock tree buffers               18.16       16.60       20.48       16.60
line buffer memories (5)         5.09        0.00        26.09       0.00
tile memories (2)                1.39        0.00        8.49        0.00
outline memories (2)             0.00        0.00        0.00        0.00
coefficient memories (4)         2.33        0.03        13.78       0.00
sum, equal to power_mw           85.38       60.70       154.53      60.06
internal                         67.52       51.03       124.45      50.36
switching                        17.85       9.65        30.06       9.68
leakage                          0.02        0.02        0.02        0.02
clock                            18.21       16.63       20.57       16.63
sequential                       51.26       43.97       68.04       43.33
combinational                    7.10        0.06        17.56       0.09
macro                            8.81        0.03        48.36       0.00
===============================  ==========  ==========  ==========  ==========

The compact outline (run 31) differs by at most 1.1 mW in any row: its
clock tree takes 19.21 mW over the whole run and 17.58 mW in the table
load, and the rest is within 0.4 mW of the base's. The frames' energy and
the two APB phases' energies add up to 16,074 nJ, against 13,959 nJ for
the whole run, and nearly all of the difference is in the macros' figure
(48.36 mW in the frames against 8.81 mW over the whole run, which lasts
2.5 times as long as the frames), and the rest in the flops.

The difference comes from the sign-off's power check. It charges each
macro's clock-pin energy, which the kit's Liberty gives for each state of
A_MEN, A_WEN and A_REN (49.6 pJ for a read of a 256x64 macro and 63.4 pJ
for a write), weighted by the product of the three pins' duty cycles, as
if they were independent. A_MEN is high exactly when a read or a write is
strobed, so the check counts a read at about its own duty cycle times its
share. Over the whole run a macro reads in about a third of the clocks and
loses about two thirds of its energy; in the frames it reads in most
clocks and loses less, so the phases add up to more than the whole. ``make
macro-energy`` counts the reads and writes with the activity probe and
gives the memories' clock energy again: on release 1.3's base 3,898 nJ
over the whole run against the check's 1,284 nJ, and 3,883 against
3,022 nJ in the frames. The table above and the integration notes keep
the sign-off's figures. Counted by accesses, release 1.3's whole run takes
about 16 mW more in each outline (65.7 and 66.7 mW), within the 68 mW goal.
Release 1.5's layouts give 65.9 and 67.0 mW so counted (runs 78 and 79).

The 150 MHz speed grade's run takes the same energy as the base's within
0.3% (8,151 against 8,127 nJ, runs 59 and 50) over a shorter run
(158.7 against 163.5 us), so its power rises with its clock alone: 51.36 mW
by the sign-off, and about 68.2 mW with the memories counted by accesses
(68.7 mW on the later layout of run 65, 68.4 mW on release 1.5's run 80),
over the goal. Meeting 68 mW at 150 MHz by that count needs fewer memory
accesses or more gating in the RTL, which is not planned.

Three readings decide the plan:

* For 60% of the run, the two APB phases, the datapath does nothing and
  still takes 60 mW: 44 mW in the flip-flops and 16.6 mW in the clock
  tree's buffers. Only the window's row and word registers (1,280 of 8,965 flops)
  stand behind clock gates. Each of the 8,597 ``sg13g2_sdfrbpq_1`` took
  5.6 uW on average, nearly all of it internal power at the clock pin.
* The clock tree's buffers take 18.2 mW whatever the datapath does, and
  are built to 61 to 67 ps of slew at typical against a limit of 135 ps.
* The memories' accesses and the combinational logic are spent almost
  only in the frames, and the function needs them.

Clock gating
~~~~~~~~~~~~

Every register group of the datapath that holds its value while its stage
is idle is clocked through a gate of its own, opened by the condition
under which the group loads. A pipeline stage's data registers load
whenever the stage before them holds a valid emitter or word, so their
gate opens on that stage's valid. Registers that loaded on every edge
before this release now hold their value when the gate is closed; they
are read only with their valid, so nothing at the ports changes. The
gates are ``clock_gate`` instances (the kit's ``sg13g2_slgcp_1``, a latch
that holds the enable while the clock is high, and a test enable) in
each unit's own file. A gate's enable is taken in the clock before the
edge at which its registers load, from the same signal that marks the
data at their inputs valid, so the gate opens for the first data's edge
and adds no clock of latency: the first line after the table load and
the first emitter after a gap go through exactly as before.

================  ======================================  ==============================  ========
Unit              Gated groups                            Gate opened by                  Gates
================  ======================================  ==============================  ========
``window``        row and word registers (as before)      the row's shift enable          16
                  issue delay registers (read, capture,   the issue's valid in the stage  6
                  window stages) of each lane             before
                  block and lane registers of each lane   the lane's block or lane        4
                                                          valid in the stage before
``classifier``    gradients and the passed bundle         ``in_valid``                    1 each
``coef_bank``     bundle delay stages 0 to 2 and the      ``in_valid`` and
                  output registers                        ``valid_stage[0..2]``           4 each
                  capture registers at the macro pins     a datapath read or a table      1 each
                                                          read in the clock before
``kernel_lane``   products, pair sums, kernel sum,        ``in_valid`` and
                  normalize, and the bundle beside them   ``valid_stage[0..2]``           4 each
``emit_stage``    gain, blend and bundle stages up to     ``in_valid`` and
                  ``blended``                             ``valid_stage[0..2]``           4 each
``lbuf_bank``     read data capture of each buffer        that buffer's read in the       5
                                                          clock before
``lattice_seq``   emitter queue entries and relations,    an issue or a landing; each     16
                  issue registers, tile and outline read  lane's issue; each read
                  pipelines, read data capture, sweep     pipeline's valid; a datapath
                  slots but their valid bits, each        or table read; the events
                  slot's last landed read, tile walk      that change a sweep slot, a
                  registers, frame configuration          landing, the walk or the frame
                                                          copy
================  ======================================  ==============================  ========

What stays on the free clock, and why:

* The memories' clock pins: a macro's enables already stop its accesses,
  and a gate would add its delay to the read path that binds the period.
* The table path to the memories: the table port, the APB registers, and
  in each memory owner the registers that drive a macro pin (address,
  enables, write data) and the table handshake. A table access over APB
  runs while the datapath's gates are closed, and the owner's capture
  registers open their gate on a table read as on a datapath read, so
  the read data reaches ``TBL_RDATA`` with the gates closed.
* Every register with a reset: the valid bits of every stage (the sweep
  queue's included), the counters and state of ``pix_in`` and
  ``lattice_seq``, ``pix_ready``. A reset then acts in its first clock whatever the
  enables, and no gate's enable has to see a reset. The valid bits stay
  free so that ``emit_valid`` falls in the clock after the last word
  leaves, however the datapath goes idle.
* The emitter output registers (``emit_valid`` and ``emit_data``, 50
  flops): they stay on their own clock buffer and subtree, with their
  window of 0.060 ns, and change order 2 rewires them.
* Synchronizers and reset synchronizers, on either clock, and the whole
  ``clk_apb`` domain (313 flops at 48 MHz, 0.6 mW).
* ``pix_in`` (292 flops, 1.7 mW in the table load): its skid and head
  registers are the stream port's registers, whose gate would be opened
  from ``pix_valid`` within the port's input budget and would split the
  port group's clock window, and its write data drives the line buffers'
  pins. Gating it would save about 0.5 mW.

Scan: ``scan_mode`` or ``scan_en`` high opens every gate, so the gated
flops shift, and capture on every edge in test as the free ones do. One
OR of the two at the top drives every gate's test enable; in the
functional mode both are held low by case analysis, and the gates'
enables are timed.

Every enable comes from registers with a reset (the stage valids, the
read strobes, the sequencer's state), or from a copy one clock behind one
(the line buffers' capture enables). The sequencer's queue and issue
gates take theirs from the one-clock issue decision, whose compare is the
compact outline's worst path, and such an enable must reach its gate
earlier than a register's data by the gate's lead. The sign-off's
clock-gating setup at the slow corner judges it, and a miss there moves
the enable to registered state. Where a gate's enable is not the very valid that its registers' readers
use (a capture gate opened by a read in the clock before, the sequencer's
queue), an assertion beside the gate checks, in every bench run, that the
gate was open at the edge before each clock in which the registers are
read. Elsewhere the bench checks every emitter word against the model,
so a gate that opens a clock late fails it.

The RTL is frozen at commit 21f84f0. After it, an RTL change needs a
reason from a report, a review or a failing test. The freeze first stood
at 21130fa. Two changes followed for release 1.3, each for a failing
check: an assertion that fired on unknown values in the four-state
simulation of the latency check (7fffbf0), and the reset synchronizers'
bypasses as instantiated muxes, since synthesis had merged one into
other logic and the sign-off's crossing check failed on it (abb1172).
Release 1.5 repairs three faults that failing tests from the ports
showed (Design review, Repair cases P1 to P3): the sweep queue
(1e2ff54), the tile prefetch (61f56ae) and the table port on an APB
reset (b2f75ac). Release 1.6 repairs four more of the tile walk and the
sweep's advance (Design review, Repair cases P6 to P9) in one change
(21f84f0).

No gate per unit sits above these. A unit's gate opened by frame and line
activity would close only in the APB phases, where the groups' own gates
are closed already, and would add a level of gating to every leaf; the
groups' gates also close in the frames' idle clocks.

Checking the gates and strobes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate held open, or a memory read that nothing uses, changes nothing at
the ports, so the testbench can't see it. ``make check-activity`` runs
the workload case on the RTL with a probe bound into every clock gate,
every memory macro and the top (``tests/harness/activity_probe.sv``). It
counts each gate's gated clock pulses and each macro's reads and writes
at its pins in three phases, and holds every count to a bound taken from
the ports alone. A write with the read strobe high counts as a read too,
since the macro then reads through.

======  ==================================  ====================================
Phase   From                                To
======  ==================================  ====================================
load    the pixel domain leaving reset      the first accepted beat
frames  an accepted beat                    4 x LINE_BEATS + 40 clocks after the
                                            last accepted beat
idle    the end of the frames               the end of the run
======  ==================================  ====================================

The end of the frames is the interface's bound for a frame's last
emitter. The probe decodes the table accesses from the APB writes to
TBL_ADDR and TBL_CMD, and counts an access in every phase that overlaps
the 300 clk_pix after its TBL_CMD write, which is longer than the
interface's longest wait outside full-rate traffic. One access reads or
writes one macro once: tile entry n is in ``u_tile_0`` for even n and in
``u_tile_1`` for odd n, outline row r in ``u_outline_0`` below 256 and in
``u_outline_1`` above, and a coefficient index in its lane's low or high
macro by its half bit. A table read opens its owner's capture gate for
one clock. A row is a line started in a frame, and LINE_BEATS is the
largest value written to FORMAT (256 from reset).

=======================================  =======================================
Unit                                     Bound in each phase
=======================================  =======================================
a lane's stage gates: window issue,      the emitters on the lane
block and lane gates, classifier,
coefficient stages, kernel, emit stage,
sequencer issue gate
coefficient capture gate                 the emitters on the lane and the lane's
                                         coefficient table reads
line buffer capture gate                 the reads of its buffer
window row and word gates                LINE_BEATS for each row
sequencer tile capture gate              the reads of both tile macros
outline capture and read stage gates     one a row and the outline table reads
frame configuration gate                 the rows and frames
frame end copy gate                      one for each frame
queue gate                               two for each emitter
relation gate                            two for each emitter and LINE_BEATS
                                         for each row
landed read gate                         the tile reads and two for each row
sweep, walk, landed read and tile read   none outside the frames
stage gates
coefficient macro                        reads: the emitters on the lane and
                                         the table reads of its half; writes:
                                         the table writes of it
outline macro                            reads: its rows and the table reads of
                                         it; writes: the table writes of it
tile macro                               reads beyond the other tile macro's,
                                         and all reads outside the frames: the
                                         table reads of it; writes: the table
                                         writes of it
line buffer                              writes: the accepted beats; reads:
                                         LINE_BEATS for each row
=======================================  =======================================

Every gate's enable must also be known in every clock after reset, and
its pulses must equal the clocks in which its enable or test enable is
high. The run fails if the probe finds other than 76 gates and 13 macros,
a gate that matches no rule, no table access in the load or no beat.

On the RTL of release 1.6 the run takes about 1 s and all 307 bounds
hold (``make check-activity THREADS=2``). In the
load (219 table accesses) every gate stays closed and each macro takes
only its table writes. In the frames each stage gate of a lane opens once
for each emitter on the lane (7,923 and 4,317), and each coefficient
macro is read once for each emitter and once for each table read of it.
In the idle phase (the read-back, 40 accesses) only the two coefficient
capture gates open, for 17 and 18 clocks.

``make check-activity-bad`` builds a mutated copy of the RTL in the build
folder (``scripts/mutate_rtl.py``) for each of the four mutants that
survived the testbench in the last release run's mutant check and change
only power. The bench passes on each, and the activity check fails at the
mutated unit:

====  ===================================  =====================================
No.   Mutant                               Bounds broken
====  ===================================  =====================================
4     lane 1 capture gate's enable stuck   ``u_coef_bank_1.u_gate_capture`` open
      at 1                                 11,452 clocks in the load (bound 0)
9     lane 1 high half read in every       ``u_coef_1_hi`` read 4,625 times in
      clock after a table read of an odd   the frames (bound 4,318) and 1,036
      index                                times in the idle phase (bound 11)
11    ``u_outline_0`` read strobe stuck    ``u_outline_0`` read 16 times in the
      at 1                                 load (bound 0), once for each
                                           outline write
101   lane 0 low half read on a table      ``u_coef_0_lo`` read 17 times in the
      read of either half                  idle phase (bound 9) and 7,926 times
                                           in the frames (bound 7,925)
====  ===================================  =====================================

Mutant 101 breaks the frames' bound by one read only, since a single
high-half table read of lane 0 falls in the frames. The read-back in the
idle phase gives it a margin of eight. The numbers are the mutant
script's. The sign-off's draw on the present RTL gives the same four as
4, 9, 11 and 102, and the row map's mutant below as 27.

Mutant 25 loads the sequencer's row map (``read_map``) in every clock
instead of on a read advance. In functional use it is sequentially
equivalent to the RTL, so no port or activity test can kill it. The map
is read only by the window, which passes it through two free-clock
stages (``map_read``, ``map_capture``) beside the two of the read strobe
(``strobe_read``, ``shift_enable``). ``map_capture`` reaches only the data
inputs of the newest word of each window row, whose gate opens on that
row's ``shift_enable``. A row therefore loads only where its map was
registered with a read strobe of 1, that is at an edge with ``advance``
high, and at such an edge both versions register ``read_rows``. Every
other register then holds the same value in both, and so do the outputs.
``make check-read-map`` confirms this in simulation. It follows the
mutant's map beside the design's on all nine locked cases and compares
the two at every row shift (32,768 on the workload), with no difference.
The mutant's cost is the map's toggles, 211 bits against 199 over the
workload. With ``scan_mode`` or ``scan_en`` high every gate is open and the
two versions load different words into the window, but at RTL
``scan_out`` is 0 and the interface leaves the outputs undefined, so only
a scan test of the netlist could tell them apart. ``make
check-read-map-bad`` shows the check failing on a window that takes the
map one clock early.

Mutant 110 sets the table port's acknowledge on an owner's done without a
request. A done comes without a request only for an access that its owner
took just before an APB reset, whose request the reset then dropped. The
owner's done follows within four clk_pix. The reset is held for at least
four clk_apb (Interface of udc_remap, Resets), so the pixel side sees it
for at least about 14 clk_pix, and its branch clears the acknowledge
first. At the specified clocks and reset width the mutant therefore
changes no register. A reset shorter than one clk_apb could show it as a
one-clock acknowledge, which reads as TBL_BUSY for a clock, and no bench
runs that.

The activity bounds are judged on the workload case alone. Run by hand on
the other locked cases, they also hold on the tables, edges, malformed
and both random cases, and break where the ports no longer give the
demand: a pixel reset drops emitters in flight (resets), tiles that break
the lattice rule leave emitters after the interface's frame bound
(order), and test mode opens every gate (testmode). Tile reads and the sweep, walk and tile read
stage gates are not bounded in the frames. Each bound is a count over a
phase, so a gate that opens in the wrong clock, but no more often than
its demand, passes.

Expected savings
~~~~~~~~~~~~~~~~

Each figure takes a row of the table above: the table load's and
read-back's power of the unit less what stays free, over the 59.8% of the
run that they last, and in the frames the share of clocks in which a
stage holds no emitter (about 30% for each lane's stages on the workload).
The ungated share is estimated from the flops that stay free at 5.6 uW
each.

==================================================================  =================  ============
Item                                                                Row                Expected, mW
==================================================================  =================  ============
issue, block and lane registers of the window                       window             5 to 6
queue, issue and read pipelines of the sequencer                    lattice sequencer  3 to 4
stages and capture of the coefficient banks                         coefficient banks  5
kernel lanes' stages                                                kernel lanes       4
classifiers                                                         classifiers        1.5
emit stages up to ``blended``                                       emit stages        1.5
line buffer read data capture                                       line buffer bank   1
leaf nets and buffers below closed gates                            clock tree         4 to 5
the tree built to about 110 ps at typical, in place of 61 to 67 ps  clock tree         1 to 3
total                                                                                  26 to 31
==================================================================  =================  ============

The total would bring the base to about 54 to 59 mW. The gates add about
80 ``sg13g2_slgcp_1`` cells, which take their own clock pin's power on
every edge, well under 1 mW in all.

Clock tree with gated leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placer puts each gate at its registers, since its output net holds
them all and its clock input is one pin of the high-fanout clock net. The
tree builder takes each gate's output net as a tree of its own, with at
most seven sinks a leaf as elsewhere, and the gate as one sink of the
upper tree. A gate that drives hundreds of flops therefore sits ahead of
three or four levels of buffers, so its clock arrives that much before
its registers'. The enable reaches the gate's latch from a flop of the
same tree through at most a few gates; the clock-gating setup at the
gate is then about the period less the gate's lead of about 0.3 to 0.5
ns at typical, more at the slow corner. The enable's flop can be clocked
up to the tree's skew before or after the gate, so the gate's hold is not
argued from the tree: the flow repairs it at the fast corner like any
other hold path. Both checks are judged at the slow and fast corners by
the sign-off's timing, like any other. The flops' skew stays at 0.36 ns
or below, the memories' lead and the port groups' windows as before.

Below each gate whose registers lie in more than one place (a channel
between memories, or a channel and the open middle), each channel's
registers hang on a buffer of their own at the channel's mouth, as the
free clock's do. A leaf below a gate that joined flops on both sides of a
coefficient memory reached 325 ps at typical (run 39), since the router
took it round the memory's end.

The tree is built towards a slew of about 110 ps at typical, near the
bases' limit of 135 ps with margin (the specification's 150 ps less the
room kept for joined spares), in place of the 61 to 67 ps of release 1.2,
so that it takes fewer and smaller buffers. Clock power, buffer count,
skew and insertion delay are recorded before and after.

The change orders' flops: ECO 2's two synchronizer flops are
synchronizers and join a free leaf, and its AND gates sit ahead of the
emitter output registers, which stay free. ECO 1 restores one flop in
each lane, the kernel sum's bit CW - 3, which the base leaves unread and
which sits in the gated kernel-sum group. A spare flop in metal only can
join only a free leaf, so the patched RTL clocks that bit on the free
clock, apart from the rest of the kernel sum. It takes the same value,
because the pair sums that it adds hold while their gate is closed, and
both revisions then implement the same RTL. The spare rule that takes no
gated leaf stands. A joined spare adds up to about 16 fF to its leaf, and
on a leaf driven by ``sg13g2_buf_2`` at the aimed slew that is about 15
ps, so the sign-off judges every joined leaf against the limit.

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

Each memory's clock pin hangs on a buffer of its own just outside the
memory's halo at its pin edge, so that no leaf joins two memories whose
pins face different channels (the compact outline's tile memories reached
0.76 ns of slew at one pin so). The flops in each channel between two memories, or between a memory and
the core edge, hang on one buffer of their own just outside the channel's
mouth. The router takes a clock net that crosses a memory round the
memory's end, far longer than the tree builder estimates it, so fed from
the mouth no tree net crosses a memory. The tree builder estimates wires
from the slow corner's extraction rules and keeps the whole tree's skew,
the memories' lead included, under 0.6 ns. Every level of the tree but
the leaves is routed with the spaced rule. The estimate puts a spaced
clock wire at about three quarters of its extracted capacitance wherever
it runs, but an unspaced one anywhere from all of it to three quarters,
by how crowded its neighbours are, so unspaced branches through the
crowded middle of the compact core came out late after routing.

A channel group of more than seven and at most eight flops that holds
registers of an ECO reserve is split in two at the mouth, each half on a
buffer of its own. The tree builder leaves a net of eight sinks as it is,
so such a group would fill its leaf to the fanout limit and leave a
change order no free sink (the speed grade's emit_0 group, run 63).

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
its own buffer tree. ``scan_mode`` or ``scan_en`` high opens every clock
gate (one OR at the top drives their test enables), so gated flops shift
and capture like free ones, and ``scan_mode`` bypasses both reset
synchronizers and holds the memories disabled.

Compact outline
---------------

The cost-down version of the driver IC gives the block 20% less area.
``udc_remap_compact`` is the same frozen netlist (RTL freeze, TAPS = 8),
with the same pins on the same edges, the same thirteen macros, spare
cells and change orders, in a die of at most 3,453,000 um2 at 1.5:1. The
same scripts build it with ``make OUTLINE=compact``, into
``build/compact``. The outline's settings file
(``flow/outline_compact.tcl``) replaces only the core size, the starting
utilization and the placement density, and every object is still found
by query.

Outline
~~~~~~~

The core keeps the base's margins (10.08 um east and west, 11.34 um north
and south) and its row and site grid. The tallest core of 1.5:1 whose die
stays within the goal has 396 rows of 3.78 um and 4,678 sites of 0.48 um.
One row more gives a die of 3,459,303 um2, over the goal.

==========================================  ==============================
Figure                                      Value
==========================================  ==============================
core, 396 rows and 4,678 sites              2,245.44 x 1,496.88 um,
                                            3.3612 mm2, 1.500:1
die                                         2,265.60 x 1,519.56 um,
                                            3,442,715 um2 (goal 3,453,000)
cells with scan flops and macros at the     62.4% of the core (base 49.7%)
floorplan
placement density                           0.65 (base 0.60)
middle region between the columns           616.1 um wide (base 888.6)
channels A to G, between macro edges        160.9 um high (base 206.3)
==========================================  ==============================

Macros and channels
~~~~~~~~~~~~~~~~~~~

The macros keep the base's two columns, in the same order and
orientation, stacked from the north edge. The west column's seven
macros stand 861.7 um high with their 10.08 um gaps, and the 635 um left
are shared equally among channels A to D. Each macro is then moved down
onto the row grid, which leaves the back-to-back gaps at 13.5 um and the
channels at 160.9 um between the macros' edges, as the floorplan check
measures them. The east column's channels E, F
and G take the heights of A, B and C, so channel F stays level with
channel B and the stream and emitter pins keep the same heights.

The arrangement follows from where each wide read travels. Every read
data bit is captured by a flop at its macro pin, inside the channel that
the pin faces, and then runs east or west along that channel on Metal3
and Metal5, whose horizontal tracks the flow lays at a pitch of 0.42 um
(383 tracks a layer in a channel, less about 12 under the Metal5 core
strap pair that crosses most channels). No read has to cross a macro. Upright wires between channels
exist only in the middle region and the west spine, because the macros
block Metal2 and Metal4 and Metal5 runs horizontally.

=====================================  ==========  ======================
Load on a channel                      Bits        Tracks (Metal3 + Metal5)
=====================================  ==========  ======================
A: LB0 and LB1 reads, write data       128 + 64    766 (383 a layer)
B: LB2 and LB3 reads, write data,      128 + 64    766
the window's west edge
C: LB4 and TILE0 reads, line and tile  112 + 112   766
writes
D: TILE1 reads and writes, along the   48 + 48     766
south edge
E: lane 0 coefficient reads and        128 + 64    766
writes
F: outline reads and writes, emitter   64 + 32     766
outputs                                + 50
G: lane 1 coefficient reads and        128 + 64    766
writes
=====================================  ==========  ======================

Over a 256x64 macro, Metal5 has 282 tracks at the 0.42 um pitch, of
which the macro straps (2.0 um every 20 um) take about 13%. That leaves
about 245 tracks over each macro, some 1,700 over the west column, which
the channels' own wires do not need. Metal5 is therefore not the limit
over the macros. The limit is the mouth of each channel on the middle
region, where the reads turn north or south towards the window and the
lanes, and the logic that no longer fits in the middle region. The
window, sequencer, classifiers, lanes, APB registers and table port need
about 0.74 mm2 of cells, against 0.89 mm2 of middle region within the
halos, which at the placement density of 0.65 holds about 0.58 mm2. The
rest spills into the channels: the window into channel B, the
classifiers into channel A, the sequencer into channels C and D, and the
lanes and emit stages into channels E and G and the free corner south of
the east column.

Trials at global route, with scan flops and clock gates in and the slow
corner's timing (the run records, compact outline), decided the
arrangement:

======================================  ============  ============  ========
Trial                                   Tracks over   Edges short   Setup at
                                        adjusted      of real       global
                                        capacity      tracks        route
======================================  ============  ============  ========
base outline, for comparison            628           0             +0.694
A: two columns, equal channels          1,861         0             +0.154
B: channel B 1.6 times A and C, D 0.6   3,587         340           +0.044
======================================  ============  ============  ========

Trial A's only crowded area is the east half of channel B, at the
window's west edge. Trial B widened channel B for the window, but
narrowing A, C and G crowded their own 128-bit reads, so A was taken.
Routed and signed off (run 25), it has +0.105 ns of setup at the slow
corner and +0.052 ns of hold at the fast one. Its worst paths are the
sequencer's sweep control and the line buffers' read address, which run
from the middle region into the west column's channels. The change
orders' reserves keep +4.42 ns of slack at the normalize stage and
+4.95 ns at the output registers, against the 1.5 ns and 0.5 ns that the
orders need.

Pins, budgets and clock entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pin rules are the base's. The stream enters at the west mouth of
channel B (814.3 to 975.2 um from the die's south edge), the emitter
words leave at the east mouth of channel F (814.3 to 975.2 um), and the
APB, scan, clock and reset pins lie at the middle of the south edge
(832.8 to 1,432.8 um from the west edge), with the clocks and resets
within 20 um of the centre. The input registers stand in the west spine
at the stream pins, and the 50 emitter output registers in their region
east of the outline memories, so the 2.9 ns input and 3.6 ns output
budgets depend on the pins' channel and not on the middle region's width.
Both clocks enter at the south centre, and the tree builder starts from
there as in the base. The memories' advance of about 0.45 ns over the
flops is kept.

The one-clock loop of the sweep is the sequencer's compare of the queued
emitters' reads with the current read, which decides whether the sweep
holds, and so sets the line buffers' read address and enables in the
same clock. The window's shift enable is that read strobe delayed
through the read, capture and rotation stages, so the window's flops are
not in the loop. The address and enable pins lie 376 to 399 um from each
line buffer's west end, so the loop's wires run from the middle region
about 470 um into channels A to C.

Power grid and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid's rules are the base's: rails on Metal1, a Metal5 pair every
151.2 um, macro straps every 20 um, and upright TopMetal1 straps every
75.6 um as the supply pins. The chip's TopMetal2 straps are assumed as
for the base, a pair every 100.8 um with VDD 25.2 um and VSS 75.6 um from
the die's south edge, and each crossing with a block strap of its net is
a feed point: 455 for VDD and 450 for VSS (base 567 and 578).

The workload's power is the base's (88.5 mW when this outline was planned), over a fifth less area and
a fifth fewer feed points. The cells of the middle region stand about
1.6 times as dense as in the base, so the static drop is expected at
about 0.25%, against the base's 0.152% and the block's limit of 2% of
each rail. VDD has 31 straps to the 30 of VSS, and its westmost strap,
in the west spine, is broken into pieces that meet five of the chip's
straps, so VDD has 455 feed points and VSS 450.

Spare cells
~~~~~~~~~~~

The spare islands and clusters are the base's settings: each island is
placed at its cone's cells, wherever the placer put them, and each unit's
clusters among its own cells. The change orders in metal only therefore
run on the compact outline's spares as on the base's. The change orders
on all layers are not built for the compact outline.

Speed grade
-----------

``udc_remap_fast`` is the base outline built from the same RTL and
scripts with the pixel clock at 6.666 ns (150 MHz). It keeps the base's
setup uncertainty of 0.22 ns, the sign-off's derates of 0.95 and 1.05 on
cells and wires, and the port budgets of 2.9 ns on the west edge, 3.6 ns
on the east edge and 10 ns on the south edge. ``make SPEED=fast`` builds
it into ``build/fast``, with its own functional constraints
(``constraints/udc_remap_fast_func.sdc``) and sign-off configuration.
The 0.58 ns taken from the period falls on every register-to-register
path alike, so the grade is decided by the paths that had the least
slack at 138 MHz and by those whose delay is fixed by the kit.

Budget of the deciding paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make path-budget`` times the routed design at the slow corner on the
sign-off's extracted parasitics and its copy of the layout, and splits the
worst path of each class into its parts. Give it ``SPEF`` and
``BUDGET_DEF`` (``signoff_full/parasitics/slow_1p08V_125C.spef`` and
``signoff_full/layout/final.def`` of the run) and, for the speed grade,
``SPEED=fast``. It writes ``path_budget.tsv`` into the build folder and
stops if the parts do not add up to the timer's slack. The figures below
come from it on release 1.3's sign-off of the base (run 50, 7.246 ns) and
on the first build of the speed grade with its sign-off of slack and
electrical checks only (6.666 ns). Its port path matches that sign-off's
report (+0.074 ns). The parasitics must be read ahead of the constraints,
as the sign-off does, because the port budgets take their reference
register from the clock arrivals at that moment. Read the other way
round, the same path gave +0.100 ns.

Every figure is in ns and already carries the derates. The launch is the
late arrival of the launching clock pin, and for the port it is the
reference register of the input delay. The start is the clock-to-output
of the register or macro, or the input delay and its driver. The
capture is the early arrival of the capturing clock pin. The derate
column gives what the derates take from the slack, net of the
pessimism removed on the common clock path, as found by timing the same
start and end again without them.

============================ ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
Path, build                  Period  Launch  Start   Logic   Setup   Unc.    CRPR    Capture Derate  Slack
============================ ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
line buffer read, 1.3        7.246   1.691   5.455   0.615   0.501   0.220   0.084   1.892   0.385   +0.740
line buffer read, fast       6.666   1.278   5.459   0.000   0.316   0.220   0.072   1.592   0.332   +1.056
tile read, 1.3               7.246   1.486   5.571   0.000   0.309   0.220   0.102   1.788   0.328   +1.549
tile read, fast              6.666   1.237   5.592   0.002   0.317   0.220   0.075   1.648   0.337   +1.021
outline read, 1.3            7.246   1.544   5.421   0.489   0.470   0.220   0.104   1.939   0.353   +1.144
outline read, fast           6.666   1.362   5.481   0.137   0.305   0.220   0.101   1.746   0.324   +1.009
coefficient read, 1.3        7.246   1.523   5.445   0.565   0.486   0.220   0.053   1.815   0.401   +0.875
coefficient read, fast       6.666   1.246   5.497   0.002   0.335   0.220   0.078   1.603   0.328   +1.045
line buffer pins, 1.3        7.246   2.046   0.481   2.867   0.332   0.220   0.053   1.531   0.284   +2.884
line buffer pins, fast       6.666   1.715   0.409   3.080   0.351   0.220   0.046   1.155   0.263   +2.093
sequencer memory pins, 1.3   7.246   2.038   0.450   1.645   0.357   0.220   0.104   1.397   0.163   +4.037
sequencer memory pins, fast  6.666   1.766   0.648   2.539   -0.465  0.220   0.046   1.232   0.255   +3.236
coefficient pins, 1.3        7.246   2.038   0.497   2.164   0.483   0.220   0.053   1.378   0.243   +3.274
coefficient pins, fast       6.666   1.842   0.416   2.583   0.346   0.220   0.046   1.165   0.246   +2.470
window advance, 1.3          7.246   2.034   0.853   5.145   0.340   0.220   0.053   1.847   0.426   +0.554
window advance, fast         6.666   1.712   0.830   4.943   0.409   0.220   0.046   1.599   0.395   +0.196
sweep read registers, 1.3    7.246   2.043   0.398   4.878   0.360   0.220   0.122   1.837   0.323   +1.305
sweep read registers, fast   6.666   1.726   0.461   4.598   0.548   0.220   0.046   1.479   0.355   +0.638
sweep slots and state, 1.3   7.246   2.092   0.516   5.325   0.337   0.220   0.086   1.861   0.390   +0.703
sweep slots and state, fast  6.666   1.726   0.461   5.118   0.340   0.220   0.075   1.620   0.358   +0.496
sequencer, any, 1.3          7.246   2.095   0.776   5.256   0.352   0.220   0.053   1.875   0.432   +0.475
sequencer, any, fast         6.666   1.861   0.352   5.020   0.331   0.220   0.075   1.551   0.351   +0.508
table read data, 1.3         7.246   2.042   0.443   4.475   0.317   0.220   0.139   1.886   0.292   +1.775
table read data, fast        6.666   1.751   0.670   4.709   0.332   0.220   0.097   1.635   0.329   +0.715
west port, 1.3               7.246   2.080   2.904   1.212   0.390   0.220   0.000   1.814   0.252   +2.254
west port, fast              6.666   1.796   2.905   2.634   0.534   0.220   0.000   1.498   0.290   +0.074
============================ ======= ======= ======= ======= ======= ======= ======= ======= ======= =======

The slack is the period plus the capture and the pessimism removed, less
the launch, start, logic, setup and uncertainty. The worst paths were:

=========================  ==================================================================
Path                       Worst start and end (fast; 1.3 where it differs)
=========================  ==================================================================
line buffer read           ``u_lbuf_0`` A_DOUT[10] to ``rd_data[10]``; 1.3: ``u_lbuf_1``
                           A_DOUT[40] to ``rd_data[104]``
coefficient read           ``u_coef_1_hi`` A_DOUT[5] to ``capture_high[5]``; 1.3:
                           ``u_coef_0_hi`` A_DOUT[38] to ``capture_high[38]``
line buffer pins           ``u_pix_in.wr_buffer[0]`` to A_MEN of ``u_lbuf_1``; 1.3:
                           ``u_pix_in.wr_en`` to A_MEN of ``u_lbuf_0``
window advance             ``u_window.map_capture[7]`` to the newest word's luma of row 2
sweep read registers       ``u_pix_in.current_buffer[0]`` to ``u_lattice_seq.read_map[6]``
sweep slots and state      ``u_pix_in.current_buffer[0]`` to ``u_lattice_seq.sweep[194]``
sequencer, any             ``tile_rdata[49]`` to ``buffer_busy[2]``; 1.3: ``tile_rdata[3]``
                           to ``relation[21]``
table read data            ``u_table_port.access_table[0]`` to ``tbl_hold_rdata[48]``
west port                  ``pix_valid`` to ``u_pix_in.pix_ready``
=========================  ==================================================================

The west port limits the speed grade, at +0.074 ns, ahead of the
window advance at +0.196 ns. Every class meets 6.666 ns at the slow
corner in the first build, so the period could shrink by about 0.07 ns
before the port path fails. Hold and the other corners were not part of
that sign-off.

SRAM read
~~~~~~~~~

The Liberty of the kit's macros gives the clock-to-output at the slow
corner as a table of the clock pin's slew and the read data's load,
5.04 to 5.46 ns over the 256x64 table. At the slews and loads in the
reports (0.05 to 0.07 ns at A_CLK, about 5 to 9 fF on A_DOUT) the table gives
about 5.20 ns for the 256x64 macros, and the late derate takes that to
5.44 to 5.50 ns. For example, at 0.058 ns and 8.8 fF the rising table
gives 5.199 ns and the timer 5.459 ns. The 256x48 tile macros are the
slowest, at 5.57 to 5.59 ns after the derate.

The memories' clock is built about 0.3 ns ahead of their capture
registers (capture less launch: +0.31 to +0.41 ns in the speed grade,
+0.20 to +0.40 ns in release 1.3). With a capture flop at the pin, the
line buffer read at 150 MHz is then

   6.666 + 0.314 - 5.459 - 0.316 - 0.220 + 0.072 = 1.06 ns

of room for logic and wire between the pin and the capture register.
Without the memories' lead it would be about 0.74 ns.

The extracted wires give the cost of distance. A macro pin drives its
wire directly, and its Liberty table adds about 2.2 ps for each fF of
load. The long read wires of release 1.3 carry 0.12 to 0.21 fF for each
um of routed wire in the slow extraction, pins included, so the macro's
own delay grows by about 0.3 to 0.5 ps/um, up to its load limit of 64 fF
(300 um of wire or more). Beyond that a buffer is needed. Those buffered
wires cost 0.37 to 0.64 ps/um, driver included (``rebuffer6454``,
``sg13g2_buf_2``, 0.62 ns over 965 um). The capture
register may therefore stand some 300 um of routed wire from the pin
unbuffered, or about 1,500 um with one buf_2, and the logic between may
take about 0.8 ns (four gates) if the flop is at the pin, with 0.2 ns
kept for the slew that the logic adds to the flop's setup. In release
1.3 the worst line buffer, outline and coefficient reads ran through a
buffer to a capture flop 160 to 290 um away, by routes of 880 to
1,510 um, and took 0.49 to 0.62 ns. The first build of the speed grade placed every capture flop at
its pin (0.000 to 0.137 ns), which is why its reads gained slack although
the period shrank.

SRAM address and enables
~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty setup of A_ADDR is -1.27 to +0.02 ns over its table, and
that of the enables (A_MEN, A_REN, A_WEN) is -0.61 to +0.97 ns. Each
grows with the pin's own slew and falls with the clock's. In the reports the
address needs -0.47 ns and A_MEN 0.35 ns. The memories' early clock
costs these paths what it gives the reads (capture less launch: -0.53 to
-0.68 ns in the speed grade). A launching register with 0.41 ns of
clock-to-output then has

   6.666 - 0.560 - 0.409 - 0.351 - 0.220 + 0.046 = 5.17 ns

for logic and wire to an enable pin, and about 0.8 ns more to an address
pin. The worst such path uses 3.08 ns and keeps +2.09 ns, so at 150 MHz
the macros' hold of up to 1.2 ns remains the harder check on these
paths. Hold was not timed for this budget.

Logic paths
~~~~~~~~~~~

The window advance is the row select of the entering word
(``map_capture``), the 5:1 select of the captured line buffer words and
the luma adder into the newest word. It takes 4.94 ns of logic and wire
from a register beside the window, and keeps +0.196 ns. The sequencer's
sweep control (the compare of the queued reads with the current read, the
advance and the sweep slots) keeps +0.496 ns at ``sweep[194]``, reached
from ``pix_in``'s buffer count, and +0.638 ns at the read registers that
drive the line buffers' address and enables. Within the sequencer the
tile data to the buffer-busy set keeps +0.508 ns. The table port's read
data select, from the access's table to the held read data, keeps
+0.715 ns.

West input port
~~~~~~~~~~~~~~~

The input delay of 2.9 ns is referred to the register whose clock
arrival is nearest the mean of the ``clk_pix`` registers (1.711 ns,
midway between early and late). That register's late arrival, 1.796 ns,
launches the path. The ready registers stand in the west spine, and their
clock arrives earlier than the mean, so the early capture of
``pix_ready`` at 1.498 ns lies 0.298 ns before the launch. The logic from
``pix_valid`` then has

   6.666 - 2.905 - 0.298 - 0.534 - 0.220 = 2.71 ns

and takes 2.634 ns. In release 1.3 the same logic took 1.212 ns. In the
speed grade two of its nets run 789 um each between pins about 300 um
apart, driven by ``sg13g2_buf_1`` and ``sg13g2_nor2_2``, at 0.89 and
0.91 ns of slew, and the flop's setup grows to 0.534 ns with that slew.
The ready logic stands away from its register, so the port's margin
depends on where the placer puts it rather than on its depth.

Closure
~~~~~~~

No path of the grade needs an RTL change: each deciding group was a
repair that stopped at its margin with a weak cell on a long wire. The
flow therefore repairs setup to 0.3 ns and routed hold to 0.1 ns, and
since the same swing of setup between builds was found on the compact
outline, these margins serve every configuration. The RTL freeze stayed
at commit abb1172 until release 1.5's repairs (b2f75ac) and release
1.6's (21f84f0).

=====================================  ==============  ==============
Group, sign-off at the slow corner     First build     Closed
=====================================  ==============  ==============
west port to ``u_pix_in``              +0.074 ns       +0.871 ns
``u_window`` to itself                 +0.196 ns       +0.342 ns
sequencer to itself                    +0.508 ns       +0.400 ns
worst setup                            +0.074 ns       +0.342 ns
worst hold, fast corner                +0.031 ns       +0.071 ns
=====================================  ==============  ==============

The closed figures are the whole sign-off of run 59. With the spaced rule
on the tree's inner levels (Clock trees) the grade's setup is +0.449 ns
and its hold +0.060 ns (run 65, and release 1.4's run 73 on the same
layout). The grade's power is taken up under
Where the power goes.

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

Spare cells
-----------

Either change order may be approved after the chip's base masks are
made, and must then be made in the metal and via layers alone. The base
therefore carries spare cells that an order's logic can be mapped onto.
An order approved before the masks still takes the change on all layers
described above, which may add and place cells freely.

Types
~~~~~

The mix is the small set of cells that both orders map onto well. Every
cell has the smallest drive but the buffer, so that an unused spare costs
little area and leakage.

=========  ====================  ==========================================
Type       Cell                  Used for
=========  ====================  ==========================================
inv        ``sg13g2_inv_1``      polarity, the complement of the force
buf        ``sg13g2_buf_2``      fanout of a new control signal, long
                                 wires, delay on a short path
nand, nor  ``sg13g2_nand2_1``,   general logic
           ``sg13g2_nor2_1``
xor, xnor  ``sg13g2_xor2_1``,    sum bits of an increment or compare
           ``sg13g2_xnor2_1``
aoi, oai   ``sg13g2_a21oi_1``,   carry and compare terms, a gated data bit
           ``sg13g2_o21ai_1``
mux        ``sg13g2_mux2_1``     register enables, read-data selects
flop       ``sg13g2_sdfrbpq_1``  new registers, the scan flop with reset
                                 that every flop of the base becomes
tie        ``sg13g2_tielo``      the inputs of unused spares
=========  ====================  ==========================================

Derivation
~~~~~~~~~~

The change stage finds an order's logic as the change on all layers does.
The patched RTL is synthesized, and the fan-in cones of the registers
that the order rewires or adds are taken whole from that netlist, back to
registers, ports and macro pins. The taken cells are then written as one
combinational cone for each spare island, the fan-in of that island's
registers, and each cone is synthesized again with every cell but the
spare types left out. A cell that feeds registers of two islands goes into
both cones, so no island's logic reaches into another's. That second
synthesis times the cone between registers
at the pixel clock, with its inputs 1.2 ns after the clock edge and its
outputs due 4.0 ns before the next one, so the logic has about 2 ns. The
synthesis reckons only the wires of a cell's own fanout, and the spares of
an island lie up to twice as far apart as placed cells, so the rest of the
period is left for wires. With 3.0 ns, ECO 1's normalize stage missed by
0.4 ns once routed on the spares (run 14, before the stage traded spares
to shorten its wires). The
mapping also keeps the kit's fanout limit of 8.

The mapping is given no count of a type, and the mix it picks shifts with
the types it may use. A mapped cone is therefore checked against the
spares left in its island, and where it needs more of a type than the
island holds, it is mapped again with further types left out, in the
order of ``eco_map_trials`` in the change-order settings, until it fits.
With every spare type, ECO 2's cone of one emit stage takes eight NOR2
where the island holds two, and without XOR2 and XNOR2 it fits. The
counts below are the mappings that the change stage keeps (run 18), for
each island.

==============================  ===  ===  ====  ===  ===  ====  ===  ===  ===  =====
Order and island                inv  buf  nand  nor  xor  xnor  aoi  oai  mux  flops
==============================  ===  ===  ====  ===  ===  ====  ===  ===  ===  =====
ECO 1, ``lane_0``                16    0    32   36    5    18   37   24    0      1
ECO 1, ``lane_1``                17    0    30   41    6    14   38   27    0      1
ECO 2, ``apb``                    6    0    11   10    0     0    5    2    2      1
ECO 2, ``emit_0``                12    0     0    2    0     0    4    6    0      2
ECO 2, ``emit_1``                12    0     0    2    0     0    4    6    0      0
==============================  ===  ===  ====  ===  ===  ====  ===  ===  ===  =====

ECO 1's flop is the restored ``kernel_sum[7]`` of each lane, and ECO 2's
are ``ctrl_expose`` on ``clk_apb`` and the two stages of
``u_sync_expose`` on ``clk_pix``. The synchronizer's stages take flops of
the ``emit_0`` island, because the first stage must hang on a ``clk_pix``
leaf and the APB registers' leaves are ``clk_apb``, and because its
output gates the value bits of both emit stages. Each emit cone reads the
synchronized force at one NOR2, and its net, which also feeds the first
stage's scan input, runs from the ``emit_0`` island to the ``emit_1``
island, about 450 um. One
synchronizer in each emit island would shorten that net, but its copies
could power up apart and take a change of EXPOSE on different clocks, and
the equivalence proof under ``mode: replace`` gave no answer on such a
netlist (run 18).

Each island was sized from release 1.1's mapping of each order as one
cone. It holds the larger lane's or emit stage's need of each type in that
mapping plus 25%, rounded up, and at least two of every type, so that a
small slip of the mapping or a third order there still finds cells. The
fitted mappings above use every NOR2 of both emit islands and both MUX2
of the APB island. Each island also
holds four buffers beyond its need, for hold repair on a new short path
(see Timing). A reserve of clusters serves a third order anywhere else.
One cluster holds four inverters, NANDs and NORs, and two of each other
type, flops included (26 cells). That covers a changed compare or decode
of about 20 gates with one or two new registers. For comparison, ECO 2
takes 24 gates in each emit stage. A unit gets one cluster for every
2,500 of its cells or part of that (see Sizes). ``u_rst_pix``,
``u_rst_apb`` and the top level, 17 cells in all, get none and are served
by the clusters of the APB registers and the table port.

=================  =================================================  =====  ==========
Group              Contents                                           Cells  Area (um2)
=================  =================================================  =====  ==========
island ``lane_0``  22 inv, 4 buf, 52 nand, 45 nor, 9 xor, 24 xnor,      236       2,192
and ``lane_1``     43 aoi, 33 oai, 2 mux, 2 flop
island ``emit_0``  15 inv, 4 buf, 9 aoi, 8 oai, 3 flop, 2 of each        49         586
and ``emit_1``     other type
island ``apb``     16 inv, 4 buf, 20 nand, 20 nor, 12 aoi, 8 oai,        89         835
                   3 mux, 2 flop, 2 of each other type
cluster            4 inv, 4 nand, 4 nor, 2 of each other type            26         356
=================  =================================================  =====  ==========

=================  ========  =================  ========
Unit               Clusters  Unit               Clusters
=================  ========  =================  ========
``u_pix_in``              1  ``u_coef_bank_1``         1
``u_lbuf_bank``           1  ``u_lane_0``              3
``u_lattice_seq``         5  ``u_lane_1``              3
``u_window``              5  ``u_emit_0``              1
``u_class_0``             2  ``u_emit_1``              1
``u_class_1``             2  ``u_apb_regs``            1
``u_coef_bank_0``         1  ``u_table_port``          1
=================  ========  =================  ========

The five islands and 28 clusters held 1,356 spares (194 inv, 76 buf, 232
nand, 220 nor, 80 xor, 110 xnor, 169 aoi, 141 oai, 66 mux and 68 flops) and
402 tie cells, 19,000 um2 in all, up to release 1.2. Release 1.3 adds 31
spares to the APB island, whose cone of change order 2 took up to 27
inverters where the island held 8 once the APB registers stood at the
APB pins (run 36), and so holds 1,387 spares and 410 tie cells. That is 2.0% of the 949,619 um2 of
standard cells at RTL freeze and 0.45% of the core. The spares serve no
function of the base, so they are left out of the planned size and its
cell counts, and the sign-off's size check, which counts the synthesized
netlist, does not see them. The routed base counts them apart.

Placement and ties
~~~~~~~~~~~~~~~~~~

The spares are placed after the timing-driven global placement. An island
goes beside the bounding box of the registers that its order rewires,
5 um from it, on the side that faces the registers feeding them, where the
order's cone runs. If the placement has already filled over 80% of that
side, the next nearest side is taken. The island is kept off the
registers themselves, where 20% of the sites stay free for a change on
all layers. A unit's registers are sorted along the unit's longer side and
split into equal shares, and a cluster goes to the centre of each share.
Each group is laid out as a loose square with a gap as wide as each cell,
and the legalizer then gives it sites with the rest of the design. A lane
island is about 73 um on a side, an emit island 37 um and the APB island
38 um. Every spare and tie gets ``dont_touch`` in every stage, so no
repair sizes, moves or removes them, and fill goes in after them.

Every input of a spare, a flop's clock, scan and reset pins included, is
tied low through a tie cell of its group that drives at most eight inputs,
the kit's fanout limit. Outputs are left open. A spare flop's reset is
held low, so its output stays 0, no spare is unknown after power-up, and
no spare switches. Its clock pin is tied, so it is no clock sink and the
tree builder does not see it. The timer lists those clock pins as
unclocked, and the flow's constraint check excludes exactly them. Spare
flops are in no scan chain.

Release 1.3 moves three groups so that change order 2 in metal only
grows no wire over 300 um but ``ctrl_expose``. The ``blended`` registers
of both emit stages stand in the emitter region with the output
registers, and each emit island is placed by both groups. An island
whose centre falls in a placement region joins the region's group, since
legalization otherwise moved its cells to the region's edge. The APB
registers stand in a region of 320 x 160 um centred on the APB pins at
the south edge, and the APB island, now 89 cells, with them (run 42).
Each emit island stands at the centre of its registers: the point whose
farthest register is nearest, measured along the axes, which lies inside
the emitter region. The emitter region is thinly filled, since only the
output and blend registers and their islands are its members. On the
south side of the box, the first release run's emit_0 island fell 1.4 um
below the region's edge, joined no group, and stood up to 340 um from
the blend registers farthest off (run 47).

Joining a spare flop
~~~~~~~~~~~~~~~~~~~~

A new register takes a free spare flop of the island that the change
stage names for it, the one nearest to the logic it joins, and is wired in
the metal layers alone while the clock tree stays as it is. Where no leaf
of its clock with a free sink lies within 100 um of that island's flops,
it takes the free spare flop nearest to its logic, of any island or
cluster, that has such a leaf within 100 um. On release 1.6's compact
outline the nearest free leaf lies about 250 um from lane 0's island, and
the leaf that its flop joined there reached 295 ps of slew at typical,
against 150 ps. ECO 1's ``kernel_sum[7]`` of lane 0 therefore takes a flop
of a lane 0 cluster there, about 350 um from the island.

* Clock: the nearest leaf net of its clock with a free sink. A leaf counts
  only if every load on it is a flop's clock pin and it reaches the clock
  port through buffers and inverters alone, so no memory's leaf, clocked
  about 0.45 ns early, and no gated leaf is taken. Leaves are built with
  at most seven sinks, so the eighth is the spare. Only that leaf's wire
  changes, and the sign-off's frozen check lists the used flops as its
  only exception.
* Reset: the reset net of the nearest register that shares the new
  register's reset and has fewer than eight loads on it. A register with
  no reset, such as either synchronizer stage, takes the tie-high of such
  a register of the base.
* Scan: the scan enable of the nearest chain flop with room on its net.
  The chain is cut ahead of the nearest chain flop of the same clock. The
  net that fed that flop's scan input now feeds the spare's, and the
  spare's output feeds that flop. The chain grows by one flop, clocks
  never mix in it, and no lockup latch is needed.

Timing, antennas and power
~~~~~~~~~~~~~~~~~~~~~~~~~~

The change stage gives each cell of a mapped cone the free spare of its
type nearest to where the cell's known nets lie, in the cone's own island,
and never in another island or a cluster. Only the buffers that it adds
after routing (below) may come from another group. An island short of a type stops
the stage, which the fitted mapping above prevents. Release 1.1 let a
cell take another island's spare when its own had none left, and with
ECO 2 alone two cells of emit stage 1 took spares of the ``emit_0``
island, about 350 um from their own (run 18).
It then trades spares of a type between cells, and with free ones, while
that shortens the nets, because a short wire is the only speed that a
spare of the smallest drive can be given. On ECO 1 the trades took the
normalize stage from 0.4 ns short to 0.4 ns to spare before the budget
above was set. A lane island spans
about 73 um, so a wire inside it and across its 5 um gap is
at most about 150 um. A wire from a cone's source register to the island
can be longer, since the island sits beside the registers it feeds, on the
side that faces the sources. At the slow corner such a wire adds 0.03 to 0.15 ns
to a spare's delay, the most on an ``o21ai_1``, and more on a chain of
them. The cone's budget therefore leaves about 2 ns for wires, and the
stage is judged on the setup and hold it measures at the changed
registers on extracted wires, against the normalize stage's 1.5 ns
reserve and the 0.5 ns at the emitter output registers that the change
orders' plan keeps in the base. Setup and hold are repaired only by the
choice of spare and by routing through spare buffers, never by new or
resized cells. The 1.2 to 2 mm wire from ``ctrl_expose`` to the
synchronizer crosses clocks and is timed under the crossing's maximum
delay of one pixel period.

Emit stage 1's ``blended`` registers lie south of the ``coef_1_lo`` SRAM,
which reaches the core's east edge, and its output registers and spare
island lie north of it. Each of its value bits crosses the SRAM through
the narrow channel between the SRAM and the die edge. Routed together
after a change, some of those nets found the channel full and went round
the SRAM's west end, 1.5 mm each. After routing, the stage therefore
routes again alone, longest first, each touched net whose wire is over
twice the half-perimeter of its pins and 100 um more. It lists every
touched net with over 300 um of new wire, or of growth on a wire of the
base, in ``long_wires.txt`` in the order's folder.

A net that a change stretches round a macro is too long for a spare of
the smallest drive, or for a register of the base that now also feeds an
island far off. After that routing, the stage therefore buffers the
touched nets that it leaves too slow, in up to three rounds, each timed
on freshly extracted wires at the slow corner and routed again. The first
round takes each net that a spare drives with over 2.0 ns of slew (the
kit's limit is 2.507 ns) and puts a buffer ahead of all its loads: one of
the driver's own island, or where none is left, the nearest within a
third of the net's length. The later rounds take the nets over 300 um
whose driver has less than 0.15 ns of setup slack. A driver's slack is
the worst of every path through it, so these rounds come after the first
has mended the slowest nets. The buffer then goes ahead of the loads that
the change added alone, so that a net of the base keeps its own loads on
its driver. It is the free buffer with the least wire on both sides, by
half-perimeter, of those that leave the driver's side at most two thirds
of the whole and the buffer's side no longer than it.

In release 1.6's base, lane 1's normalize registers lie on both sides of
the ``coef_1_hi`` SRAM and lane 1's island south of it. Without the
buffers, six of ECO 1's output nets ran 880 to 970 um round the SRAM's
west end from ``o21ai_1`` spares, with up to 2.95 ns of slew and 0.442 ns
short of setup at the sign-off (run 89). Four buffers of the island and
two of a lane 1 cluster now drive them. On the compact outline, six of
lane 0's ``pair_sum`` registers feed lane 0's island 700 to 1,200 um away
beside their own adder, whose paths fell to -0.199 ns, and six buffers of
lane 0's and ``coef_bank_0``'s clusters take those loads. A buffer taken
from a cluster is one fewer for a third order there.

The router cures antenna violations on the changed nets with metal
bridges alone, a jump to a higher layer near the gate, and adds no diode.
A spare's output diffusion protects a net once it is joined, so only the
part of a wire that reaches a gate before its driver needs a bridge. The
tied spares draw only leakage, under 1 uW in all at the slow corner, and
the sign-off's power and drop analysis judges them with the rest.

The clock slew limit at typical is 150 ps. Release 1.0 reached 148 ps at
one coefficient capture flop at the end of a long leaf. The tree is now
built with a slew target of 0.2 ns at the register pins at the slow
corner, where the kit's buffers give slews 1.5 to 1.65 times those at
typical, so that the base keeps 135 ps or less. A joined spare adds its
clock pin and up to about 140 um of wire, some 16 fF, to a leaf. That
moves a leaf driven by ``sg13g2_buf_8`` or a larger buffer by under
10 ps, and the sign-off judges every joined leaf.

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
