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
  assign rst_async_n = scan_mode ? rst_n : async_stage2;
  assign rst_sync_n = scan_mode ? rst_n : sync_stage2;

endmodule
