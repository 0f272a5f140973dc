// Edge direction classifier

module classifier
  import udc_pkg::*;
(
  input  logic                  clk,
  input  logic                  test_en,
  input  logic                  rst_sync_n,

  input  logic                  in_valid,
  input  emitter_t              in_emitter,
  input  logic [TAPS*PIX_W-1:0] in_taps,
  input  logic [16*PIX_W-1:0]   in_luma,
  input  logic [PIX_W-1:0]      in_nearest,

  output logic                  out_valid,
  output emitter_t              out_emitter,
  output logic [TAPS*PIX_W-1:0] out_taps,
  output logic [PIX_W-1:0]      out_nearest,
  output logic [2:0]            out_direction
);

  localparam int GRADIENT_W = PIX_W + 2;

  // direction steps and centre points
  localparam int STEP_Y [8] = '{0, -1, -1, -2, 1, 2, 1, 1};
  localparam int STEP_X [8] = '{1, 2, 1, 1, 0, 1, 1, 2};
  localparam int CENTRE_Y [4] = '{1, 1, 2, 2};
  localparam int CENTRE_X [4] = '{1, 2, 1, 2};

  logic [PIX_W-1:0]      luma [16];
  logic [GRADIENT_W-1:0] gradient [8];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      luma[i] = in_luma[PIX_W*i +: PIX_W];
    end
  end

  // gate for the sums and the bundle
  logic stage_clk;

  clock_gate u_gate_stage (
    .clk       (clk),
    .enable    (in_valid),
    .test_en   (test_en),
    .gated_clk (stage_clk)
  );

  // gradient sums
  // An absolute difference is the difference with its bits inverted where
  // it is negative, plus one. The ones are added in the sum, which saves a
  // carry chain for each difference.
  for (genvar d = 0; d < 8; d++) begin : g_direction
    logic [PIX_W-1:0] folded [4];
    logic [3:0]       negative;

    for (genvar p = 0; p < 4; p++) begin : g_point
      // The step is taken backwards where it would leave the block.
      localparam int AHEAD_Y = CENTRE_Y[p] + STEP_Y[d];
      localparam int AHEAD_X = CENTRE_X[p] + STEP_X[d];
      localparam bit AHEAD_INSIDE = AHEAD_Y >= 0 && AHEAD_Y <= 3 && AHEAD_X >= 0 && AHEAD_X <= 3;
      localparam int OTHER_Y = AHEAD_INSIDE ? AHEAD_Y : CENTRE_Y[p] - STEP_Y[d];
      localparam int OTHER_X = AHEAD_INSIDE ? AHEAD_X : CENTRE_X[p] - STEP_X[d];

      logic [PIX_W:0] difference;

      assign difference = {1'b0, luma[4*CENTRE_Y[p]+CENTRE_X[p]]} - {1'b0, luma[4*OTHER_Y+OTHER_X]};
      assign negative[p] = difference[PIX_W];
      assign folded[p] = difference[PIX_W-1:0] ^ {PIX_W{difference[PIX_W]}};
    end

    always_ff @(posedge stage_clk) begin
      gradient[d] <= GRADIENT_W'(folded[0]) + GRADIENT_W'(folded[1])
                   + GRADIENT_W'(folded[2]) + GRADIENT_W'(folded[3])
                   + GRADIENT_W'(negative[0]) + GRADIENT_W'(negative[1])
                   + GRADIENT_W'(negative[2]) + GRADIENT_W'(negative[3]);
    end
  end

  // attributes beside the sums
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    out_emitter <= in_emitter;
    out_taps <= in_taps;
    out_nearest <= in_nearest;
  end

  // least of each pair
  logic [GRADIENT_W-1:0] pair_gradient [4];
  logic [2:0]            pair_direction [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (gradient[2*i+1] < gradient[2*i]) begin
        pair_gradient[i] = gradient[2*i+1];
        pair_direction[i] = 3'(2*i+1);
      end else begin
        pair_gradient[i] = gradient[2*i];
        pair_direction[i] = 3'(2*i);
      end
    end
  end

  // least of the four pairs
  // Every pair is compared at once, and a tie goes to the lower pair, so
  // the lowest direction wins as the tie rule asks.
  logic [3:0] pair_wins;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pair_wins[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < i && !(pair_gradient[i] < pair_gradient[j])) begin
          pair_wins[i] = 1'b0;
        end
        if (j > i && pair_gradient[j] < pair_gradient[i]) begin
          pair_wins[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    out_direction = '0;
    for (int i = 0; i < 4; i++) begin
      out_direction = out_direction | (pair_wins[i] ? pair_direction[i] : 3'd0);
    end
  end

endmodule
