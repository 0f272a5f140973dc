// APB3 registers

module apb_regs (
  input  logic        clk_apb,
  input  logic        rst_apb_async_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // configuration handshake
  output logic        cfg_req,
  output logic        cfg_snap_enable,
  output logic        cfg_snap_bank,
  output logic [7:0]  cfg_snap_beats_m1,
  output logic [8:0]  cfg_snap_lines_m1,
  output logic [2:0]  cfg_snap_tile_shift,
  input  logic        cfg_ack,

  // table access handshake
  output logic        tbl_req,
  output logic        tbl_hold_write,
  output logic [1:0]  tbl_hold_table,
  output logic [8:0]  tbl_hold_index,
  output logic [63:0] tbl_hold_wdata,
  input  logic        tbl_ack,
  input  logic [63:0] tbl_hold_rdata,

  // pixel-domain levels, not yet synchronized
  input  logic        pix_reset_active,
  input  logic        flag_short_line,
  input  logic        flag_long_line,
  input  logic        flag_broken_frame
);

endmodule
