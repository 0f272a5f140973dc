Design review
=============

The plan was reviewed twice before the RTL was written, and its clock gating once more before that RTL was merged, by reading it
against the statement of work and working concrete cases through it. The
table keeps every finding that held: the failing case, its severity, the
fix now in the specification or the plan, and the test, assertion or flow
run that covers it. Bench runs are named as in the testbench's list of
runs (``+test=NAME``).

First review
------------

=====  ========  ==========================================  ==========================================  ==========================================
Id     Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ==========================================
R1     high      In a 512-line frame the last three lattice  The frame height is configured. A sweep     Bench runs ``edges`` (smallest height,
                 rows need lines 512 to 514, which belong    starts on "previous sweep done, and the     every emitter of the last three rows out
                 to the next frame or never come.            next line's first write or the frame's      before the next ``pix_sof``) and
                                                             end". Rows beyond the edges are             ``workload`` (frames back to back).
                                                             replicated, and the buffer rotation runs
                                                             across ``pix_sof``.
R2     high      Window gates opened by the undelayed        The shift enable is the read strobe         Bench run ``edges``: full and narrow lines
                 advance drop the last three words of every  delayed through read, capture and           with blanking, emitters at the last
                 line.                                       rotation, duplicated per row.               columns checked against the model.
R3     high      Issue only in the completing read's clock   Emitters issue in the completing clock or   Bench run ``workload`` on that lattice:
                 fails the common quarter-density lattice    the next, from a queue, to either lane.     ``FIGURE line_cycles`` at most 256. RTL
                 (three emitters on one read, none on the    The tile rule is "at most four completions  assertion on the issue age.
                 next).                                      on two consecutive reads".
R4     high      A forced issue slot for table access        No slot is forced. An access waits for a    Bench run ``workload``: a coefficient load
                 breaks the zero-slack line schedule.        clock in which its memory is idle.          runs, line_cycles stays 256.
R5     high      ``rst_pix_n`` alone in mid-frame leaves     After the reset and while disabled,         Bench run ``resets``: the reset in
                 ``pix_ready`` low until a ``pix_sof`` that  ``pix_ready`` is high and beats are         mid-traffic, the next frame checked
                 can't be delivered.                         discarded until a ``pix_sof`` beat.         against the model, a beat in the first
                                                                                                         cycle after the reset.
R6     medium    A sweep started at line start meets the     The sweep starts in the clock of the next   Assertion in every SRAM wrapper that read
                 newest buffer's last writes.                line's first write, counted from the write  and write strobes never meet, active in
                                                             path's own counter.                         every run.
R7     medium    Tile reads two emitters ahead supply only   In-order prefetch of one pair a clock into  Bench run ``workload``: line_cycles.
                 1.33 emitters a clock.                      a sixteen-entry queue.
R8     medium    ``rst_apb_n`` after an even number of       The enable crosses by handshake as a        Bench run ``resets``: APB reset after an
                 writes is invisible to the pixel side, and  level. The pixel side clears its ENABLE on  even and an odd number of writes and
                 a reset in flight writes default data.      the synchronized APB reset. Table data is   during a table write, every table read
                                                             held in registers without reset.            back.
R9     medium    An asynchronous pixel reset inside a        Flops that drive macro pins, and their      Bench run ``resets`` (a reset at several
                 macro's setup and hold window can corrupt   fan-in, clear synchronously from a fully    phases of a table write, tables read
                 a kept table.                               synchronous reset.                          back), and the netlist reset check in the
                                                                                                         flow.
R10    medium    With 128/TAPS-bit coefficients TAPS hardly  Coefficients are 10 bits up to 12 taps.     Trial synthesis at two TAPS values,
                 moves the size.                                                                         recorded in the run table.
R11    low       ECO room is missing at the normalize stage  About 20% free sites beside each normalize  Floorplan check script (reserves), and
                 and the clock leaves are full.              stage, the final stage and the APB          the ECO runs' count of moved and resized
                                                             registers, and a free sink in those         instances.
                                                             leaves.
R12    low       The plan said the macro enables have        Plan text corrected: the enables need up    Placed timing at the macro pins.
                 negative setup.                             to 0.97 ns.
=====  ========  ==========================================  ==========================================  ==========================================

Proposals not adopted

=========================================  ==================================================================
Proposal                                   Reason
=========================================  ==================================================================
Hold the planned size as a locked cell     Synthesis settings alone move the count by half, so the lock
count                                      holds a ceiling of twice the estimate. TAPS is chosen at trial
                                           synthesis to come near 32,000 cells, and the count is reported.
Lock a latency goal measured by the bench  The completing read is internal and the bench may not reach inside
                                           the design. An RTL assertion bounds the latency instead.
A round-enable bit for the first change    The statement of work defines two revisions, the base and the one
order                                      with both change orders. A bit it doesn't ask for would change the
                                           first order's function.
=========================================  ==================================================================

Second review
-------------

=====  ========  ==========================================  ==========================================  ==========================================
Id     Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ==========================================
S1     high      A tile completing four emitters on every    Table accesses are posted: the transfer     Bench run ``order`` (a coefficient write
                 two reads, with lines and frames back to    completes at once and TBL_BUSY reports      and a tile read wait while a row of two
                 back, leaves no idle clock for a            completion. The specification states        emitters a clock and more sweeps, and
                 coefficient access, so a waiting APB        that such a frame defers the access to      complete after it while STATUS is polled).
                 transfer would never complete and the       blanking, and that the sequencer sends a
                 enable could not be cleared.                lone emitter away from a lane with an
                                                             access waiting.
S2     high      ``rst_apb_n`` clears the held address and   The held table address and data have no     Bench run ``resets`` (APB reset during a
                 data of a table write whose request is      reset. The configuration crosses by         table write, tables read back; APB reset
                 still in the synchronizer, so entry 0 is    handshake into the pixel domain, so a       in mid-frame; a frame whose ``pix_sof``
                 written with 0; a frame started just after  frame started just after the reset copies   is accepted one clock after and in the
                 the reset copies defaults.                  the old configuration whole.                clock of the fall, checked whole on the
                                                                                                         old configuration).
S3     medium    A configuration written while enabled is    The configuration reaches the pixel domain  Bench run ``edges`` (a frame followed at
                 copied at ``pix_sof`` half old and half     by request and acknowledge into a           once by one of another format and bank),
                 new, since nine bits change on one          pixel-side register, which ``pix_sof``      and the crossings check of the whole
                 ``clk_apb`` edge.                           copies.                                     sign-off.
S4     high      A synchronous clear taken from the reset    The pixel reset synchronizer also gives a   Bench run ``resets``, and the netlist reset
                 synchronizer still changes macro address    fully synchronous reset, used by every      check in the flow (no flop that drives a
                 and enable flops asynchronously when the    flop that drives a macro pin and by the     macro pin has an asynchronous reset).
                 reset asserts, so a write can land at a     registers in its fan-in.
                 mixed address.
S5     high      The end-of-row mark is seen only after the  The outline word gives each row's pair      Bench run ``workload`` (a tile period of
                 tile read, so each tile repeat loses a      count, so the wrap is known before the      four columns, two pairs a repeat) and
                 read, and odd rows share one macro for two  read. Rows are stored as whole pairs from   ``edges`` (padded odd rows).
                 entries, so the prefetch falls behind.      an even entry, odd rows padded with an
                                                             empty entry.
=====  ========  ==========================================  ==========================================  ==========================================

Closure findings
----------------

The closure of the routed design found three faults of the plan's flow that
the two reviews had not. Run numbers are those of the run table.

=====  ========  ==========================================  ==========================================  ==========================================
Id     Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ==========================================
C1     high      An SRAM input has a gate area of only       A diode is placed beside every SRAM input   The sign-off's antenna check of runs 8
                 0.2 um2, so 40 um2 of Metal2 and Metal3 on  that logic drives, before the last global   and 9 (no net over its limit), and the
                 its side of the next via breaks the ratio   route (879 diodes). Tied inputs keep        kit's antenna deck made stricter, run once
                 of 200. Run 6 left lane 0's coefficient     short nets and get none.                    on run 9's layout.
                 address bit 3 at 331, and the router's
                 own check read it at 198, because it
                 counts Metal2 a layer late on a route
                 that drops to Metal1 between two pieces.
C2     medium    The emitter valid registers were placed     The 50 emitter output registers are kept    ``make check-clocks`` with the sign-off's
                 600 um west of the data registers and       in a region at their pins' channel and      parasitics: a window of 0.060 ns in run 8
                 clocked from another branch of the tree,    hang on one clock buffer, under which the   (0.320 ns in run 6).
                 so the emitter ports saw clk_pix over       tree builder balances a subtree of their
                 0.320 ns against the plan's 0.300. A        own.
                 region alone split them in two groups
                 and widened it to 0.46 ns (run 7).
C3     medium    The flow repaired on nominal extracted      The routed stages extract with copies of    ``make compare-extraction``: the 20 worst
                 wires and the sign-off reads 12% more       the rules scaled to 1.12 and 0.88 of        setup endpoints of runs 6 and 8 within
                 capacitance at the slow corner (0.88 at     their capacitance, setup repaired on the    -0.10 to +0.07 ns of the sign-off; the
                 the fast one). The flow read the worst      first and hold on the second, with a        routed setup margin falls from 0.35 to
                 setup endpoints up to 0.34 ns better than   setup margin of 0.05 ns.                    0.05 ns.
                 the sign-off, which cost a 0.35 ns margin
                 of buffers and sizing.
=====  ========  ==========================================  ==========================================  ==========================================

Change order cases
------------------

The two change orders were worked through the frozen netlist and the
specification before their stages were written. Bench runs are those of
the patched copies (``rounding`` with ECO 1, ``expose`` with ECO 2).

=====  ========  ==========================================  ==========================================  ==========================================
Id     Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ==========================================
E1     high      Synthesis of the frozen RTL dropped         The ECO 1 stage restores each lane's        The equivalence proof of each order's
                 ``kernel_sum[7:0]``, which nothing read,    ``kernel_sum[7]`` with its fan-in cone      netlist against its patched RTL (and its
                 so the rounding bit has no flop in the      from the patched netlist, as a new flop on  failure on the netlist before the change),
                 routed design and ECO 1 cannot stay         a clock leaf with a free sink.              and the revision's sign-off.
                 inside the normalize register's cone.
E2     medium    Adding the half bit to the shifted sum at   The rounded sum is one bit wider than the   Bench run ``rounding``: sums at, below and
                 its own width wraps a quotient of 2047.5    shifted one and is clamped after the        above a half of both signs, around 2047.5
                 to -2048.                                   increment.                                  and 2048.5, and the largest and smallest
                                                                                                         sums.
E3     medium    The force crosses into ``clk_pix`` through  The specification bounds it: words          Bench run ``expose``: an assertion judges
                 two flops, so the first forced word can     registered on the first two ``clk_pix``     every word against the last set or clear,
                 come one clock early or late.               edges after the write keep the old          in mid-line, at line starts and in
                                                             setting, the third may have either, the     blanking.
                                                             fourth on have the new one.
E4     low       A write to CTRL also starts the             The specification tells firmware to write   Bench run ``expose`` (CTRL writes in
                 configuration handshake, so a write of      ENABLE and BANK back with their current     mid-frame keep the frame whole).
                 EXPOSE alone could change ENABLE or BANK.   values.
E5     low       The synchronizer has no reset, so           The specification says the force follows    Bench run ``expose`` (``rst_pix_n`` alone
                 ``rst_pix_n`` alone does not clear it.      the bit within the same bound after the     with the bit set, and the bit set as the
                                                             pixel reset; nothing is emitted while the   domain leaves reset). A synchronizer that
                                                             domain is in reset.                         the reset clears cannot be told apart at
                                                                                                         the ports.
E6     medium    The sign-off runs a patched copy's bench    The bench takes ``+cases=DIR``, and the     The revision's bench check, whose runs
                 from the project's root, where it reads     revision's design description names the     read the patched cases (15 of 15 runs);
                 the root's cases, so the revision would     copy's cases. Its writer stops when the     the description's writer stops on a bench
                 be judged on the frozen design's            bench lacks the plusarg.                    without the plusarg.
                 expected values.
=====  ========  ==========================================  ==========================================  ==========================================

Spare-cell cases
----------------

The plan's spare cells for changes in metal only were reviewed before the
spares entered the flow, from the specification and the plan alone, by
working each order through the spares that the plan places. The findings
below, and two found in the first trial of the change stage (M10 and
M11), led to the plan as it stands. The runs named are in the run table.

=====  ========  ==========================================  ==========================================  ==========================================
Id     Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ==========================================
M1     high      "The nearest leaf with a free sink" may be  A leaf counts only if all its loads are     The revision's sign-off: hold at the fast
                 a memory's leaf, clocked 0.45 ns early,     flop clock pins and it reaches the clock    corner in both modes, which times the
                 or a gated leaf, and the synchronizer's     port through buffers and inverters alone.   synchronizer, the joined registers and
                 two stages land on different leaves. A      Each island holds four buffers for hold     their new scan links (run 16).
                 direct flop-to-flop link has about          repair by routing through them. Hold is
                 0.22 ns of hold at the fast corner, so      judged at the changed registers on
                 an early leaf fails it by up to 0.23 ns.    fast-corner wires.
M2     high      ECO 2's force reaches 20 value bits, over   The derivation maps the cone with the       The revision's sign-off: fanout, slew and
                 the fanout limit of 8, and the derivation   kit's fanout limit; the force is copied     capacitance at every corner (run 16).
                 counted no buffer for it.                   through inverters of eight loads or fewer,
                                                             and each island holds four buffers.
M3     medium    "Under 0.1 ns" for a wire in an island      The cone is mapped for 2 ns of logic and    The change stage's slack at the changed
                 holds for few types (an ``o21ai_1`` hop     about 3 ns of wire, and the stage is        registers on extracted wires, and the
                 costs about 0.19 ns), and the cone is       judged by its measured slack against the    revision's sign-off (runs 14 and 16).
                 all spares in series.                       plan's reserves.
M4     medium    The 1.2 to 2 mm wire from ``ctrl_expose``   The crossing is timed under the clock       The revision's crossings and slack checks
                 to the synchronizer is not planned, and a   pair's maximum delay of one pixel period,   (run 16).
                 crossing entry naming ``u_sync_expose``     and the revision's configuration names the
                 cannot match spare instances.               spare flops that the orders use.
M5     medium    A joined spare adds about 16 fF to a        Stated in the plan; the slew of every       The revision's clock slew check at
                 leaf, 30 ps of slew on a ``buf_2`` leaf,    joined leaf is judged at the typical        typical (run 16).
                 over the 150 ps limit from a base at        corner.
                 131 ps.
M6     medium    The synchronizer acts mid-frame, against    None in the plan: ECO 2's patch of the      Bench run ``expose`` (E3 and E4).
                 the frozen interface's copy of CTRL at      interface defines the force outside the
                 each frame.                                 frame copy, with its bound (E3, E4).
M7     low       The spares' share was given as 1.7%; of     Corrected to 2.0% of the standard cells     ``make check-floorplan``: spare totals;
                 the standard cells at freeze it is 1.95%,   at freeze, and the spares are left out of   the README's size row.
                 and by the plan's own definition the        the planned size and counted apart.
                 spares are cells.
M8     low       "One cluster for every 2,500 cells" gives   "Or part of that": rounded up.              ``make check-floorplan``: clusters by
                 22 clusters, not 28.                                                                    unit.
M9     low       The west column's height leaves out the     The plan names the three 10.08 um gaps;     ``make check-floorplan``: channel heights.
                 back-to-back gaps.                          the floorplan check measures the channels
                                                             at 206.3 um.
M10    high      Synthesized whole with the spare types      Only the order's copied cells are mapped    Run 14 (trial builds).
                 alone, the patched design missed the        again onto the spare types, as one cone
                 clock by about 1.3 ns in the classifiers,   timed between registers.
                 and after placement on the spares ECO 1's
                 normalize stage missed by 6.9 ns.
M11    high      Cells of lane 0's cone took lane 1's        Each cell takes a spare in the island of    Run 14 (trial builds).
                 spares, 500 um away, because the island     the register it feeds, the island faces
                 lay on the far side of its registers from   the registers feeding its cone, and the
                 the cone's source registers.                stage trades spares to shorten the nets.
=====  ========  ==========================================  ==========================================  ==========================================

Compact outline cases
---------------------

The plan's compact outline was reviewed from the specification and the
plan alone, after the trials at global route that chose its arrangement
and before its sign-off. Each case below was worked with the kit's
figures. The runs named are in the run table.

=====  ========  ==========================================  ==========================================  ==========================================
Id     Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ==========================================
C1     high      A leaf built to 0.2 ns of slew at the slow  None needed: 135 ps is the base's bar, so   The clock slew check at typical of the
                 corner is about 130 ps at typical, and a    that a joined spare flop stays under the    compact base and of its revision in metal
                 spare flop joined to it adds about 8 ps,    specification's 150 ps. The tree now        only (runs 25 and 27).
                 so the revision would pass 135 ps.          comes to about 63 ps at typical (run 22).
C2     medium    The units of the middle region need about   The plan says where the rest goes:          The placed picture, and the routed
                 0.74 mm2 of cells, and the region holds     channels A to G and the corner south of     result's timing and router check
                 about 0.58 mm2 at the placement density,    the east column, as the placed design       (runs 19 and 25).
                 so far more than the window's flops spill   shows.
                 into the channels.
C3     medium    The plan gives only the global route's      The plan gives the routed setup and hold    Run 25.
                 +0.154 ns for the compact outline.          at sign-off.
C4     medium    At a pitch of 0.48 um the channel holds     None: the flow lays Metal3 and Metal5       The compact outline's routing check
                 330 tracks a layer, not 378, and the        tracks at 0.42 um. The table now counts     (run 25).
                 table leaves out the writes.                the writes and the channel height after
                                                             snapping (383 a layer).
C5     medium    The change orders on all layers are not     None in this release: the derivative is     The README's list of what is not built.
                 built for the compact outline, though an    delivered with its revision in metal
                 order approved before the masks takes       only.
                 them.
C6     low       The plan puts every window flop's shift in  Restated: the loop is the sweep's hold      Slack at the line buffers' address and
                 the one-clock loop, where the Window        decision to the read address and            enable pins in the sign-off (run 25).
                 section delays the shift through three      enables, and its wires reach about 470 um
                 stages, and the address pins lie mid-edge.  into the channels.
C7     low       The macro stack gives channel B at 824.3    None: each macro is moved down onto the     ``make check-floorplan``: pin sides and
                 to 983.0 um, not 814.3 to 975.2 um.         row grid, which the review's stack left     spans.
                                                             out; the flow measures 814.3 to 975.2 um.
C8     low       Back-to-back gaps are 13.5 um in one        Both stated: 10.08 um set, 13.5 um once     ``make check-floorplan``: channel heights.
                 place and 10.08 um in another.              on the row grid.
C9     low       The drop estimate scales by the die's       Re-estimated at about 0.25% from the        The sign-off's drop check (run 25).
                 area, where the middle region's cells are   middle region's density.
                 1.6 times as dense.
C10    low       The port drivers, loads and the tree's      None: the limits give the drivers and       The sign-off's port budgets (run 25).
                 insertion delay are not in the plan.        loads, and the integration notes the
                                                             insertion delays.
C11    low       Only the emitter group has a region and     None: the stream group's registers stand    ``make check-clocks`` and the sign-off's
                 a clock buffer of its own.                  at their pins in the spine.                 port skew (run 25).
C12    high      Found at the first sign-off of the          Each scan input's buffer is kept through    The compact base's electrical and hold
                 compact outline (run 21): repair had taken  every repair.                               checks (run 25).
                 out the buffers of three scan inputs, and
                 hold in shift missed by 0.072 ns at fast.
C13    high      Found at the same sign-off: a clock leaf    The clock of each channel beside the        The compact base's clock slew check
                 joined flops on both sides of a             memories is fed from a buffer at its        (run 25).
                 coefficient memory, and its wire round the  mouth, so no leaf spans a memory.
                 memory reached 178.6 ps at typical.
=====  ========  ==========================================  ==========================================  ==========================================

Clock gating review
-------------------

The clock gating of release 1.3 was reviewed before its RTL was merged, by
reading the plan against the interface document and working concrete cases
through it: the first line after the table load and the first emitter
after a gap, table accesses with the datapath gated, each reset alone in
mid-traffic, ``emit_valid`` with words in flight, scan through gated
flops, the gating checks at both corners, the change orders' flops, and
four-state after reset. The cases that showed no fault are not listed.

=====  ========  ==========================================  ==========================================  ==========================================
Id     Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ==========================================
G1     high      The plan gated ``pix_in``'s head register   ``pix_in`` stays on the free clock (its     The testbench on the merged RTL and on
                 on an accepted beat. With the write guard   input registers are the stream port's, see  both netlists (runs 44 to 48); ``pix_in``
                 holding a line's first beat and the next    G4). The trial that gated it opened the     is unchanged from release 1.2.
                 beat in the skid, the head must load from   head's gate on its real load condition.
                 the skid in a clock with no beat accepted,
                 so the first beat would be written again
                 at word 1.
G2     high      ECO 1 restores the kernel sum's bit CW - 3  The patched RTL clocks that bit on the      The sign-offs of the three revisions (runs
                 in each lane, inside the gated kernel-sum   free clock, apart from the gated kernel     46 to 48), whose equivalence check proves
                 group, while a spare flop in metal only     sum. It takes the same value, because the   each netlist equal to its patched RTL.
                 can join only a free leaf. The revision's   pair sums it adds hold while their gate is
                 netlist would then differ from the patched  closed.
                 RTL in that register's next state.
G3     medium    The sequencer's queue and issue gates took  Enables come from registered state where    The sign-off's slack group in both
                 their enables from the one-clock issue      the loop would feed them. Where a trial     outlines, clock-gating checks included
                 compare, the compact outline's worst path,  keeps a loop-fed enable, the sign-off's     (runs 44 to 48).
                 which must reach the gate earlier than a    clock-gating setup at the slow corner
                 register's data by the gate's lead.         judges it.
G4     medium    Gating the stream's input registers would   ``pix_in`` stays free, giving up about 0.5  The sign-off's port budgets and port skew
                 open their gate from ``pix_valid`` within   mW.                                         (runs 44 to 48).
                 the port's 2.9 ns input budget and split
                 the port group's clock window.
G5     medium    With the test enable high in shift and      None: the interface keeps every gate open   Not covered by scan. The testbench on the
                 capture, a stuck-at-0 fault on a gate's     in test, so that gated flops shift and      RTL and on both netlists (runs 44 to 48).
                 functional enable cannot be tested by       capture like the rest. The functional
                 scan.                                       testbench loads every gated group (a gate
                                                             that never opens fails it).
G6     medium    The room for a joined spare's clock pin     One limit is stated: 150 ps in the          The clock slew check of the revisions in
                 was argued for leaves driven by             specification and 135 ps in the bases, and  metal only (runs 47 and 48).
                 ``sg13g2_buf_8`` or larger, while the tree  a joined spare adds about 15 ps on a leaf
                 is now built with smaller cells toward      driven by ``sg13g2_buf_2``. The sign-off
                 about 110 ps, and the plan named both 135   judges every joined leaf.
                 and 150 ps as the limit.
G7     low       The hold of a gate's enable was argued      The gate's hold is repaired and judged at   The sign-off's hold check at the fast
                 from the enable's flop being clocked no     the fast corner like any other hold path.   corner (runs 44 to 48).
                 earlier than the gate, which the tree's
                 skew of up to 0.36 ns does not ensure.
G8     low       Not every gate enable was traced to a       Every enable comes from registers with a    ``make check-four-state`` in CI and in the
                 register with a reset, and in RTL           reset or from a copy one clock behind one   release run, on the synthesized and routed
                 simulation an unknown enable acts as an     (the line buffers' capture enables), and    netlists.
                 open gate, so the testbench cannot show     the gated data registers are unknown after
                 one.                                        reset anyway.
G9     low       Figures disagreed: the compact outline's    Corrected in the plan.                      The plan's Power section.
                 grid section gave 88.5 mW, the expected
                 savings did not add up to the stated
                 total, and the whole run was called
                 shorter than the frames.
G10    low       The line buffers' write data, gated in      Moot: ``pix_in`` stays free (G1, G4).       The testbench on the merged RTL.
                 ``pix_in``, drives macro pins, against the
                 rule that such registers stay free.
=====  ========  ==========================================  ==========================================  ==========================================

Repair cases
------------

Driving release 1.4 through its ports found three faults of the plan's
sweep queue, tile prefetch and table handshake (P1 to P3). The repaired
sweep queue and prefetch were then reviewed from the requirements and the
plan alone, by working frame lengths, tile rows, windows and broken
frames through them, which found two more (P4 and P5). Three further
cases held no fault: a four-slot queue never takes a fifth sweep, the hold
at a frame's end never deadlocks, and four windows completed on a row's
last read issue at the next sweep's first read. Release 1.5 driven the
same way showed four faults of the tile walk and the sweep (P6 to P9).
Their repair was reviewed from the requirements and the plan alone, by
working rows without emitters, colour-3 runs, dense rows to the line's
end, one-repetition rows and broken frames through it, and by driving
the block through its ports with those cases and with 197 random tiles
that meet the lattice rule. That review found no fault in the repair,
and one in the interface's read time after a change of line length
(P10).

=====  ========  ==========================================  ==========================================  ==========================================
Id     Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ==========================================
P1     high      A frame of five 4-beat lines ends while     The end's two rows enter the sweep queue    Repair run ``sweep_queue`` (4-beat lines,
                 its row 0 still sweeps and rows 1 and 2     only when it has room for both, with their  short lines 3 and 4, a 128-entry tile
                 wait. Its line 4 overwrites no buffer of    own copy of the frame's configuration, and  row), and the RTL's assertion on the sweep
                 its own rows, so the write guard let it     every line start is held meanwhile.         queue.
                 in, and the end's two rows made five
                 sweeps for four slots, overwrote the
                 running sweep and hung the stream.
P2     high      A window starting off the tile grid (FIRST  A new sweep reads on to the read of its     Repair run ``tile_rate`` (FIRST 15, 7, 11
                 15, P = 16, an emitter in every column)     FIRST column before any entry of its row    and 31, LAST 37 and 197).
                 held each sweep at its second read while    is queued. The final repetition stops at
                 the prefetch read the pairs left of FIRST.  the last pair that the row's first
                 A window ending inside a tile period (LAST  repetition found at or before LAST modulo
                 37) waited for the first entry past LAST    P.
                 to land before the next row's prefetch
                 began. ``pix_ready`` fell for 135 and 27
                 clocks.
P3     high      ``rst_apb_n`` alone while a table write     The pixel side drops a waiting access and   Repair run ``apb_reset_table`` (a write
                 waits for the traffic. The pixel side kept  its acknowledge on the synchronized APB     and a read as the first command after the
                 the old access, and its acknowledge ended   reset and starts none during it. An access  reset).
                 the next command, so a write was lost and   that its owner has taken completes without
                 a read returned a word of another memory.   an acknowledge.
P4     medium    The prefetch reads one pair a clock,        None in the RTL. The lattice rule counts    Repair run ``tile_rate_empty``, whose tile
                 skipped entries included, and the lattice   every entry that a row reads from its base  breaks the rule as stated and which fails
                 rule counted emitters only. With every odd  column on, colour 3 included, except a      (237 clocks).
                 entry of colour 3 it needs two reads for    row's one pad entry.
                 each read of the sweep (``pix_ready`` low
                 for 252 clocks), and entries left of FIRST
                 cost the same (two entries at each offset
                 0 to 61 with FIRST 62).
P5     medium    A row held in one tile repetition (P = 64,  None in the RTL. The lattice rule also      Repair run ``tile_rate_one_repetition``,
                 16-beat lines, LAST 31, entries after       counts, in a row held in one repetition by  whose tile breaks the rule as stated and
                 LAST) is complete only when its first       LAST or by the line's end, the entries of   which fails (29 clocks).
                 entry past LAST lands, three clocks after   up to four pairs after its last emitter.
                 its read. Each row then costs about four
                 prefetch reads more than its sweep has,
                 and ``pix_ready`` fell for 33 clocks over
                 two frames of eight lines. The line's end
                 holds a row in one repetition in the same
                 way (LAST 511).
P6     high      A row whose tile row holds only colour-3    Each sweep slot keeps the completing read   Repair run ``tile_rate_colour3`` (odd rows
                 entries (P = 4, 256-beat lines, FIRST 0,    of the last entry of its row that landed,   of colour 3 alone, and colour-3 runs
                 LAST 511) queues no entry, so its sweep     skipped entries included. With no entry of  between emitters), also a bench run of the
                 waited at its first reads until the whole   its row queued, the sweep reads on up to    sign-off.
                 row was fetched. ``pix_ready`` fell for     that read, since offsets do not decrease.
                 1,512 clocks over two frames. A short run
                 of colour-3 entries between two emitters
                 cost the same (26 clocks with P = 32).
P7     high      A row whose fetch reads a pair for every    The emitter queue holds sixteen entries.    Repair run ``tile_rate_dense_end``
                 read and ends inside its last tile period   The walk stops only while nine or more      (255-beat lines with LAST 508, 23-beat
                 (255-beat lines, P = 4, offsets 0, 2, 2,    entries wait, which complete at least       lines with LAST 44 and 45).
                 2, LAST 508) took a clock more than its     three reads ahead of the sweep, and it
                 reads, because its last pair landed after   keeps that lead through dense rows and
                 the sweep's last read. With six of the      into the next row.
                 queue's eight entries kept for pairs in
                 flight, the walk led the sweep by about
                 one read. ``pix_ready`` fell for 28 clocks
                 over two frames, and for 8 with 23-beat
                 lines.
P8     high      A dense row after a row whose eight         As P7. The dense row's walk starts in the   Repair run ``tile_rate_after_full_queue``
                 emitters all wait at its end (FIRST 501,    clock after the older row's last read and   (256- and 20-beat lines).
                 LAST 509). They filled the queue, the       fills the room that the older row's
                 dense row's walk read its first pair a      emitters leave as they issue.
                 clock or two before its sweep began, and
                 the sweep held at its second read.
                 ``pix_ready`` fell for 10 clocks over
                 three frames, with 256- and 20-beat lines.
P9     high      An emitter left 21 clocks after the         As P7.                                      Repair run ``emitter_latency`` with the
                 promised time of the read that completes                                                latency probe, which also times every
                 its window (row 1 completes three and four                                              emitter from its read's promised edge, two
                 windows on alternate reads from read 89                                                 clocks after the beat, against 20 clocks.
                 on, a pair a read). Its entry landed two
                 clocks after the read, the sweep held, and
                 every hold added a clock, up to 24 by read
                 113.
P10    low       Back-to-back frames that alternate          None in the RTL, since every emitter is     The review's run with the latency probe
                 128-beat and 16-beat lines. Row 0 of a      right and in order and leaves within 19     (five frames), and runs from 128 to 64
                 16-beat frame is swept only after the last  clocks of its read. The interface now       beats (64 clocks late) and from 16 to 128
                 row of the frame before, and the first two  states that the read time holds while       beats (on time). None is among the
                 beats of its line 3 are accepted before     LINE_BEATS stays the same or grows, and     project's cases.
                 ``pix_ready`` falls. Its reads 0 and 1      how late the reads are after a change to a
                 were made 112 clocks after the edge that    shorter one.
                 the interface promised, and their emitters
                 left 130 and 131 clocks after it. Release
                 1.5's RTL does the same.
=====  ========  ==========================================  ==========================================  ==========================================
