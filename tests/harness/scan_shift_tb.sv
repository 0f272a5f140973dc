// Scan shift harness

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam int CHAINS = 8;

  logic clk_pix = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_pix_n = 1'b1;
  logic rst_apb_n = 1'b1;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  pix_ready;
  wire  [47:0] emit_data;
  wire  [1:0] emit_valid;
  wire  [31:0] apb_prdata;
  wire  apb_pready;
  wire  apb_pslverr;

  udc_remap dut (
    .pix_data    (60'd0),
    .pix_valid   (1'b0),
    .pix_sof     (1'b0),
    .pix_eol     (1'b0),
    .pix_ready   (pix_ready),
    .emit_data   (emit_data),
    .emit_valid  (emit_valid),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .clk_pix     (clk_pix),
    .rst_pix_n   (rst_pix_n),
    .clk_apb     (clk_apb),
    .rst_apb_n   (rst_apb_n)
  );

  logic [31:0] state [CHAINS];

  // Each chain gets its own sequence, so a chain fed from another's input is seen
  function automatic logic next_bit(input int chain);
    logic [31:0] value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  function automatic string bits(input logic [CHAINS-1:0] value);
    string text = "";
    for (int chain = 0; chain < CHAINS; chain++) text = {text, $sformatf("%b", value[chain])};
    return text;
  endfunction

  // Shift one clock while the other stands still, so a flop on the wrong clock breaks its chain
  task automatic shift(input string name, input int cycles, input bit apb);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = next_bit(chain);
      #(PERIOD / 2.0 - 1.0);
      $display("shift %s %0d in %s out %s", name, cycle, bits(scan_in), bits(scan_out));
      #1.0;
      if (apb) clk_apb = 1'b1;
      else clk_pix = 1'b1;
      #(PERIOD / 2.0);
      if (apb) clk_apb = 1'b0;
      else clk_pix = 1'b0;
    end
  endtask

  initial begin
    int pix_cycles;
    int apb_cycles;
    if (!$value$plusargs("pix_cycles=%d", pix_cycles) || !$value$plusargs("apb_cycles=%d", apb_cycles)) begin
      $display("SHIFT FAIL: no +pix_cycles and +apb_cycles given");
      $fatal(1, "missing plusargs");
    end
    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 32'h9E37_79B9 * (chain + 1);
    $display("shift: scan_mode and scan_en high, %0d clk_pix then %0d clk_apb cycles of %0.1f ns",
             pix_cycles, apb_cycles, PERIOD);

    #(PERIOD);
    shift("clk_pix", pix_cycles, 1'b0);
    shift("clk_apb", apb_cycles, 1'b1);
    $display("shift: done");
    $finish;
  end

endmodule
