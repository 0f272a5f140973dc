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
at the slow corner, with the sign-off's extracted parasitics of the
frozen layout (run 6 of the run table), are:

==============  ==================  =======================================
Clock           Sinks               Insertion delay, least / mean / most
==============  ==================  =======================================
``clk_pix``     8,650 flops         1.93 / 2.06 / 2.40 ns
``clk_pix``     13 memories         1.23 / 1.51 / 1.75 ns
``clk_apb``     315 flops           0.80 / 0.85 / 0.87 ns
==============  ==================  =======================================

Balance the chip's trees to the flops' mean. The memories are clocked
ahead of the flops on purpose, to give their read data more of the
period.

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

Test
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to
6 on ``clk_pix`` and chain 7 on ``clk_apb``. In test mode
(``scan_mode`` = 1) both reset synchronizers are bypassed and the
memories are held disabled, so memory contents are not tested by scan.
With ``scan_en`` = 1 every clock gate is open.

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
