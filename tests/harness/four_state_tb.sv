// Four-state reset harness

`timescale 1ns/1ps

module four_state_tb;

  localparam real PIX_PERIOD = 7.246;
  localparam real APB_PERIOD = 20.833;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 300;

  logic clk_pix = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_pix_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic [59:0] pix_data = '0;
  logic pix_valid = 1'b0;
  logic pix_sof = 1'b0;
  logic pix_eol = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  pix_ready;
  wire  [47:0] emit_data;
  wire  [1:0] emit_valid;
  wire  [31:0] apb_prdata;
  wire  apb_pready;
  wire  apb_pslverr;
  wire  [7:0] scan_out;

  udc_remap dut (
    .pix_data    (pix_data),
    .pix_valid   (pix_valid),
    .pix_sof     (pix_sof),
    .pix_eol     (pix_eol),
    .pix_ready   (pix_ready),
    .emit_data   (emit_data),
    .emit_valid  (emit_valid),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .clk_pix     (clk_pix),
    .rst_pix_n   (rst_pix_n),
    .clk_apb     (clk_apb),
    .rst_apb_n   (rst_apb_n)
  );

  initial forever #(PIX_PERIOD / 2.0) clk_pix = ~clk_pix;

  initial begin
    #(APB_PERIOD / 3.0);
    forever #(APB_PERIOD / 2.0) clk_apb = ~clk_apb;
  end

  // checked outputs and their counts
  bit pix_checking = 1'b0;
  bit apb_checking = 1'b0;
  int pix_cycles = 0;
  int apb_cycles = 0;
  int unknown_pix_ready = 0;
  int unknown_emit_valid = 0;
  int unknown_apb_pready = 0;
  int unknown_apb_pslverr = 0;
  int unknown_scan_out = 0;
  int transfers = 0;
  int refused = 0;
  int beats = 0;

  task automatic report_unknown(input string name, input int count, input string value);
    if (count <= 3) $display("[%0t] four-state: %s is %s", $time, name, value);
  endtask

  always @(negedge clk_pix) begin
    if (pix_checking) begin
      pix_cycles++;
      if ($isunknown(pix_ready)) report_unknown("pix_ready", ++unknown_pix_ready, $sformatf("%b", pix_ready));
      if ($isunknown(emit_valid)) report_unknown("emit_valid", ++unknown_emit_valid, $sformatf("%b", emit_valid));
      if ($isunknown(scan_out)) unknown_scan_out++;
    end
  end

  always @(negedge clk_apb) begin
    if (apb_checking) begin
      apb_cycles++;
      if ($isunknown(apb_pready)) report_unknown("apb_pready", ++unknown_apb_pready, $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr))
        report_unknown("apb_pslverr", ++unknown_apb_pslverr, $sformatf("%b", apb_pslverr));
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1 && waited < 16) begin
      @(negedge clk_apb);
      waited++;
    end
    if (apb_pready === 1'b1) begin
      transfers++;
      if (apb_pslverr === 1'b1) refused++;
    end
    $display("[%0t] four-state: %s %03h, pready %b pslverr %b prdata %h", $time, write ? "write" : "read",
             address, apb_pready, apb_pslverr, apb_prdata);
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    $display("four-state: both resets low for %0d cycles of their clocks, from an unknown state", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk_apb);
    repeat (RESET_CYCLES) @(negedge clk_pix);
    rst_apb_n = 1'b1;
    rst_pix_n = 1'b1;
    $display("[%0t] four-state: resets released", $time);

    fork
      begin
        repeat (SETTLE_CYCLES) @(negedge clk_pix);
        pix_checking = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(negedge clk_apb);
        apb_checking = 1'b1;
      end
    join

    // idle
    repeat (IDLE_CYCLES) @(negedge clk_pix);
    $display("[%0t] four-state: %0d idle clk_pix cycles checked", $time, pix_cycles);

    // two register transfers and a refused one
    apb_transfer(1'b1, 12'h004, 32'h4003_0001);
    apb_transfer(1'b1, 12'h000, 32'h0000_0001);
    apb_transfer(1'b0, 12'h008, 32'h0);
    apb_transfer(1'b0, 12'h0FC, 32'h0);

    // one beat that starts a frame
    @(negedge clk_pix);
    pix_valid = 1'b1;
    pix_sof = 1'b1;
    @(negedge clk_pix);
    if (pix_ready === 1'b1) beats++;
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    $display("[%0t] four-state: one beat with pix_sof offered, %0d accepted", $time, beats);

    repeat (TAIL_CYCLES) @(negedge clk_pix);
    pix_checking = 1'b0;
    apb_checking = 1'b0;

    $display("four-state: pix_ready unknown in %0d of %0d clk_pix cycles", unknown_pix_ready, pix_cycles);
    $display("four-state: emit_valid unknown in %0d of %0d clk_pix cycles", unknown_emit_valid, pix_cycles);
    $display("four-state: apb_pready unknown in %0d of %0d clk_apb cycles", unknown_apb_pready, apb_cycles);
    $display("four-state: apb_pslverr unknown in %0d of %0d clk_apb cycles", unknown_apb_pslverr, apb_cycles);
    $display("four-state: scan_out, not checked, unknown in %0d of %0d clk_pix cycles", unknown_scan_out,
             pix_cycles);
    $display("four-state: %0d of 4 transfers completed, %0d refused; %0d of 1 beats accepted", transfers, refused,
             beats);
    if (unknown_pix_ready + unknown_emit_valid + unknown_apb_pready + unknown_apb_pslverr > 0)
      $error("four-state: FAIL, a control output was unknown after reset");
    else if (transfers != 4 || refused != 1 || beats != 1 || pix_cycles < 500 || apb_cycles < 150)
      $error("four-state: FAIL, the transfers and the beat did not run as planned");
    else
      $display("four-state: PASS");
    $finish;
  end

endmodule
