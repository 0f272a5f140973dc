// Coefficient memories of one lane

module coef_bank
  import udc_pkg::*;
#(
  parameter int LANE = 0
)
(
  input  logic                  clk,
  input  logic                  test_en,
  input  logic                  rst_sync_n,
  input  logic                  scan_mode,

  input  logic                  in_valid,
  input  emitter_t              in_emitter,
  input  logic [TAPS*PIX_W-1:0] in_taps,
  input  logic [PIX_W-1:0]      in_nearest,
  input  logic [2:0]            in_direction,

  output logic                  out_valid,
  output emitter_t              out_emitter,
  output logic [TAPS*PIX_W-1:0] out_taps,
  output logic [PIX_W-1:0]      out_nearest,
  output logic [TAPS*CW-1:0]    out_coefs,

  input  logic                  tbl_req,
  input  logic                  tbl_write,
  input  logic                  tbl_select,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]            tbl_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]           tbl_wdata,
  output logic                  tbl_done,
  output logic [63:0]           tbl_rdata
);

  // macro pins
  logic        read_low;
  logic        read_high;
  logic        write_low;
  logic        write_high;
  logic [7:0]  address;
  logic [63:0] write_data;
  logic [63:0] read_data_low;
  logic [63:0] read_data_high;
  logic        read_sampled;

  // datapath valid beside the read
  logic valid_stage [3];

  // table access state
  logic table_busy;
  logic table_issued;
  logic table_sampled;
  logic table_start;

  // A table access takes the address flops only in a clock without an
  // emitter, so the datapath never waits for it.
  assign table_start = tbl_req && !table_busy && !in_valid;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_low <= 1'b0;
      read_high <= 1'b0;
      write_low <= 1'b0;
      write_high <= 1'b0;
      read_sampled <= 1'b0;
      address <= '0;
      table_busy <= 1'b0;
      table_issued <= 1'b0;
      table_sampled <= 1'b0;
      tbl_done <= 1'b0;
    end else begin
      read_low <= in_valid || (table_start && !tbl_write && !tbl_select);
      read_high <= in_valid || (table_start && !tbl_write && tbl_select);
      write_low <= table_start && tbl_write && !tbl_select;
      write_high <= table_start && tbl_write && tbl_select;
      read_sampled <= read_low || read_high;
      if (in_valid) begin
        address <= {in_emitter.bank, in_direction, in_emitter.phase_y, in_emitter.phase_x};
      end else begin
        address <= tbl_index[8:1];
      end
      table_busy <= table_start || (table_busy && !tbl_done);
      table_issued <= table_start;
      table_sampled <= table_issued;
      tbl_done <= table_sampled;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= tbl_wdata;
  end

  // datapath read never given up
  always_ff @(posedge clk) begin
    if (rst_sync_n && valid_stage[0]) begin
      assert (read_low && read_high && !write_low && !write_high);
    end
  end

  // memories
  if (LANE == 0) begin : g_lane_0
    sram_256x64 u_coef_0_lo (
      .clk       (clk),
      .scan_mode (scan_mode),
      .read_en   (read_low),
      .write_en  (write_low),
      .addr      (address),
      .wdata     (write_data),
      .rdata     (read_data_low)
    );

    sram_256x64 u_coef_0_hi (
      .clk       (clk),
      .scan_mode (scan_mode),
      .read_en   (read_high),
      .write_en  (write_high),
      .addr      (address),
      .wdata     (write_data),
      .rdata     (read_data_high)
    );
  end else begin : g_lane_1
    sram_256x64 u_coef_1_lo (
      .clk       (clk),
      .scan_mode (scan_mode),
      .read_en   (read_low),
      .write_en  (write_low),
      .addr      (address),
      .wdata     (write_data),
      .rdata     (read_data_low)
    );

    sram_256x64 u_coef_1_hi (
      .clk       (clk),
      .scan_mode (scan_mode),
      .read_en   (read_high),
      .write_en  (write_high),
      .addr      (address),
      .wdata     (write_data),
      .rdata     (read_data_high)
    );
  end

  // capture at the pins
  // The read data arrives late in the cycle, so it goes into these flops
  // with no logic in between. Their gate opens on a table read as on a
  // datapath read, so table data reaches tbl_rdata with the datapath idle.
  logic        capture_clk;
  logic [63:0] capture_low;
  logic [63:0] capture_high;

  clock_gate u_gate_capture (
    .clk       (clk),
    .enable    (read_sampled),
    .test_en   (test_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_low <= read_data_low;
    capture_high <= read_data_high;
  end

  // capture loaded ahead of each datapath or table use
  always_ff @(posedge clk) begin
    if (rst_sync_n && (valid_stage[2] || (tbl_done && !tbl_write))) begin
      assert ($past(read_sampled))
        else $error("coef_bank: capture gate closed before its data was used");
    end
  end

  assign tbl_rdata = tbl_select ? capture_high : capture_low;

  // stage gates
  logic [2:0] stage_clk;
  logic       output_clk;

  clock_gate u_gate_stage_0 (
    .clk       (clk),
    .enable    (in_valid),
    .test_en   (test_en),
    .gated_clk (stage_clk[0])
  );

  clock_gate u_gate_stage_1 (
    .clk       (clk),
    .enable    (valid_stage[0]),
    .test_en   (test_en),
    .gated_clk (stage_clk[1])
  );

  clock_gate u_gate_stage_2 (
    .clk       (clk),
    .enable    (valid_stage[1]),
    .test_en   (test_en),
    .gated_clk (stage_clk[2])
  );

  clock_gate u_gate_output (
    .clk       (clk),
    .enable    (valid_stage[2]),
    .test_en   (test_en),
    .gated_clk (output_clk)
  );

  // transfer to the lane
  logic [TAPS*CW-1:0] coef_word;

  assign coef_word = (TAPS*CW)'({capture_high, capture_low});

  always_ff @(posedge output_clk) begin
    out_coefs <= coef_word;
  end

  // attributes beside the read
  // The stages are packed arrays because each stage has its own gated
  // clock. An unpacked array loaded on several clocks is taken as a memory
  // by the mutant check's prover and as driven twice by the simulator.
  emitter_t [2:0]              emitter_stage;
  logic [2:0][TAPS*PIX_W-1:0]  taps_stage;
  logic [2:0][PIX_W-1:0]       nearest_stage;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid_stage[0] <= 1'b0;
      valid_stage[1] <= 1'b0;
      valid_stage[2] <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_stage[0] <= in_valid;
      valid_stage[1] <= valid_stage[0];
      valid_stage[2] <= valid_stage[1];
      out_valid <= valid_stage[2];
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    emitter_stage[0] <= in_emitter;
    taps_stage[0] <= in_taps;
    nearest_stage[0] <= in_nearest;
  end

  always_ff @(posedge stage_clk[1]) begin
    emitter_stage[1] <= emitter_stage[0];
    taps_stage[1] <= taps_stage[0];
    nearest_stage[1] <= nearest_stage[0];
  end

  always_ff @(posedge stage_clk[2]) begin
    emitter_stage[2] <= emitter_stage[1];
    taps_stage[2] <= taps_stage[1];
    nearest_stage[2] <= nearest_stage[1];
  end

  always_ff @(posedge output_clk) begin
    out_emitter <= emitter_stage[2];
    out_taps <= taps_stage[2];
    out_nearest <= nearest_stage[2];
  end

endmodule
