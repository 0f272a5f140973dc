// Single-port 256x64 memory

module sram_256x64 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        read_en,
  input  logic        write_en,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        memory_enable;
  logic        memory_write;
  logic        memory_read;

  // disabled in test mode
  assign memory_enable = (read_en | write_en) & ~scan_mode;
  assign memory_write = write_en & ~scan_mode;
  assign memory_read = read_en & ~scan_mode;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (memory_write),
    .A_REN       (memory_read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  ({64{1'b0}}),
    .A_BIST_BM   ({64{1'b0}})
  );

  // One access a clock. Strobes that are still unknown before the first
  // reset are not judged, as in a four-state run from power-up.
  always_ff @(posedge clk) begin
    assert (!(read_en === 1'b1 && write_en === 1'b1))
      else $error("sram_256x64: read and write in one clock");
  end

endmodule
