// Under-display-camera pixel remapper

module udc_remap
  import udc_pkg::*;
(
  input  logic [59:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_eol,
  output logic        pix_ready,

  output logic [47:0] emit_data,
  output logic [1:0]  emit_valid,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // The chains are stitched after synthesis.
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out,

  input  logic        clk_pix,
  // verilator lint_off SYNCASYNCNET
  // Each reset feeds both synchronizers of its domain.
  input  logic        rst_pix_n,
  input  logic        clk_apb,
  input  logic        rst_apb_n
  // verilator lint_on SYNCASYNCNET
);

  // ---------------------------------------------------------------------
  // test enable of every clock gate: open in scan shift and in test mode

  logic gate_test_en;

  assign gate_test_en = scan_mode | scan_en;

  // ---------------------------------------------------------------------
  // resets

  logic rst_pix_async_n;
  logic rst_pix_sync_n;
  // verilator lint_off SYNCASYNCNET
  // The APB reset also crosses to the pixel side as a level.
  logic rst_apb_async_n;
  // verilator lint_on SYNCASYNCNET
  logic pix_reset_active;

  reset_sync u_rst_pix (
    .clk         (clk_pix),
    .rst_n       (rst_pix_n),
    .scan_mode   (scan_mode),
    .rst_async_n (rst_pix_async_n),
    .rst_sync_n  (rst_pix_sync_n)
  );

  // The APB side has no macro in its fan-in, so it takes only the reset
  // with asynchronous assertion.
  reset_sync u_rst_apb (
    .clk         (clk_apb),
    .rst_n       (rst_apb_n),
    .scan_mode   (scan_mode),
    .rst_async_n (rst_apb_async_n),
    // verilator lint_off PINCONNECTEMPTY
    .rst_sync_n  ()
    // verilator lint_on PINCONNECTEMPTY
  );

  // pixel domain in reset, a register ahead of the crossing
  always_ff @(posedge clk_pix or negedge rst_pix_async_n) begin
    if (!rst_pix_async_n) begin
      pix_reset_active <= 1'b1;
    end else begin
      pix_reset_active <= ~rst_pix_sync_n;
    end
  end

  // ---------------------------------------------------------------------
  // APB registers and the pixel end of the crossings

  logic        cfg_req;
  logic        cfg_snap_enable;
  logic        cfg_snap_bank;
  logic [7:0]  cfg_snap_beats_m1;
  logic [8:0]  cfg_snap_lines_m1;
  logic [2:0]  cfg_snap_tile_shift;
  logic        cfg_ack;
  logic        tbl_req;
  logic        tbl_hold_write;
  logic [1:0]  tbl_hold_table;
  logic [8:0]  tbl_hold_index;
  logic [63:0] tbl_hold_wdata;
  logic        tbl_ack;
  logic [63:0] tbl_hold_rdata;
  logic        flag_short_line;
  logic        flag_long_line;
  logic        flag_broken_frame;

  logic        cfg_enable;
  logic        cfg_bank;
  logic [7:0]  cfg_beats_m1;
  logic [8:0]  cfg_lines_m1;
  logic [2:0]  cfg_tile_shift;
  logic        seq_tbl_req;
  logic        seq_tbl_write;
  logic        seq_tbl_select;
  logic [8:0]  seq_tbl_index;
  logic [63:0] seq_tbl_wdata;
  logic        seq_tbl_done;
  logic [63:0] seq_tbl_rdata;
  logic [1:0]  coef_tbl_req;
  logic        coef_tbl_write;
  logic        coef_tbl_select;
  logic [8:0]  coef_tbl_index;
  logic [63:0] coef_tbl_wdata;
  logic [1:0]  coef_tbl_done;
  logic [63:0] coef_tbl_rdata_0;
  logic [63:0] coef_tbl_rdata_1;
  logic [1:0]  coef_waiting;

  apb_regs u_apb_regs (
    .clk_apb             (clk_apb),
    .rst_apb_async_n     (rst_apb_async_n),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .cfg_req             (cfg_req),
    .cfg_snap_enable     (cfg_snap_enable),
    .cfg_snap_bank       (cfg_snap_bank),
    .cfg_snap_beats_m1   (cfg_snap_beats_m1),
    .cfg_snap_lines_m1   (cfg_snap_lines_m1),
    .cfg_snap_tile_shift (cfg_snap_tile_shift),
    .cfg_ack             (cfg_ack),
    .tbl_req             (tbl_req),
    .tbl_hold_write      (tbl_hold_write),
    .tbl_hold_table      (tbl_hold_table),
    .tbl_hold_index      (tbl_hold_index),
    .tbl_hold_wdata      (tbl_hold_wdata),
    .tbl_ack             (tbl_ack),
    .tbl_hold_rdata      (tbl_hold_rdata),
    .pix_reset_active    (pix_reset_active),
    .flag_short_line     (flag_short_line),
    .flag_long_line      (flag_long_line),
    .flag_broken_frame   (flag_broken_frame)
  );

  table_port u_table_port (
    .clk_pix             (clk_pix),
    .rst_sync_n          (rst_pix_sync_n),
    .rst_apb_n           (rst_apb_async_n),
    .cfg_req             (cfg_req),
    .cfg_snap_enable     (cfg_snap_enable),
    .cfg_snap_bank       (cfg_snap_bank),
    .cfg_snap_beats_m1   (cfg_snap_beats_m1),
    .cfg_snap_lines_m1   (cfg_snap_lines_m1),
    .cfg_snap_tile_shift (cfg_snap_tile_shift),
    .cfg_ack             (cfg_ack),
    .cfg_enable          (cfg_enable),
    .cfg_bank            (cfg_bank),
    .cfg_beats_m1        (cfg_beats_m1),
    .cfg_lines_m1        (cfg_lines_m1),
    .cfg_tile_shift      (cfg_tile_shift),
    .tbl_req             (tbl_req),
    .tbl_hold_write      (tbl_hold_write),
    .tbl_hold_table      (tbl_hold_table),
    .tbl_hold_index      (tbl_hold_index),
    .tbl_hold_wdata      (tbl_hold_wdata),
    .tbl_ack             (tbl_ack),
    .tbl_hold_rdata      (tbl_hold_rdata),
    .seq_tbl_req         (seq_tbl_req),
    .seq_tbl_write       (seq_tbl_write),
    .seq_tbl_select      (seq_tbl_select),
    .seq_tbl_index       (seq_tbl_index),
    .seq_tbl_wdata       (seq_tbl_wdata),
    .seq_tbl_done        (seq_tbl_done),
    .seq_tbl_rdata       (seq_tbl_rdata),
    .coef_tbl_req        (coef_tbl_req),
    .coef_tbl_write      (coef_tbl_write),
    .coef_tbl_select     (coef_tbl_select),
    .coef_tbl_index      (coef_tbl_index),
    .coef_tbl_wdata      (coef_tbl_wdata),
    .coef_tbl_done       (coef_tbl_done),
    .coef_tbl_rdata_0    (coef_tbl_rdata_0),
    .coef_tbl_rdata_1    (coef_tbl_rdata_1),
    .coef_waiting        (coef_waiting)
  );

  // ---------------------------------------------------------------------
  // input stream, line buffers and sequencer

  logic            wr_en;
  logic [2:0]      wr_buffer;
  logic [7:0]      wr_addr;
  logic [63:0]     wr_data;
  logic            frame_start;
  logic [7:0]      frame_beats_m1;
  logic [8:0]      frame_lines_m1;
  logic [2:0]      frame_tile_shift;
  logic            frame_bank;
  logic            line_start;
  logic [8:0]      line_number;
  logic [2:0]      line_buffer;
  logic            frame_end;
  logic            frame_abort;
  logic [4:0]      buffer_busy;
  logic [4:0]      rd_en;
  logic [7:0]      rd_addr;
  logic [4:0][63:0] rd_data;
  logic            read_strobe;
  logic [3:0][2:0] read_map;
  issue_t [1:0]    issue;

  pix_in u_pix_in (
    .clk               (clk_pix),
    .test_en           (gate_test_en),
    .rst_async_n       (rst_pix_async_n),
    .rst_sync_n        (rst_pix_sync_n),
    .pix_data          (pix_data),
    .pix_valid         (pix_valid),
    .pix_sof           (pix_sof),
    .pix_eol           (pix_eol),
    .pix_ready         (pix_ready),
    .cfg_enable        (cfg_enable),
    .cfg_bank          (cfg_bank),
    .cfg_beats_m1      (cfg_beats_m1),
    .cfg_lines_m1      (cfg_lines_m1),
    .cfg_tile_shift    (cfg_tile_shift),
    .wr_en             (wr_en),
    .wr_buffer         (wr_buffer),
    .wr_addr           (wr_addr),
    .wr_data           (wr_data),
    .frame_start       (frame_start),
    .frame_beats_m1    (frame_beats_m1),
    .frame_lines_m1    (frame_lines_m1),
    .frame_tile_shift  (frame_tile_shift),
    .frame_bank        (frame_bank),
    .line_start        (line_start),
    .line_number       (line_number),
    .line_buffer       (line_buffer),
    .frame_end         (frame_end),
    .frame_abort       (frame_abort),
    .buffer_busy       (buffer_busy),
    .flag_short_line   (flag_short_line),
    .flag_long_line    (flag_long_line),
    .flag_broken_frame (flag_broken_frame)
  );

  lbuf_bank u_lbuf_bank (
    .clk       (clk_pix),
    .test_en   (gate_test_en),
    .scan_mode (scan_mode),
    .wr_en     (wr_en),
    .wr_buffer (wr_buffer),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data)
  );

  lattice_seq u_lattice_seq (
    .clk              (clk_pix),
    .test_en          (gate_test_en),
    .rst_sync_n       (rst_pix_sync_n),
    .scan_mode        (scan_mode),
    .frame_start      (frame_start),
    .frame_beats_m1   (frame_beats_m1),
    .frame_lines_m1   (frame_lines_m1),
    .frame_tile_shift (frame_tile_shift),
    .frame_bank       (frame_bank),
    .line_start       (line_start),
    .line_number      (line_number),
    .line_buffer      (line_buffer),
    .frame_end        (frame_end),
    .frame_abort      (frame_abort),
    .buffer_busy      (buffer_busy),
    .rd_en            (rd_en),
    .rd_addr          (rd_addr),
    .read_strobe      (read_strobe),
    .read_map         (read_map),
    .issue            (issue),
    .coef_waiting     (coef_waiting),
    .tbl_req          (seq_tbl_req),
    .tbl_write        (seq_tbl_write),
    .tbl_select       (seq_tbl_select),
    .tbl_index        (seq_tbl_index),
    .tbl_wdata        (seq_tbl_wdata),
    .tbl_done         (seq_tbl_done),
    .tbl_rdata        (seq_tbl_rdata)
  );

  // ---------------------------------------------------------------------
  // window and the two lanes

  logic [1:0]                    lane_valid;
  emitter_t [1:0]                lane_emitter;
  logic [1:0][TAPS*PIX_W-1:0]    lane_taps;
  logic [1:0][16*PIX_W-1:0]      lane_luma;
  logic [1:0][PIX_W-1:0]         lane_nearest;

  window u_window (
    .clk          (clk_pix),
    .test_en      (gate_test_en),
    .rst_sync_n   (rst_pix_sync_n),
    .rd_data      (rd_data),
    .read_strobe  (read_strobe),
    .read_map     (read_map),
    .issue        (issue),
    .lane_valid   (lane_valid),
    .lane_emitter (lane_emitter),
    .lane_taps    (lane_taps),
    .lane_luma    (lane_luma),
    .lane_nearest (lane_nearest)
  );

  logic [1:0]                    class_valid;
  emitter_t [1:0]                class_emitter;
  logic [1:0][TAPS*PIX_W-1:0]    class_taps;
  logic [1:0][PIX_W-1:0]         class_nearest;
  logic [1:0][2:0]               class_direction;
  logic [1:0]                    coef_valid;
  emitter_t [1:0]                coef_emitter;
  logic [1:0][TAPS*PIX_W-1:0]    coef_taps;
  logic [1:0][PIX_W-1:0]         coef_nearest;
  logic [1:0][TAPS*CW-1:0]       coef_coefs;
  logic [1:0]                    kernel_valid;
  emitter_t [1:0]                kernel_emitter;
  logic [1:0][PIX_W-1:0]         kernel_nearest;
  logic signed [11:0]            kernel_value_0;
  logic signed [11:0]            kernel_value_1;
  logic [1:0][WORD_W-1:0]        lane_word;

  classifier u_class_0 (
    .clk           (clk_pix),
    .test_en       (gate_test_en),
    .rst_sync_n    (rst_pix_sync_n),
    .in_valid      (lane_valid[0]),
    .in_emitter    (lane_emitter[0]),
    .in_taps       (lane_taps[0]),
    .in_luma       (lane_luma[0]),
    .in_nearest    (lane_nearest[0]),
    .out_valid     (class_valid[0]),
    .out_emitter   (class_emitter[0]),
    .out_taps      (class_taps[0]),
    .out_nearest   (class_nearest[0]),
    .out_direction (class_direction[0])
  );

  classifier u_class_1 (
    .clk           (clk_pix),
    .test_en       (gate_test_en),
    .rst_sync_n    (rst_pix_sync_n),
    .in_valid      (lane_valid[1]),
    .in_emitter    (lane_emitter[1]),
    .in_taps       (lane_taps[1]),
    .in_luma       (lane_luma[1]),
    .in_nearest    (lane_nearest[1]),
    .out_valid     (class_valid[1]),
    .out_emitter   (class_emitter[1]),
    .out_taps      (class_taps[1]),
    .out_nearest   (class_nearest[1]),
    .out_direction (class_direction[1])
  );

  coef_bank #(.LANE(0)) u_coef_bank_0 (
    .clk          (clk_pix),
    .test_en      (gate_test_en),
    .rst_sync_n   (rst_pix_sync_n),
    .scan_mode    (scan_mode),
    .in_valid     (class_valid[0]),
    .in_emitter   (class_emitter[0]),
    .in_taps      (class_taps[0]),
    .in_nearest   (class_nearest[0]),
    .in_direction (class_direction[0]),
    .out_valid    (coef_valid[0]),
    .out_emitter  (coef_emitter[0]),
    .out_taps     (coef_taps[0]),
    .out_nearest  (coef_nearest[0]),
    .out_coefs    (coef_coefs[0]),
    .tbl_req      (coef_tbl_req[0]),
    .tbl_write    (coef_tbl_write),
    .tbl_select   (coef_tbl_select),
    .tbl_index    (coef_tbl_index),
    .tbl_wdata    (coef_tbl_wdata),
    .tbl_done     (coef_tbl_done[0]),
    .tbl_rdata    (coef_tbl_rdata_0)
  );

  coef_bank #(.LANE(1)) u_coef_bank_1 (
    .clk          (clk_pix),
    .test_en      (gate_test_en),
    .rst_sync_n   (rst_pix_sync_n),
    .scan_mode    (scan_mode),
    .in_valid     (class_valid[1]),
    .in_emitter   (class_emitter[1]),
    .in_taps      (class_taps[1]),
    .in_nearest   (class_nearest[1]),
    .in_direction (class_direction[1]),
    .out_valid    (coef_valid[1]),
    .out_emitter  (coef_emitter[1]),
    .out_taps     (coef_taps[1]),
    .out_nearest  (coef_nearest[1]),
    .out_coefs    (coef_coefs[1]),
    .tbl_req      (coef_tbl_req[1]),
    .tbl_write    (coef_tbl_write),
    .tbl_select   (coef_tbl_select),
    .tbl_index    (coef_tbl_index),
    .tbl_wdata    (coef_tbl_wdata),
    .tbl_done     (coef_tbl_done[1]),
    .tbl_rdata    (coef_tbl_rdata_1)
  );

  kernel_lane u_lane_0 (
    .clk         (clk_pix),
    .test_en     (gate_test_en),
    .rst_async_n (rst_pix_async_n),
    .in_valid    (coef_valid[0]),
    .in_emitter  (coef_emitter[0]),
    .in_taps     (coef_taps[0]),
    .in_nearest  (coef_nearest[0]),
    .in_coefs    (coef_coefs[0]),
    .out_valid   (kernel_valid[0]),
    .out_emitter (kernel_emitter[0]),
    .out_nearest (kernel_nearest[0]),
    .out_kernel  (kernel_value_0)
  );

  kernel_lane u_lane_1 (
    .clk         (clk_pix),
    .test_en     (gate_test_en),
    .rst_async_n (rst_pix_async_n),
    .in_valid    (coef_valid[1]),
    .in_emitter  (coef_emitter[1]),
    .in_taps     (coef_taps[1]),
    .in_nearest  (coef_nearest[1]),
    .in_coefs    (coef_coefs[1]),
    .out_valid   (kernel_valid[1]),
    .out_emitter (kernel_emitter[1]),
    .out_nearest (kernel_nearest[1]),
    .out_kernel  (kernel_value_1)
  );

  emit_stage u_emit_0 (
    .clk         (clk_pix),
    .test_en     (gate_test_en),
    .rst_async_n (rst_pix_async_n),
    .in_valid    (kernel_valid[0]),
    .in_emitter  (kernel_emitter[0]),
    .in_nearest  (kernel_nearest[0]),
    .in_kernel   (kernel_value_0),
    .emit_valid  (emit_valid[0]),
    .emit_data   (lane_word[0])
  );

  emit_stage u_emit_1 (
    .clk         (clk_pix),
    .test_en     (gate_test_en),
    .rst_async_n (rst_pix_async_n),
    .in_valid    (kernel_valid[1]),
    .in_emitter  (kernel_emitter[1]),
    .in_nearest  (kernel_nearest[1]),
    .in_kernel   (kernel_value_1),
    .emit_valid  (emit_valid[1]),
    .emit_data   (lane_word[1])
  );

  assign emit_data = {lane_word[1], lane_word[0]};
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------
  // checks

  // Fourteen edges from the lane bundle to the output register keep every
  // emitter within the specification's 20 clocks of its completing read.
  logic [4:0] reset_age;

  always_ff @(posedge clk_pix or negedge rst_pix_async_n) begin
    if (!rst_pix_async_n) begin
      reset_age <= 5'd0;
    end else if (!rst_pix_sync_n) begin
      reset_age <= 5'd0;
    end else if (reset_age != 5'd31) begin
      reset_age <= reset_age + 5'd1;
    end
  end

  always_ff @(posedge clk_pix) begin
    if (rst_pix_sync_n && reset_age == 5'd31) begin
      // verilator lint_off TICKCOUNT
      assert (emit_valid == $past(lane_valid, 14))
        else $error("udc_remap: lane bundle to emitter output is not 14 clocks");
      // verilator lint_on TICKCOUNT
    end
  end

endmodule
