// Interpolation kernel of one lane

module kernel_lane
  import udc_pkg::*;
(
  input  logic                  clk,
  input  logic                  test_en,
  input  logic                  rst_async_n,

  input  logic                  in_valid,
  input  emitter_t              in_emitter,
  input  logic [TAPS*PIX_W-1:0] in_taps,
  input  logic [PIX_W-1:0]      in_nearest,
  input  logic [TAPS*CW-1:0]    in_coefs,

  output logic                  out_valid,
  output emitter_t              out_emitter,
  output logic [PIX_W-1:0]      out_nearest,
  output logic signed [11:0]    out_kernel
);

  // stage gates
  logic valid_stage [3];
  logic product_clk;
  logic pair_clk;
  logic sum_clk;
  logic normalize_clk;

  clock_gate u_gate_product (
    .clk       (clk),
    .enable    (in_valid),
    .test_en   (test_en),
    .gated_clk (product_clk)
  );

  clock_gate u_gate_pair (
    .clk       (clk),
    .enable    (valid_stage[0]),
    .test_en   (test_en),
    .gated_clk (pair_clk)
  );

  clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (valid_stage[1]),
    .test_en   (test_en),
    .gated_clk (sum_clk)
  );

  clock_gate u_gate_normalize (
    .clk       (clk),
    .enable    (valid_stage[2]),
    .test_en   (test_en),
    .gated_clk (normalize_clk)
  );

  localparam int LOW_W = PIX_W / 2;
  localparam int HIGH_W = PIX_W - LOW_W;
  localparam int PARTIAL_W = CW + HIGH_W;
  localparam int PRODUCT_W = CW + PIX_W;
  localparam int PAIRS = (TAPS + 1) / 2;
  localparam int PAIR_W = PRODUCT_W + 1;
  localparam int SUM_W = PRODUCT_W + $clog2(TAPS);
  localparam int SHIFTED_W = SUM_W - (CW - 2);

  // partial products
  // Each tap is split into two halves of five bits, so a stage holds a
  // 5 x CW product. The halves are joined in the first adder stage.
  logic signed [PARTIAL_W-1:0] partial_low [TAPS];
  logic signed [PARTIAL_W-1:0] partial_high [TAPS];

  always_ff @(posedge product_clk) begin
    for (int t = 0; t < TAPS; t++) begin
      partial_low[t] <= $signed(in_coefs[CW*t +: CW])
                      * $signed({1'b0, in_taps[PIX_W*t +: LOW_W]});
      partial_high[t] <= $signed(in_coefs[CW*t +: CW])
                       * $signed({1'b0, in_taps[PIX_W*t+LOW_W +: HIGH_W]});
    end
  end

  // products summed in pairs of taps
  logic signed [PAIR_W-1:0] pair_total [PAIRS];
  logic signed [PAIR_W-1:0] pair_sum [PAIRS];

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_total[p] = '0;
      for (int t = 2 * p; t < 2 * p + 2 && t < TAPS; t++) begin
        pair_total[p] = pair_total[p] + (PAIR_W'(partial_high[t]) <<< LOW_W)
                      + PAIR_W'(partial_low[t]);
      end
    end
  end

  always_ff @(posedge pair_clk) begin
    pair_sum <= pair_total;
  end

  // kernel sum
  logic signed [SUM_W-1:0] kernel_total;
  logic signed [SUM_W-1:0] kernel_sum;

  always_comb begin
    kernel_total = '0;
    for (int p = 0; p < PAIRS; p++) begin
      kernel_total = kernel_total + SUM_W'(pair_sum[p]);
    end
  end

  always_ff @(posedge sum_clk) begin
    kernel_sum <= kernel_total;
  end

  // normalize
  logic signed [SHIFTED_W-1:0] kernel_shifted;

  assign kernel_shifted = SHIFTED_W'(kernel_sum >>> (CW - 2));

  always_ff @(posedge normalize_clk) begin
    if (kernel_shifted > 2047) begin
      out_kernel <= 12'sd2047;
    end else if (kernel_shifted < -2048) begin
      out_kernel <= -12'sd2048;
    end else begin
      out_kernel <= 12'(kernel_shifted);
    end
  end

  // attributes beside the kernel
  // The stages are packed arrays because each stage has its own gated
  // clock, as in the coefficient bank.
  emitter_t [2:0]        emitter_stage;
  logic [2:0][PIX_W-1:0] nearest_stage;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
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

  always_ff @(posedge product_clk) begin
    emitter_stage[0] <= in_emitter;
    nearest_stage[0] <= in_nearest;
  end

  always_ff @(posedge pair_clk) begin
    emitter_stage[1] <= emitter_stage[0];
    nearest_stage[1] <= nearest_stage[0];
  end

  always_ff @(posedge sum_clk) begin
    emitter_stage[2] <= emitter_stage[1];
    nearest_stage[2] <= nearest_stage[1];
  end

  always_ff @(posedge normalize_clk) begin
    out_emitter <= emitter_stage[2];
    out_nearest <= nearest_stage[2];
  end

endmodule
