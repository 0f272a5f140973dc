// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_async_n,
  output logic rst_sync_n
);

  logic async_stage1;
  logic async_stage2;
  logic sync_stage1;
  logic sync_stage2;

  // asserted at once, released after two flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      async_stage1 <= 1'b0;
      async_stage2 <= 1'b0;
    end else begin
      async_stage1 <= 1'b1;
      async_stage2 <= async_stage1;
    end
  end

  // Take the clocked reset from the first one, so that it always releases
  // two clocks after it and the two never release in the other order.
  always_ff @(posedge clk) begin
    sync_stage1 <= async_stage2;
    sync_stage2 <= sync_stage1;
  end

  // bypassed in test mode
  // Instantiate each bypass as one kit mux, so that synthesis keeps it whole.
  // Merged into the logic around it, the reset's path no longer ended at a
  // select that the functional mode holds, and a split mux can glitch.
  sg13g2_mux2_1 u_async_bypass (
    .A0 (async_stage2),
    .A1 (rst_n),
    .S  (scan_mode),
    .X  (rst_async_n)
  );

  sg13g2_mux2_1 u_sync_bypass (
    .A0 (sync_stage2),
    .A1 (rst_n),
    .S  (scan_mode),
    .X  (rst_sync_n)
  );

endmodule
