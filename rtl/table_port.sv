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
  input  logic [63:0] seq_tbl_rdata,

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

endmodule
