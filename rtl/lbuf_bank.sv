// Five line buffers

module lbuf_bank (
  input  logic             clk,
  input  logic             test_en,
  input  logic             scan_mode,

  // write from the input stream
  input  logic             wr_en,
  input  logic [2:0]       wr_buffer,
  input  logic [7:0]       wr_addr,
  input  logic [63:0]      wr_data,

  // sweep read
  input  logic [4:0]       rd_en,
  input  logic [7:0]       rd_addr,
  output logic [4:0][63:0] rd_data
);

  logic [4:0]       write_select;
  logic [4:0][7:0]  address;
  logic [4:0][63:0] macro_rdata;
  logic [4:0]       capture_enable;

  // write wins the address; the write guard keeps the two apart
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      write_select[i] = wr_en & (wr_buffer == 3'(i));
      address[i] = write_select[i] ? wr_addr : rd_addr;
    end
  end

  sram_256x64 u_lbuf_0 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .read_en   (rd_en[0]),
    .write_en  (write_select[0]),
    .addr      (address[0]),
    .wdata     (wr_data),
    .rdata     (macro_rdata[0])
  );

  sram_256x64 u_lbuf_1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .read_en   (rd_en[1]),
    .write_en  (write_select[1]),
    .addr      (address[1]),
    .wdata     (wr_data),
    .rdata     (macro_rdata[1])
  );

  sram_256x64 u_lbuf_2 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .read_en   (rd_en[2]),
    .write_en  (write_select[2]),
    .addr      (address[2]),
    .wdata     (wr_data),
    .rdata     (macro_rdata[2])
  );

  sram_256x64 u_lbuf_3 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .read_en   (rd_en[3]),
    .write_en  (write_select[3]),
    .addr      (address[3]),
    .wdata     (wr_data),
    .rdata     (macro_rdata[3])
  );

  sram_256x64 u_lbuf_4 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .read_en   (rd_en[4]),
    .write_en  (write_select[4]),
    .addr      (address[4]),
    .wdata     (wr_data),
    .rdata     (macro_rdata[4])
  );

  // The bank has no reset input, so this copy of the read enables has none.
  // It follows rd_en, which is reset, and is known from the first reset clock.
  always_ff @(posedge clk) begin
    capture_enable <= rd_en;
  end

  // The macro's clock-to-output leaves no room for logic, so read data goes
  // straight from the pins into these capture registers. Each buffer's
  // registers are clocked in the clock after its read.
  for (genvar b = 0; b < 5; b++) begin : gen_capture
    logic gated_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (capture_enable[b]),
      .test_en   (test_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      rd_data[b] <= macro_rdata[b];
    end
  end

endmodule
