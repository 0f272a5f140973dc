// Gain, blend and clamp of one lane

module emit_stage
  import udc_pkg::*;
(
  input  logic               clk,
  input  logic               test_en,
  input  logic               rst_async_n,

  input  logic               in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  emitter_t           in_emitter,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [PIX_W-1:0]   in_nearest,
  input  logic signed [11:0] in_kernel,

  output logic               emit_valid,
  output logic [WORD_W-1:0]  emit_data
);

  localparam int LOW_W = GAIN_W / 2;
  localparam int HIGH_W = GAIN_W - LOW_W;
  localparam int PARTIAL_W = 12 + HIGH_W;
  localparam int PRODUCT_W = 12 + GAIN_W;
  localparam int SCALED_W = PRODUCT_W - 8;
  localparam int WEIGHT_W = ALPHA_W + 1;
  localparam int MAIN_LOW_W = WEIGHT_W / 2;
  localparam int MAIN_HIGH_W = WEIGHT_W - MAIN_LOW_W;
  localparam int NEAR_LOW_W = ALPHA_W / 2;
  localparam int NEAR_HIGH_W = ALPHA_W - NEAR_LOW_W;
  localparam int BLEND_W = 12 + WEIGHT_W + 1;

  // valid through the stages
  logic valid_stage [4];

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      valid_stage[0] <= 1'b0;
      valid_stage[1] <= 1'b0;
      valid_stage[2] <= 1'b0;
      valid_stage[3] <= 1'b0;
      emit_valid <= 1'b0;
    end else begin
      valid_stage[0] <= in_valid;
      valid_stage[1] <= valid_stage[0];
      valid_stage[2] <= valid_stage[1];
      valid_stage[3] <= valid_stage[2];
      emit_valid <= valid_stage[3];
    end
  end

  // stage gates
  // The output registers stay on the free clock, so emit_data repeats the
  // last word while emit_valid is low.
  logic gain_clk;
  logic saturate_clk;
  logic blend_clk;
  logic blended_clk;

  clock_gate u_gate_gain (
    .clk       (clk),
    .enable    (in_valid),
    .test_en   (test_en),
    .gated_clk (gain_clk)
  );

  clock_gate u_gate_saturate (
    .clk       (clk),
    .enable    (valid_stage[0]),
    .test_en   (test_en),
    .gated_clk (saturate_clk)
  );

  clock_gate u_gate_blend (
    .clk       (clk),
    .enable    (valid_stage[1]),
    .test_en   (test_en),
    .gated_clk (blend_clk)
  );

  clock_gate u_gate_blended (
    .clk       (clk),
    .enable    (valid_stage[2]),
    .test_en   (test_en),
    .gated_clk (blended_clk)
  );

  // attributes beside the arithmetic
  // The stages are packed arrays because each stage has its own gated
  // clock, as in the coefficient bank.
  logic [3:0][INDEX_W-1:0] index_stage;
  logic [3:0][1:0]         colour_stage;
  logic [ALPHA_W-1:0]      alpha_stage;
  logic [1:0][PIX_W-1:0]   nearest_stage;
  logic [WEIGHT_W-1:0]     main_weight;
  logic [ALPHA_W-1:0]      near_weight;

  always_ff @(posedge gain_clk) begin
    index_stage[0] <= in_emitter.index;
    colour_stage[0] <= in_emitter.colour;
    alpha_stage <= in_emitter.alpha;
    nearest_stage[0] <= in_nearest;
  end

  always_ff @(posedge saturate_clk) begin
    index_stage[1] <= index_stage[0];
    colour_stage[1] <= colour_stage[0];
    main_weight <= WEIGHT_W'(256) - WEIGHT_W'(alpha_stage);
    near_weight <= alpha_stage;
    nearest_stage[1] <= nearest_stage[0];
  end

  always_ff @(posedge blend_clk) begin
    index_stage[2] <= index_stage[1];
    colour_stage[2] <= colour_stage[1];
  end

  always_ff @(posedge blended_clk) begin
    index_stage[3] <= index_stage[2];
    colour_stage[3] <= colour_stage[2];
  end

  // gain partial products
  logic signed [PARTIAL_W-1:0] gain_low;
  logic signed [PARTIAL_W-1:0] gain_high;

  always_ff @(posedge gain_clk) begin
    gain_low <= in_kernel * $signed({1'b0, in_emitter.gain[LOW_W-1:0]});
    gain_high <= in_kernel * $signed({1'b0, in_emitter.gain[GAIN_W-1:LOW_W]});
  end

  // gain product and saturation
  logic signed [PRODUCT_W-1:0] gain_product;
  logic signed [SCALED_W-1:0]  gain_scaled;
  logic signed [11:0]          gained;

  assign gain_product = (PRODUCT_W'(gain_high) <<< LOW_W) + PRODUCT_W'(gain_low);
  assign gain_scaled = SCALED_W'(gain_product >>> 8);

  always_ff @(posedge saturate_clk) begin
    if (gain_scaled > 2047) begin
      gained <= 12'sd2047;
    end else if (gain_scaled < -2048) begin
      gained <= -12'sd2048;
    end else begin
      gained <= 12'(gain_scaled);
    end
  end

  // blend partial products
  // The weights are split in halves, so each stage holds narrow products
  // and the sum of four in the next stage.
  logic signed [12+MAIN_LOW_W-1:0]   main_low;
  logic signed [12+MAIN_HIGH_W-1:0]  main_high;
  logic [PIX_W+NEAR_LOW_W-1:0]       near_low;
  logic [PIX_W+NEAR_HIGH_W-1:0]      near_high;

  always_ff @(posedge blend_clk) begin
    main_low <= gained * $signed({1'b0, main_weight[MAIN_LOW_W-1:0]});
    main_high <= gained * $signed({1'b0, main_weight[WEIGHT_W-1:MAIN_LOW_W]});
    near_low <= nearest_stage[1] * near_weight[NEAR_LOW_W-1:0];
    near_high <= nearest_stage[1] * near_weight[ALPHA_W-1:NEAR_LOW_W];
  end

  // blend sum
  logic signed [BLEND_W-1:0] blend_sum;
  logic signed [11:0]        blended;

  assign blend_sum = (BLEND_W'(main_high) <<< MAIN_LOW_W) + BLEND_W'(main_low)
                   + (BLEND_W'($signed({1'b0, near_high})) <<< NEAR_LOW_W)
                   + BLEND_W'($signed({1'b0, near_low}));

  always_ff @(posedge blended_clk) begin
    blended <= 12'(blend_sum >>> 8);
  end

  // clamp and output
  logic [PIX_W-1:0] value;

  always_comb begin
    if (blended < 0) begin
      value = '0;
    end else if (blended > 1023) begin
      value = '1;
    end else begin
      value = PIX_W'(blended);
    end
  end

  always_ff @(posedge clk) begin
    emit_data <= {index_stage[3], colour_stage[3], value};
  end

endmodule
