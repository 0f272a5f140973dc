// Gain, blend and clamp of one lane

module emit_stage
  import udc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_async_n,

  input  logic               in_valid,
  input  emitter_t           in_emitter,
  input  logic [PIX_W-1:0]   in_nearest,
  input  logic signed [11:0] in_kernel,

  output logic               emit_valid,
  output logic [WORD_W-1:0]  emit_data
);

endmodule
