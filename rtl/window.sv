// Pixel window and tap select

module window
  import udc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_sync_n,
  input  logic                          test_en,

  // captured line buffer words
  input  logic [4:0][63:0]              rd_data,

  // read strobe, row map and issued emitters, registered with the read
  input  logic                          read_strobe,
  input  logic [3:0][2:0]               read_map,
  input  issue_t [1:0]                  issue,

  // lane bundles
  output logic [1:0]                    lane_valid,
  output emitter_t [1:0]                lane_emitter,
  output logic [1:0][TAPS*PIX_W-1:0]    lane_taps,
  output logic [1:0][16*PIX_W-1:0]      lane_luma,
  output logic [1:0][PIX_W-1:0]         lane_nearest
);

  typedef logic [1:0][PIX_W-1:0] luma_pair_t;

  // ---------------------------------------------------------------------
  // strobe and map follow the read through the buffers and the capture

  logic             strobe_read;
  logic [3:0]       shift_enable;
  logic [3:0][2:0]  map_read;
  logic [3:0][2:0]  map_capture;
  issue_t [1:0]     issue_read;
  issue_t [1:0]     issue_capture;
  issue_t [1:0]     issue_window;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      strobe_read <= 1'b0;
      shift_enable <= 4'd0;
      for (int lane = 0; lane < 2; lane++) begin
        issue_read[lane].valid <= 1'b0;
        issue_capture[lane].valid <= 1'b0;
        issue_window[lane].valid <= 1'b0;
      end
    end else begin
      strobe_read <= read_strobe;
      shift_enable <= {4{strobe_read}};
      for (int lane = 0; lane < 2; lane++) begin
        issue_read[lane].valid <= issue[lane].valid;
        issue_capture[lane].valid <= issue_read[lane].valid;
        issue_window[lane].valid <= issue_capture[lane].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    map_read <= read_map;
    map_capture <= map_read;
  end

  // issue delay, one clock gate for each stage and lane
  for (genvar lane = 0; lane < 2; lane++) begin : gen_issue
    logic read_clk;
    logic capture_clk;
    logic window_clk;

    clock_gate u_gate_read (
      .clk       (clk),
      .enable    (issue[lane].valid),
      .test_en   (test_en),
      .gated_clk (read_clk)
    );

    clock_gate u_gate_capture (
      .clk       (clk),
      .enable    (issue_read[lane].valid),
      .test_en   (test_en),
      .gated_clk (capture_clk)
    );

    clock_gate u_gate_window (
      .clk       (clk),
      .enable    (issue_capture[lane].valid),
      .test_en   (test_en),
      .gated_clk (window_clk)
    );

    always_ff @(posedge read_clk) begin
      issue_read[lane].emitter <= issue[lane].emitter;
      issue_read[lane].columns <= issue[lane].columns;
    end

    always_ff @(posedge capture_clk) begin
      issue_capture[lane].emitter <= issue_read[lane].emitter;
      issue_capture[lane].columns <= issue_read[lane].columns;
    end

    always_ff @(posedge window_clk) begin
      issue_window[lane].emitter <= issue_capture[lane].emitter;
      issue_window[lane].columns <= issue_capture[lane].columns;
    end
  end

  // ---------------------------------------------------------------------
  // row rotation and luma of the entering word

  logic [3:0][2*RGB_W-1:0] entering_pixels;
  luma_pair_t [3:0]        entering_luma;

  function automatic logic [PIX_W-1:0] luma_of(input logic [RGB_W-1:0] pixel);
    logic [PIX_W+1:0] sum;
    sum = {2'b00, pixel[29:20]} + {1'b0, pixel[19:10], 1'b0} + {2'b00, pixel[9:0]};
    return PIX_W'(sum >> 2);
  endfunction

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      entering_pixels[row] = '0;
      for (int b = 0; b < 5; b++) begin
        if (map_capture[row] == 3'(b)) begin
          entering_pixels[row] = rd_data[b][2*RGB_W-1:0];
        end
      end
      entering_luma[row][0] = luma_of(entering_pixels[row][RGB_W-1:0]);
      entering_luma[row][1] = luma_of(entering_pixels[row][2*RGB_W-1:RGB_W]);
    end
  end

  // ---------------------------------------------------------------------
  // window: four rows of four words, word 3 the newest, one clock gate for
  // each row and word

  logic [3:0][3:0][2*RGB_W-1:0] window_pixels;
  luma_pair_t [3:0][3:0]        window_luma;

  for (genvar row = 0; row < 4; row++) begin : gen_row
    for (genvar word = 0; word < 4; word++) begin : gen_word
      logic                gated_clk;
      logic [2*RGB_W-1:0]  pixels;
      luma_pair_t          luma;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (shift_enable[row]),
        .test_en   (test_en),
        .gated_clk (gated_clk)
      );

      if (word == 3) begin : gen_newest
        always_ff @(posedge gated_clk) begin
          pixels <= entering_pixels[row];
          luma <= entering_luma[row];
        end
      end else begin : gen_older
        always_ff @(posedge gated_clk) begin
          pixels <= window_pixels[row][word + 1];
          luma <= window_luma[row][word + 1];
        end
      end

      assign window_pixels[row][word] = pixels;
      assign window_luma[row][word] = luma;
    end
  end

  // ---------------------------------------------------------------------
  // tap select, first stage: the 4 x 4 block at the emitter's columns, in
  // its colour, one clock gate for each lane

  logic [1:0]                       block_valid;
  emitter_t [1:0]                   block_emitter;
  logic [1:0][3:0][3:0][PIX_W-1:0]  block_pixel;
  logic [1:0][3:0][3:0][PIX_W-1:0]  block_luma;

  function automatic logic [PIX_W-1:0] colour_of(input logic [RGB_W-1:0] pixel, input logic [1:0] colour);
    case (colour)
      COLOUR_R: return pixel[29:20];
      COLOUR_G: return pixel[19:10];
      default: return pixel[9:0];
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      block_valid <= 2'd0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        block_valid[lane] <= issue_window[lane].valid;
      end
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : gen_block
    logic gated_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (issue_window[lane].valid),
      .test_en   (test_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      block_emitter[lane] <= issue_window[lane].emitter;
      for (int y = 0; y < 4; y++) begin
        for (int x = 0; x < 4; x++) begin
          logic [2:0]       position;
          logic [RGB_W-1:0] pixel;
          position = issue_window[lane].columns[x];
          pixel = position[0] ? window_pixels[y][position[2:1]][2*RGB_W-1:RGB_W]
                              : window_pixels[y][position[2:1]][RGB_W-1:0];
          block_pixel[lane][y][x] <= colour_of(pixel, issue_window[lane].emitter.colour);
          block_luma[lane][y][x] <= window_luma[y][position[2:1]][position[0]];
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // second stage: taps in kernel order, luma block and nearest sample, one
  // clock gate for each lane

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      lane_valid <= 2'd0;
    end else begin
      lane_valid <= block_valid;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    logic gated_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (block_valid[lane]),
      .test_en   (test_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      lane_emitter[lane] <= block_emitter[lane];
      for (int t = 0; t < TAPS; t++) begin
        lane_taps[lane][t*PIX_W +: PIX_W] <= block_pixel[lane][TAP_DY[t] + 1][TAP_DX[t] + 1];
      end
      for (int y = 0; y < 4; y++) begin
        for (int x = 0; x < 4; x++) begin
          lane_luma[lane][(4*y + x)*PIX_W +: PIX_W] <= block_luma[lane][y][x];
        end
      end
      lane_nearest[lane] <= block_pixel[lane][1 + int'(block_emitter[lane].phase_y[1])][1 + int'(block_emitter[lane].phase_x[1])];
    end
  end

endmodule
