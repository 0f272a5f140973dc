// Row map probe

// The sequencer loads its row map on a read advance only. This probe follows
// a copy that loads in every clock instead, through the window's two map
// stages, and compares it with the design's copy in every clock in which a
// window row shifts, since no other clock reads the map.
module read_map_probe (
  input logic                 clk,
  input logic                 rst_sync_n,
  input logic                 test_en,
  input logic [3:0][2:0]      read_rows,
  input logic [3:0][2:0]      read_map,
  input logic [3:0]           shift_enable,
  input logic [3:0][2:0]      map_capture
);

  logic [3:0][2:0] free_map;
  logic [3:0][2:0] free_read;
  logic [3:0][2:0] free_capture;
  logic [3:0][2:0] last_map;
  logic [3:0][2:0] last_free_map;
  longint          compared = 0;
  longint          differed = 0;
  longint          test_clocks = 0;
  longint          map_toggles = 0;
  longint          free_toggles = 0;
  bit              started = 1'b0;

  function automatic int toggles(input logic [3:0][2:0] earlier, input logic [3:0][2:0] later);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 12; bit_index++)
      if (earlier[bit_index / 3][bit_index % 3] !== later[bit_index / 3][bit_index % 3]) count++;
    return count;
  endfunction

  initial $display("read map: following a row map loaded in every clock");

  // Values read here are those before the edge.
  always @(posedge clk) begin
    if (rst_sync_n === 1'b1) begin
      if (test_en !== 1'b0) begin
        test_clocks++;
      end else begin
        for (int row = 0; row < 4; row++) begin
          if (shift_enable[row] === 1'b1) begin
            compared++;
            if (free_capture[row] !== map_capture[row]) begin
              differed++;
              if (differed <= 10)
                $display("read map: ERROR row %0d shifts with buffer %0d, the free map gives %0d", row,
                         map_capture[row], free_capture[row]);
            end
          end
        end
      end
      if (started) begin
        map_toggles += toggles(last_map, read_map);
        free_toggles += toggles(last_free_map, free_map);
      end
      started = 1'b1;
      last_map = read_map;
      last_free_map = free_map;
    end

    // follow the free copy through both window stages
    free_capture = free_read;
    free_read = free_map;
    free_map = read_rows;
  end

  final begin
    $display("read map: %0d row shifts compared, %0d differed, %0d clocks in test mode not compared", compared,
             differed, test_clocks);
    $display("read map: %0d bit toggles of the row map, %0d of the free copy", map_toggles, free_toggles);
    if (compared == 0) $error("READ MAP FAIL: no row shift compared");
    else if (differed > 0) $error("READ MAP FAIL: %0d row shifts took another buffer", differed);
    else $display("READ MAP PASS");
  end

endmodule

bind udc_remap read_map_probe u_read_map_probe (
  .clk          (clk_pix),
  .rst_sync_n   (rst_pix_sync_n),
  .test_en      (gate_test_en),
  .read_rows    (u_lattice_seq.read_rows),
  .read_map     (read_map),
  .shift_enable (u_window.shift_enable),
  .map_capture  (u_window.map_capture)
);
