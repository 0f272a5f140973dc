// Pixel end of the APB crossings

module table_port (
  input  logic        clk_pix,
  input  logic        rst_sync_n,
  input  logic        rst_apb_n,

  // configuration handshake
  input  logic        cfg_req,
  input  logic        cfg_snap_enable,
  input  logic        cfg_snap_bank,
  input  logic [7:0]  cfg_snap_beats_m1,
  input  logic [8:0]  cfg_snap_lines_m1,
  input  logic [2:0]  cfg_snap_tile_shift,
  output logic        cfg_ack,

  // pixel domain's configuration
  output logic        cfg_enable,
  output logic        cfg_bank,
  output logic [7:0]  cfg_beats_m1,
  output logic [8:0]  cfg_lines_m1,
  output logic [2:0]  cfg_tile_shift,

  // table access handshake
  input  logic        tbl_req,
  input  logic        tbl_hold_write,
  input  logic [1:0]  tbl_hold_table,
  input  logic [8:0]  tbl_hold_index,
  input  logic [63:0] tbl_hold_wdata,
  output logic        tbl_ack,
  output logic [63:0] tbl_hold_rdata,

  // tile and outline, in the sequencer
  output logic        seq_tbl_req,
  output logic        seq_tbl_write,
  output logic        seq_tbl_select,
  output logic [8:0]  seq_tbl_index,
  output logic [63:0] seq_tbl_wdata,
  input  logic        seq_tbl_done,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] seq_tbl_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // coefficients, one port a lane
  output logic [1:0]  coef_tbl_req,
  output logic        coef_tbl_write,
  output logic        coef_tbl_select,
  output logic [8:0]  coef_tbl_index,
  output logic [63:0] coef_tbl_wdata,
  input  logic [1:0]  coef_tbl_done,
  input  logic [63:0] coef_tbl_rdata_0,
  input  logic [63:0] coef_tbl_rdata_1,
  output logic [1:0]  coef_waiting
);

  import udc_pkg::*;

  // synchronizers
  logic cfg_req_synced;
  logic tbl_req_synced;
  logic apb_running;

  sync_2ff u_sync_cfg_req (
    .clk (clk_pix),
    .d   (cfg_req),
    .q   (cfg_req_synced)
  );

  sync_2ff u_sync_tbl_req (
    .clk (clk_pix),
    .d   (tbl_req),
    .q   (tbl_req_synced)
  );

  sync_2ff u_sync_apb_reset (
    .clk (clk_pix),
    .d   (rst_apb_n),
    .q   (apb_running)
  );

  // configuration handshake
  logic cfg_copy;

  assign cfg_copy = cfg_req_synced && !cfg_ack;

  always_ff @(posedge clk_pix) begin
    if (!rst_sync_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_synced;
    end
  end

  // configuration copy
  // The copy is kept through a pixel reset. ENABLE alone is cleared, and
  // only by the APB reset, so a frame started after it is discarded.
  always_ff @(posedge clk_pix) begin
    if (!apb_running) begin
      cfg_enable <= 1'b0;
    end else if (cfg_copy) begin
      cfg_enable <= cfg_snap_enable;
    end
  end

  always_ff @(posedge clk_pix) begin
    if (cfg_copy) begin
      cfg_bank <= cfg_snap_bank;
      cfg_beats_m1 <= cfg_snap_beats_m1;
      cfg_lines_m1 <= cfg_snap_lines_m1;
      cfg_tile_shift <= cfg_snap_tile_shift;
    end
  end

  // table access engine
  // After a pixel reset the engine waits to see the request low, since a
  // request still high may be one that the APB side is ending with an
  // error. That takes at most about 15 clk_pix, so a request still high
  // after 64 clocks is one whose reset the APB side never saw.
  logic        armed;
  logic [5:0]  disarmed_clocks;
  logic        access_loaded;
  logic        access_start;
  logic        access_write;
  logic [1:0]  access_table;
  logic [8:0]  access_index;
  logic [63:0] access_wdata;
  logic        owner_done;
  logic [63:0] owner_rdata;

  assign access_start = tbl_req_synced && armed && apb_running && !access_loaded && !seq_tbl_req
                        && coef_tbl_req == 2'b00 && !tbl_ack;

  always_comb begin
    case (access_table)
      TABLE_TILE: begin
        owner_done = seq_tbl_done;
        owner_rdata = {16'd0, seq_tbl_rdata[47:0]};
      end
      TABLE_OUTLINE: begin
        owner_done = seq_tbl_done;
        owner_rdata = {32'd0, seq_tbl_rdata[31:0]};
      end
      TABLE_COEF_0: begin
        owner_done = coef_tbl_done[0];
        owner_rdata = coef_tbl_rdata_0;
      end
      default: begin
        owner_done = coef_tbl_done[1];
        owner_rdata = coef_tbl_rdata_1;
      end
    endcase
  end

  always_ff @(posedge clk_pix) begin
    if (!rst_sync_n) begin
      armed <= 1'b0;
      disarmed_clocks <= '0;
      access_loaded <= 1'b0;
      seq_tbl_req <= 1'b0;
      coef_tbl_req <= 2'b00;
      tbl_ack <= 1'b0;
    end else begin
      if (!tbl_req_synced || disarmed_clocks == '1) begin
        armed <= 1'b1;
      end

      if (!armed) begin
        disarmed_clocks <= disarmed_clocks + 6'd1;
      end

      access_loaded <= access_start;

      // Drop a waiting access and its acknowledge on the APB reset, so that
      // a later command is never ended by the old access. An access that its
      // owner has already taken completes, unacknowledged.
      if (!apb_running) begin
        seq_tbl_req <= 1'b0;
        coef_tbl_req <= 2'b00;
      end else if (access_loaded) begin
        seq_tbl_req <= !access_table[1];
        coef_tbl_req[0] <= access_table == TABLE_COEF_0;
        coef_tbl_req[1] <= access_table == TABLE_COEF_1;
      end else if (owner_done) begin
        seq_tbl_req <= 1'b0;
        coef_tbl_req <= 2'b00;
      end

      if (!apb_running) begin
        tbl_ack <= 1'b0;
      end else if ((seq_tbl_req || coef_tbl_req != 2'b00) && owner_done) begin
        tbl_ack <= 1'b1;
      end else if (!tbl_req_synced) begin
        tbl_ack <= 1'b0;
      end
    end
  end

  // owner handshake checks
  // An access taken just before the APB reset may end in the next clocks
  // with its request already dropped.
  logic [3:0] apb_reset_history;

  always_ff @(posedge clk_pix) begin
    apb_reset_history <= {apb_reset_history[2:0], !apb_running};
  end

  always_ff @(posedge clk_pix) begin
    if (rst_sync_n) begin
      assert (!(seq_tbl_req && coef_tbl_req != 2'b00) && coef_tbl_req != 2'b11);
      assert (!seq_tbl_done || seq_tbl_req || apb_reset_history != 4'd0);
      assert ((coef_tbl_done & ~coef_tbl_req) == 2'b00 || apb_reset_history != 4'd0);
    end
  end

  // access copy
  // The held address and data are stable while the request is high, so
  // they are copied once, in the clock the request is seen.
  always_ff @(posedge clk_pix) begin
    if (access_start) begin
      access_write <= tbl_hold_write;
      access_table <= tbl_hold_table;
      access_index <= tbl_hold_index;
      access_wdata <= tbl_hold_wdata;
    end
  end

  // read data, held for the APB side
  always_ff @(posedge clk_pix) begin
    if ((seq_tbl_req || coef_tbl_req != 2'b00) && owner_done) begin
      tbl_hold_rdata <= owner_rdata;
    end
  end

  // owner ports
  assign seq_tbl_write = access_write;
  assign seq_tbl_select = access_table[0];
  assign seq_tbl_index = access_index;
  assign seq_tbl_wdata = access_wdata;
  assign coef_tbl_write = access_write;
  assign coef_tbl_select = access_index[0];
  assign coef_tbl_index = access_index;
  assign coef_tbl_wdata = access_wdata;
  assign coef_waiting = coef_tbl_req;

endmodule
