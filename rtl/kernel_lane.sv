// Interpolation kernel of one lane

module kernel_lane
  import udc_pkg::*;
(
  input  logic                  clk,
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

endmodule
