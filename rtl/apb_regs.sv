// APB3 registers

module apb_regs (
  input  logic        clk_apb,
  input  logic        rst_apb_async_n,

  input  logic        apb_psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // configuration handshake
  output logic        cfg_req,
  output logic        cfg_snap_enable,
  output logic        cfg_snap_bank,
  output logic [7:0]  cfg_snap_beats_m1,
  output logic [8:0]  cfg_snap_lines_m1,
  output logic [2:0]  cfg_snap_tile_shift,
  input  logic        cfg_ack,

  // table access handshake
  output logic        tbl_req,
  output logic        tbl_hold_write,
  output logic [1:0]  tbl_hold_table,
  output logic [8:0]  tbl_hold_index,
  output logic [63:0] tbl_hold_wdata,
  input  logic        tbl_ack,
  input  logic [63:0] tbl_hold_rdata,

  // pixel-domain levels, not yet synchronized
  input  logic        pix_reset_active,
  input  logic        flag_short_line,
  input  logic        flag_long_line,
  input  logic        flag_broken_frame
);

  // word addresses
  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_FORMAT = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_TBL_ADDR = 10'h004;
  localparam logic [9:0] WORD_TBL_WDATA0 = 10'h005;
  localparam logic [9:0] WORD_TBL_WDATA1 = 10'h006;
  localparam logic [9:0] WORD_TBL_CMD = 10'h007;
  localparam logic [9:0] WORD_TBL_RDATA0 = 10'h008;
  localparam logic [9:0] WORD_TBL_RDATA1 = 10'h009;

  // table commands
  localparam logic [31:0] COMMAND_WRITE = 32'd1;
  localparam logic [31:0] COMMAND_READ = 32'd2;

  // synchronizers
  logic cfg_ack_synced;
  logic tbl_ack_synced;
  logic pix_reset_synced;
  logic short_line_synced;
  logic long_line_synced;
  logic broken_frame_synced;

  sync_2ff u_sync_cfg_ack (
    .clk (clk_apb),
    .d   (cfg_ack),
    .q   (cfg_ack_synced)
  );

  sync_2ff u_sync_tbl_ack (
    .clk (clk_apb),
    .d   (tbl_ack),
    .q   (tbl_ack_synced)
  );

  sync_2ff u_sync_pix_reset (
    .clk (clk_apb),
    .d   (pix_reset_active),
    .q   (pix_reset_synced)
  );

  sync_2ff u_sync_short_line (
    .clk (clk_apb),
    .d   (flag_short_line),
    .q   (short_line_synced)
  );

  sync_2ff u_sync_long_line (
    .clk (clk_apb),
    .d   (flag_long_line),
    .q   (long_line_synced)
  );

  sync_2ff u_sync_broken_frame (
    .clk (clk_apb),
    .d   (flag_broken_frame),
    .q   (broken_frame_synced)
  );

  // transfer decode
  // A transfer is answered in the clock after psel rises, so the access
  // phase itself needs no decode. One that began in reset is answered in
  // the first clock after it.
  logic [9:0] word;
  logic       access;
  logic       write;
  logic       read;
  logic       mapped;
  logic       tbl_busy;
  logic       command_load;
  logic       command_refused;
  logic       command_accepted;
  logic       config_written;

  assign word = apb_paddr[11:2];
  assign access = apb_psel && !apb_pready;
  assign write = access && apb_pwrite;
  assign read = access && !apb_pwrite;
  assign tbl_busy = command_load || tbl_req || tbl_ack_synced;

  always_comb begin
    case (word)
      WORD_CTRL,
      WORD_FORMAT,
      WORD_STATUS,
      WORD_TBL_ADDR,
      WORD_TBL_WDATA0,
      WORD_TBL_WDATA1,
      WORD_TBL_CMD,
      WORD_TBL_RDATA0,
      WORD_TBL_RDATA1: mapped = 1'b1;
      default:         mapped = 1'b0;
    endcase
  end

  assign command_refused = apb_pwrite && word == WORD_TBL_CMD
                           && (tbl_busy || pix_reset_synced
                               || (apb_pwdata != COMMAND_WRITE && apb_pwdata != COMMAND_READ));
  assign command_accepted = write && word == WORD_TBL_CMD && !command_refused;
  assign config_written = write && (word == WORD_CTRL || word == WORD_FORMAT);

  // registers
  logic        ctrl_enable;
  logic        ctrl_bank;
  logic [7:0]  format_beats_m1;
  logic [8:0]  format_lines_m1;
  logic [2:0]  format_tile_shift;
  logic [8:0]  tbl_index;
  logic [1:0]  tbl_table;
  logic [31:0] tbl_wdata0;
  logic [31:0] tbl_wdata1;
  logic [31:0] tbl_rdata0;
  logic [31:0] tbl_rdata1;
  logic        tbl_error;

  always_ff @(posedge clk_apb or negedge rst_apb_async_n) begin
    if (!rst_apb_async_n) begin
      ctrl_enable <= 1'b0;
      ctrl_bank <= 1'b0;
      format_beats_m1 <= 8'hff;
      format_lines_m1 <= 9'h1ff;
      format_tile_shift <= 3'd4;
      tbl_index <= '0;
      tbl_table <= '0;
      tbl_wdata0 <= '0;
      tbl_wdata1 <= '0;
    end else if (write) begin
      case (word)
        WORD_CTRL: begin
          ctrl_enable <= apb_pwdata[0];
          ctrl_bank <= apb_pwdata[1];
        end
        WORD_FORMAT: begin
          format_beats_m1 <= apb_pwdata[7:0];
          format_lines_m1 <= apb_pwdata[24:16];
          format_tile_shift <= apb_pwdata[30:28];
        end
        WORD_TBL_ADDR: begin
          tbl_index <= apb_pwdata[8:0];
          tbl_table <= apb_pwdata[13:12];
        end
        WORD_TBL_WDATA0: tbl_wdata0 <= apb_pwdata;
        WORD_TBL_WDATA1: tbl_wdata1 <= apb_pwdata;
        default: ;
      endcase
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (word)
      WORD_CTRL:       read_value = {30'd0, ctrl_bank, ctrl_enable};
      WORD_FORMAT:     read_value = {1'b0, format_tile_shift, 3'd0, format_lines_m1,
                                     8'd0, format_beats_m1};
      WORD_STATUS:     read_value = {21'd0, broken_frame_synced, long_line_synced,
                                     short_line_synced, 5'd0, pix_reset_synced,
                                     tbl_error, tbl_busy};
      WORD_TBL_ADDR:   read_value = {18'd0, tbl_table, 3'd0, tbl_index};
      WORD_TBL_WDATA0: read_value = tbl_wdata0;
      WORD_TBL_WDATA1: read_value = tbl_wdata1;
      WORD_TBL_RDATA0: read_value = tbl_rdata0;
      WORD_TBL_RDATA1: read_value = tbl_rdata1;
      default:         read_value = '0;
    endcase
  end

  // transfer response
  always_ff @(posedge clk_apb or negedge rst_apb_async_n) begin
    if (!rst_apb_async_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= access;
      apb_pslverr <= access && (!mapped || command_refused);
      apb_prdata <= read ? read_value : '0;
    end
  end

  // configuration handshake
  // After a reset the request waits for the acknowledge to be low, since
  // the pixel side may still be finishing a handshake begun before it.
  logic cfg_pending;
  logic cfg_release;
  logic cfg_start;

  assign cfg_start = cfg_pending && !cfg_req && !cfg_release;

  always_ff @(posedge clk_apb or negedge rst_apb_async_n) begin
    if (!rst_apb_async_n) begin
      cfg_pending <= 1'b1;
      cfg_req <= 1'b0;
      cfg_release <= 1'b1;
    end else begin
      if (config_written) begin
        cfg_pending <= 1'b1;
      end else if (cfg_start) begin
        cfg_pending <= 1'b0;
      end

      if (cfg_start) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_synced) begin
        cfg_req <= 1'b0;
      end

      if (cfg_req && cfg_ack_synced) begin
        cfg_release <= 1'b1;
      end else if (!cfg_ack_synced) begin
        cfg_release <= 1'b0;
      end
    end
  end

  // configuration snapshot
  always_ff @(posedge clk_apb) begin
    if (cfg_start) begin
      cfg_snap_enable <= ctrl_enable;
      cfg_snap_bank <= ctrl_bank;
      cfg_snap_beats_m1 <= format_beats_m1;
      cfg_snap_lines_m1 <= format_lines_m1;
      cfg_snap_tile_shift <= format_tile_shift;
    end
  end

  // table command
  // The held registers have no reset, so they load one clock after the
  // transfer from a strobe that the reset holds low. A transfer held
  // through the reset then can't change them while the pixel side copies.
  logic command_write;

  always_ff @(posedge clk_apb or negedge rst_apb_async_n) begin
    if (!rst_apb_async_n) begin
      command_load <= 1'b0;
      command_write <= 1'b0;
    end else begin
      command_load <= command_accepted;
      if (command_accepted) begin
        command_write <= apb_pwdata == COMMAND_WRITE;
      end
    end
  end

  // held access
  always_ff @(posedge clk_apb) begin
    if (command_load) begin
      tbl_hold_write <= command_write;
      tbl_hold_table <= tbl_table;
      tbl_hold_index <= tbl_index;
      tbl_hold_wdata <= {tbl_wdata1, tbl_wdata0};
    end
  end

  // table access handshake
  // A pixel reset seen after the command was taken ends the access with an
  // error. It is kept from the command on, since a short reset can show
  // for a single clock before the request rises.
  logic pix_reset_seen;

  always_ff @(posedge clk_apb or negedge rst_apb_async_n) begin
    if (!rst_apb_async_n) begin
      pix_reset_seen <= 1'b0;
    end else if (command_accepted) begin
      pix_reset_seen <= 1'b0;
    end else if (pix_reset_synced) begin
      pix_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_apb or negedge rst_apb_async_n) begin
    if (!rst_apb_async_n) begin
      tbl_req <= 1'b0;
      tbl_error <= 1'b0;
      tbl_rdata0 <= '0;
      tbl_rdata1 <= '0;
    end else if (command_load) begin
      tbl_req <= 1'b1;
      tbl_error <= 1'b0;
    end else if (tbl_req && tbl_ack_synced) begin
      tbl_req <= 1'b0;
      if (!tbl_hold_write) begin
        tbl_rdata0 <= tbl_hold_rdata[31:0];
        tbl_rdata1 <= tbl_hold_rdata[63:32];
      end
    end else if (tbl_req && pix_reset_seen) begin
      tbl_req <= 1'b0;
      tbl_error <= 1'b1;
    end
  end

endmodule
