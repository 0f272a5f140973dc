// Edge direction classifier

module classifier
  import udc_pkg::*;
(
  input  logic                  clk,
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

endmodule
