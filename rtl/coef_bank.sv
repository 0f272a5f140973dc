// Coefficient memories of one lane

module coef_bank
  import udc_pkg::*;
(
  input  logic                  clk,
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
  input  logic [8:0]            tbl_index,
  input  logic [63:0]           tbl_wdata,
  output logic                  tbl_done,
  output logic [63:0]           tbl_rdata
);

endmodule
