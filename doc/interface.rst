Interface of udc_remap
======================

The block takes a full-resolution RGB101010 stream of the camera window,
two pixels a clock, and delivers the values of the panel's quarter-density
emitter lattice inside that window, up to two emitter words a clock. You
control it over APB3 on its own clock, and you load its three tables
(emitter tile, region outline and interpolation coefficients) through an
indirect address and data window. This document is written so that a
testbench can be built from it alone. The plan describes how the block is
built.

Ports
-----

=================  ===  =====  =========  ====  ==========================================
Port               Dir  Width  Clock      Edge  Use
=================  ===  =====  =========  ====  ==========================================
``pix_data``       in   60     clk_pix    W     two pixels {p1, p0}, p0 at the even column
``pix_valid``      in   1      clk_pix    W     beat offered
``pix_sof``        in   1      clk_pix    W     first beat of a frame
``pix_eol``        in   1      clk_pix    W     last beat of a line
``pix_ready``      out  1      clk_pix    W     beat accepted when valid and ready
``emit_data``      out  48     clk_pix    E     two emitter words, lane 1 in bits 47:24
``emit_valid``     out  2      clk_pix    E     one bit a lane, no backpressure
``apb_psel``       in   1      clk_apb    S     APB3 select
``apb_penable``    in   1      clk_apb    S     APB3 access phase
``apb_pwrite``     in   1      clk_apb    S     APB3 write
``apb_paddr``      in   12     clk_apb    S     byte address
``apb_pwdata``     in   32     clk_apb    S     write data
``apb_prdata``     out  32     clk_apb    S     read data
``apb_pready``     out  1      clk_apb    S     transfer complete
``apb_pslverr``    out  1      clk_apb    S     transfer refused
``scan_mode``      in   1      static     S     test mode, 0 in functional use
``scan_en``        in   1      shift      S     scan shift enable, 0 in functional use
``scan_in``        in   8      shift      S     chain inputs, chains 0 to 6 on clk_pix, 7 on clk_apb
``scan_out``       out  8      shift      S     chain outputs
``clk_pix``        in   1                 S     pixel clock, 138 MHz
``rst_pix_n``      in   1      async      S     pixel-domain reset, active low
``clk_apb``        in   1                 S     APB clock, 48 MHz, asynchronous to clk_pix
``rst_apb_n``      in   1      async      S     APB-domain reset, active low
=================  ===  =====  =========  ====  ==========================================

Every output is driven from a register. ``pix_ready`` and ``emit_valid``
are low while ``rst_pix_n`` is asserted, and ``apb_pready`` is low while
``rst_apb_n`` is asserted. ``scan_mode`` and ``scan_en`` must be held low
in functional use.

Pixel format
------------

A pixel is {R[29:20], G[19:10], B[9:0]}, ten unsigned bits a colour. A
beat carries the pixels of columns 2k and 2k+1 of a line, in bits 29:0 and
59:30. Colour codes are 0 for R, 1 for G and 2 for B. The luma of a pixel
is (R + 2G + B) >> 2.

Input stream
------------

A beat is accepted in a clock in which ``pix_valid`` and ``pix_ready`` are
both high. Once ``pix_valid`` is high, hold it, with the beat's data and
flags, until the beat is accepted. ``pix_sof`` and ``pix_eol`` are read
only on accepted beats.

* A beat with ``pix_sof`` starts a frame and is the first beat of its
  line 0, wherever it comes.
* A line runs from its first beat to the next beat with ``pix_eol``. The
  next accepted beat starts the next line.
* A frame has FRAME_LINES lines (register FORMAT). After the last line's
  ``pix_eol`` the frame is complete, and beats are discarded until the next
  beat with ``pix_sof``.

``pix_ready`` is registered. It is high in normal operation and goes low
only within the first three beats of a line, while the line buffer that
the line will overwrite is still needed by an unfinished row, or while the
last rows of a frame whose sweeps fell behind its lines wait to be swept
(see Throughput). When you send lines of the configured length back to
back, with a tile that meets the lattice rule and one configuration
throughout, ``pix_ready`` stays high and each line takes LINE_BEATS
clocks, for LINE_BEATS of 16 or more.

Malformed input is handled as follows. The sticky flags are in STATUS.

================  ===============================================  ============
Case              Outcome                                          Flag
================  ===============================================  ============
short line        ``pix_eol`` before LINE_BEATS beats: the line    SHORT_LINE
                  ends there; its missing words keep what that
                  line buffer held before
long line         beats after the LINE_BEATS-th are accepted and   LONG_LINE
                  discarded up to and including ``pix_eol``
broken frame      ``pix_sof`` before the frame is complete: the    BROKEN_FRAME
                  partial line is dropped, rows not yet started
                  are never processed, and the beat starts a new
                  frame
frame while       the frame is accepted and discarded and writes   none
disabled          no line buffer
================  ===============================================  ============

The line buffers are five, and the lines of the stream are written to them
in turn: the n-th line written since ``rst_pix_n`` was released goes to
buffer n mod 5. Only lines of processed frames count, and a dropped
partial line does not, although the words it wrote stay in its buffer. A
missing word of a short line therefore reads as the word last written at
that address of the same buffer. The flags are raised only in processed
frames.

Processing
----------

Rows and their sweeps
~~~~~~~~~~~~~~~~~~~~~

Each source row r of a frame (0 to FRAME_LINES-1) carries at most one row
of emitters, the lattice row r. An emitter at row r has the integer
position (r, c) and a quarter-pixel phase, so it lies at
(r + phase_y/4, c + phase_x/4). Its taps come from rows r-1 to r+2 and
columns c-1 to c+2. A row above 0 is read as row 0, rows below the last
as the last, a column left of 0 as column 0, and a column right of the
last (2 x LINE_BEATS - 1) as the last.

Row r is processed once rows r-1 to r+2 are in the line buffers: the
sweep for row r starts when line r+3 starts, and the last three rows are
swept at once after the frame's last line, under the configuration of the
frame they belong to, while the next frame starts. A row whose outline is
empty is swept without emitters.

Emitters of a row
~~~~~~~~~~~~~~~~~

The region outline gives, for source row r, the first and last column of
the camera window in that row (FIRST, LAST), the first pair of tile
entries of the row (START) and the number of pairs (PAIRS_M1 + 1). The
tile entries of the row are the 2 x (PAIRS_M1 + 1) entries from entry
2 x START on, taken modulo 512. The tile repeats every P = 2^TILE_SHIFT
columns. The emitters of lattice row r are generated in this order:

::

    base = FIRST with its low TILE_SHIFT bits cleared
    for k = 0, 1, ... while base + k * P <= LAST
                      and base + k * P <= 2 x LINE_BEATS - 1
        for each entry e of the row, in table order
            skip e if its colour code is 3
            x = base + k * P + offset(e)
            skip e if x < FIRST
            end the row if x > LAST or x > 2 x LINE_BEATS - 1

The row is empty if FIRST > LAST. Offsets within a tile row must not
decrease, and each must be less than P. The n-th emitter generated has
index n, counted from 0 in each row.

Value of an emitter
~~~~~~~~~~~~~~~~~~~

All arithmetic is on integers. ``>>>`` is an arithmetic shift right, which
rounds towards minus infinity, and sat(v, lo, hi) limits v to [lo, hi].
Pixel values below are of the emitter's colour unless luma is named.

1. Taps. Tap t of the kernel, for t from 0 to TAPS-1, is the pixel at
   (r + dy_t, c + dx_t), with (dy_t, dx_t) taken in order from this list:
   (0,0), (0,1), (1,0), (1,1), (-1,0), (2,1), (0,-1), (1,2), (-1,1),
   (2,0), (1,-1), (0,2), (-1,-1), (2,2), (-1,2), (2,-1). After the 2 x 2
   core the list goes in pairs that lie opposite each other about the
   kernel's centre. At TAPS = 8 the kernel is the core and one neighbour
   on each side, and at TAPS = 12 it is the 4 x 4 neighbourhood less its
   corners. The block is built with TAPS = 8.
2. Direction. L[y][x] is the luma at (r - 1 + y, c - 1 + x) for y and x
   from 0 to 3. For each direction d from 0 to 7, with the step v_d from
   the table below, G_d is the sum over the four points P = (1,1), (1,2),
   (2,1), (2,2) of abs(L[P] - L[Q]), where Q = P + v_d if both its
   coordinates lie in 0 to 3 and Q = P - v_d otherwise. The direction is
   the d of the least G_d, the lowest d on a tie.

   ====  ======  =======
   d     v_d     angle
   ====  ======  =======
   0     (0,1)   0
   1     (-1,2)  26.6
   2     (-1,1)  45
   3     (-2,1)  63.4
   4     (1,0)   90
   5     (2,1)   116.6
   6     (1,1)   135
   7     (1,2)   153.4
   ====  ======  =======

3. Coefficients. The coefficient word is entry
   {BANK, direction, phase_y, phase_x} of the lane's coefficient table,
   128 bits made of its high and low halves. Coefficient t is the signed
   CW-bit field at bits CW x t + CW - 1 down to CW x t, where CW is 10 for
   TAPS up to 12 and floor(128 / TAPS) above.
4. Kernel. S is the sum over t of tap_t x coef_t, and
   k = sat(S >>> (CW - 2), -2048, 2047).
5. Gain. m = sat((k x GAIN) >>> 8, -2048, 2047), with the entry's GAIN
   unsigned.
6. Blend. The nearest sample s is the pixel at
   (r + (phase_y >= 2), c + (phase_x >= 2)), and
   b = (m x (256 - ALPHA) + s x ALPHA) >>> 8.
7. Clamp. The value is sat(b, 0, 1023).

Emitter output
--------------

An emitter word is {index[11:0], colour[1:0], value[9:0]}. Lane 0 drives
``emit_data[23:0]`` and ``emit_valid[0]``, lane 1 ``emit_data[47:24]`` and
``emit_valid[1]``. ``emit_data`` is undefined where its valid bit is low.

Emitters leave in the order in which they are generated, row after row.
Read the two lanes as one stream: in each clock take lane 0's word first,
then lane 1's. A clock may carry a word on lane 1 alone. Read j of row r
(see Throughput) is made on the second clk_pix edge after beat j of line
r+3 is accepted, or earlier if that line comes with gaps. Each emitter
leaves at most 20 clocks after the read that completes its window, and
the last emitter of a frame within 4 x LINE_BEATS + 40 clocks of the
frame's last accepted beat, both with a tile that meets the lattice rule.

The read time above holds while LINE_BEATS stays the same or grows from
one frame to the next. After a change to a shorter LINE_BEATS, the first
two beats of the new frame's line 3 are accepted before ``pix_ready``
falls, and its row 0 is swept only after the last row of the frame
before. Reads 0 and 1 of that row are then late by the old LINE_BEATS
less the new one when the lines come back to back (112 clocks from
128-beat to 16-beat lines). The 20-clock bound still holds from the read
as it is made.

Throughput
----------

A line of the full 256 beats takes 256 clocks and the block keeps up with
back-to-back lines of 16 beats or more, frames included, provided the tile
meets the lattice rule:

* each source row carries at most one lattice row (this is built in),
* the emitters of any lattice row complete at most four windows on any two
  consecutive line buffer reads. Read j of a row (j from 0 to
  LINE_BEATS - 1) brings columns 2j and 2j+1, and it completes the window
  of an emitter at column x when j = min(floor((x + 2) / 2),
  LINE_BEATS - 1), and
* for this count, every entry that the row's fetch reads is taken as an
  emitter at its column x = base + k x P + offset(e): entries left of
  FIRST and entries of colour code 3 too, except one pad entry at the end
  of a tile row. In a row held in one tile repetition (base + P > LAST
  or base + P > 2 x LINE_BEATS - 1), the entries of the four pairs after
  its last emitter count as well.

Store each tile row from an even entry with an even number of entries,
padding a row of odd length with an entry of colour code 3. A tile that
breaks the rule is still processed correctly and in order: the row's
sweep waits, ``pix_ready`` then drops at a later line start, and the
20-clock bound no longer holds. Lines of fewer than 16 beats are processed
correctly too, but the fetch of a row's tile entries can set their pace.
The fetch reads one pair of entries a clock, skipped entries included,
and at most W = (PAIRS_M1 + 1) x n pairs for a row, where n is the number
of values of k that the row's loop runs (Emitters of a row). With W the
largest of the rows of the frame and of the frame before, such a line
takes at most max(LINE_BEATS, 2 x W + 6) clocks from its first beat's
acceptance to the next line's, and the 20-clock bound is not promised
for it.

Registers
---------

The registers are 32 bits wide, at word addresses (``apb_paddr[1:0]`` is
ignored). Reserved bits read 0 and ignore writes.

=======  ==========  ======  ============  ====================================
Offset   Name        Access  Reset         Fields
=======  ==========  ======  ============  ====================================
0x000    CTRL        RW      0x0000_0000   [0] ENABLE, [1] BANK, [2] reserved
                                           for the exposure force control
0x004    FORMAT      RW      0x41FF_00FF   [7:0] LINE_BEATS - 1,
                                           [24:16] FRAME_LINES - 1,
                                           [30:28] TILE_SHIFT
0x008    STATUS      RO      0x0000_0000   [0] TBL_BUSY, [1] TBL_ERROR,
                                           [2] PIX_RESET, [8] SHORT_LINE,
                                           [9] LONG_LINE, [10] BROKEN_FRAME
0x010    TBL_ADDR    RW      0x0000_0000   [8:0] INDEX, [13:12] TABLE
0x014    TBL_WDATA0  RW      0x0000_0000   write data, bits 31:0
0x018    TBL_WDATA1  RW      0x0000_0000   write data, bits 63:32
0x01C    TBL_CMD     WO                    1 write, 2 read
0x020    TBL_RDATA0  RO      0x0000_0000   read data, bits 31:0
0x024    TBL_RDATA1  RO      0x0000_0000   read data, bits 63:32
=======  ==========  ======  ============  ====================================

FRAME_LINES may be 4 to 512, LINE_BEATS 2 to 256 and TILE_SHIFT 2 to 6
(P of 4 to 64 columns). Other values give undefined results but never
stop the stream. Reading TBL_CMD returns 0.

STATUS bits 8 to 10 are set by the pixel domain a clk_pix after the beat
that raises them is accepted, or later while a line's first beat waits
for its line buffer. They are cleared there while ``rst_pix_n`` is
asserted and while the pixel domain's configuration has ENABLE at 0,
which is from 64 clk_pix after ENABLE is written 0. PIX_RESET is 1 while
the pixel domain is in reset. TBL_BUSY rises at once, in time for the
transfer after the TBL_CMD write. Its fall and the other bits reach the
APB side through two-flop synchronizers, so they lag the events by up to
three clk_apb cycles. TBL_ERROR stays 1 until the next accepted TBL_CMD
write or ``rst_apb_n``.

Enable and configuration
~~~~~~~~~~~~~~~~~~~~~~~~

The pixel domain takes a copy of CTRL and FORMAT at each accepted beat
with ``pix_sof``, and processes that frame, its last three rows included,
on the copy. A frame that starts with ENABLE at 0 in the copy is
discarded. Changing ENABLE or BANK in the middle of a frame therefore acts
from the next frame on.

CTRL and FORMAT reach the pixel domain through a request and acknowledge
handshake after each write to either of them and once after ``rst_apb_n``
is released. A write applies to every frame whose first beat is accepted
64 clk_pix or more after the write's access phase. A frame that starts
earlier gets the old value or the new one, never a mix of one write's
fields. When you write FORMAT and then CTRL, a frame may start with the
new FORMAT and the old CTRL. A CTRL or FORMAT write made while
``rst_pix_n`` is asserted, or less than 64 clk_pix before, applies to
every frame whose first beat is accepted 64 clk_pix or more after the
pixel domain leaves reset. An earlier frame gets each register's old or
new value.

APB transfers
~~~~~~~~~~~~~

Every transfer completes in its first access cycle: ``apb_pready`` is
high in the clock after the setup phase. ``apb_pslverr`` is high with
``apb_pready`` when the transfer is refused:

* an address not in the map (the write is ignored, a read returns 0);
* a write to TBL_CMD while TBL_BUSY is 1, or while PIX_RESET is 1;
* a write to TBL_CMD of a value other than 1 or 2 (all 32 bits are
  compared).

A refused write changes nothing.

Tables
------

====  ========================  =======  =========  ===========================
No.   Table                     Entries  Data       Index
====  ========================  =======  =========  ===========================
0     emitter tile              512      48 bits    entry number
1     region outline            512      32 bits    source row
2     lane 0 coefficients       512      64 bits    {entry[7:0], half}
3     lane 1 coefficients       512      64 bits    {entry[7:0], half}
====  ========================  =======  =========  ===========================

A coefficient entry is two halves: half 1 holds bits 127:64 of the word.
Write both lanes' tables with the same contents. Data is taken from and
returned in TBL_WDATA and TBL_RDATA, low bits first, and bits above the
table's width are written as 0 and read as 0.

A tile entry holds:

=========  ==========================================================
Bits       Field
=========  ==========================================================
5:0        offset, the column within the tile period
7:6        phase_x in quarter pixels
9:8        phase_y in quarter pixels
11:10      colour, 3 for no emitter
21:12      GAIN, unsigned, 256 is unity
29:22      ALPHA, weight of the nearest sample in 256ths
47:30      reserved, write 0
=========  ==========================================================

An outline entry holds:

=========  ==========================================================
Bits       Field
=========  ==========================================================
8:0        FIRST, first column of the window in this row
17:9       LAST, last column of the window in this row
25:18      START, first tile pair of the row
31:26      PAIRS_M1, number of tile pairs in the row, less one
=========  ==========================================================

Table access
~~~~~~~~~~~~

Set TBL_ADDR (and TBL_WDATA for a write), then write TBL_CMD. The
transfer completes at once and TBL_BUSY rises. The access is carried out
in the first pixel clock in which the datapath leaves the addressed
memory idle, and TBL_BUSY falls when it is done. A read's data is then in
TBL_RDATA, and a write leaves TBL_RDATA as it was. You may change
TBL_ADDR and TBL_WDATA while TBL_BUSY is 1; the access uses the values of
the TBL_CMD write.

The datapath never gives up a read for a table access, so the wait
depends on the traffic:

* in blanking, or while the addressed memory is otherwise idle, the access
  is done within 20 clk_pix plus 6 clk_apb of the TBL_CMD write;
* while a frame runs with fewer than two emitters a clock, a coefficient
  access waits for a clock with no emitter on its lane, usually a few
  clocks. The sequencer sends a lone emitter to the other lane while a
  lane has an access waiting;
* the region outline is read once a row, in at most three consecutive
  clocks, so its accesses are done within 23 clk_pix plus 6 clk_apb of the
  TBL_CMD write;
* at the full rate of two emitters every clock, coefficient and tile
  accesses wait for blanking or a row without emitters. If you can't wait,
  clear ENABLE, which idles the datapath after the current frame.

Where an access and the datapath meet on one entry, the order is free: a
frame in progress sees an entry's old or new value, decided per read. To
keep frames consistent, load coefficients into the bank that BANK does
not select and switch BANK between frames, and change the tile and the
outline only while no frame runs. Two accesses never overlap, since a
TBL_CMD write while TBL_BUSY is 1 is refused.

Resets
------

Each clock domain has its own reset. Both are asserted asynchronously and
released through a synchronizer. The APB domain leaves reset on the second
clk_apb edge after ``rst_apb_n`` rises. The pixel domain leaves reset on
the fourth clk_pix edge after ``rst_pix_n`` rises, since its memory-driving
flip-flops take a clocked copy of the released reset, and ``pix_ready``
rises on the fifth. Hold each reset low for at least four cycles of its
clock, with the clock running.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Event
     - Pixel domain
     - APB domain
   * - ``rst_pix_n`` alone
     - Stream, sweeps, datapath and table port reset. ``pix_ready`` and
       ``emit_valid`` are low. The configuration copy and table contents
       are kept. After release ``pix_ready`` is high and beats are
       discarded until a beat with ``pix_sof``. The next line goes to
       buffer 0. Beats accepted before the reset are written to their
       line buffer, except that the first two beats of a line that waits
       for its buffer may be dropped. A beat offered on the first clk_pix
       edge after ``rst_pix_n`` falls is not accepted but may be written.
     - Registers are kept and PIX_RESET is 1. A table access in progress
       ends with TBL_ERROR set (the entry then holds its old or its new
       value, never another entry's), and a TBL_CMD write is refused
       until PIX_RESET falls.
   * - ``rst_apb_n`` alone
     - The frame in progress finishes on its copy, then frames are
       discarded until ENABLE is written 1 again. A frame whose first
       beat is accepted on the first or second clk_pix edge after
       ``rst_apb_n`` falls also runs whole on the old copy, and one from
       the fourth edge on is discarded.
     - Registers go to their reset values and ``apb_pready`` is low. A
       table access in progress is carried out with its own address and
       data, or not at all. A TBL_CMD written after the release is
       carried out with its own address and data.

No port accepts a transfer while the logic behind it is in reset. A beat
offered in the first clock after the pixel domain leaves reset is accepted
(and discarded unless it has ``pix_sof``). A frame that starts then is
processed on the configuration kept through the reset (see Enable and
configuration for CTRL and FORMAT writes made during it), and TBL_CMD may
be written in the first transfer after PIX_RESET falls.

An APB transfer held over ``rst_apb_n`` completes after the release.
``apb_pready`` rises on the third clk_apb edge after ``rst_apb_n`` rises,
and the transfer completes on the fourth. A write whose access phase
``rst_apb_n`` cuts has already been taken at the end of its setup phase,
and it is taken again when it completes after the release, so the
register ends with the value written. A TBL_CMD write cut so starts no
access before the reset. When it completes it is accepted like any other,
and its access takes the reset values of TBL_ADDR and TBL_WDATA, so a
write command writes 0 to tile entry 0 and a read command reads that
entry.

Table contents are never lost or corrupted by either reset. The
flip-flops that drive the memories are cleared synchronously, so a reset
ends an access either before or after the memory's clock edge.

Test mode
---------

With ``scan_mode`` high both reset synchronizers are bypassed and the
memories are held disabled. APB transfers still complete as usual, and a
table access is accepted and ends without reaching its memory. To leave
test mode, hold ``scan_en`` low, assert both resets, give each clock at
least four cycles, then lower ``scan_mode`` and release the resets.
Memory contents are kept only when test mode is left so. The emitter
outputs, TBL_RDATA and the STATUS flags are undefined from ``scan_mode``
rising until the resets are released. With ``scan_mode`` or ``scan_en``
high every clock gate is open and the scan chains shift from ``scan_in``
to ``scan_out`` on their clocks: chains 0 to 6 on ``clk_pix``, chain 7 on
``clk_apb``, both at up to 25 MHz.
