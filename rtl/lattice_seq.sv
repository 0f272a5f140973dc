// Lattice sequencer: sweeps, tile prefetch and emitter issue

module lattice_seq
  import udc_pkg::*;
(
  input  logic              clk,
  input  logic              test_en,
  input  logic              rst_sync_n,
  input  logic              scan_mode,

  // frame events
  input  logic              frame_start,
  input  logic [7:0]        frame_beats_m1,
  input  logic [8:0]        frame_lines_m1,
  input  logic [2:0]        frame_tile_shift,
  input  logic              frame_bank,
  input  logic              line_start,
  input  logic [8:0]        line_number,
  input  logic [2:0]        line_buffer,
  input  logic              frame_end,
  input  logic              frame_abort,
  output logic [4:0]        buffer_busy,

  // line buffer read, registered one edge before the buffers sample it
  output logic [4:0]        rd_en,
  output logic [7:0]        rd_addr,
  output logic              read_strobe,
  output logic [3:0][2:0]   read_map,

  // issued emitters, one a lane
  // verilator lint_off MULTIDRIVEN
  // The valid bits are on the free clock and the rest on gated clocks.
  output issue_t [1:0]      issue,
  // verilator lint_on MULTIDRIVEN
  // verilator lint_off UNUSEDSIGNAL
  // A lone emitter goes to lane 0 anyway, so lane 1's waiting is not read.
  input  logic [1:0]        coef_waiting,
  // verilator lint_on UNUSEDSIGNAL

  // table access to the tile and outline
  input  logic              tbl_req,
  input  logic              tbl_write,
  input  logic              tbl_select,
  input  logic [8:0]        tbl_index,
  // verilator lint_off UNUSEDSIGNAL
  // The tile is 48 bits wide and the outline 32.
  input  logic [63:0]       tbl_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic              tbl_done,
  output logic [63:0]       tbl_rdata
);

  localparam int SWEEPS = 4;
  localparam int QUEUE = 16;
  localparam int QW = $clog2(QUEUE + 1);

  typedef struct packed {
    logic             valid;
    logic             triggered;
    logic [1:0]       tag;
    logic [8:0]       row;
    logic [3:0][2:0]  map;
    logic [4:0]       buffers;
    logic [7:0]       beats_m1;
    logic [2:0]       tile_shift;
    logic             bank;
    logic             outline_requested;
    logic             outline_valid;
    logic             walk_started;
    logic             prefetched;
    logic [8:0]       first;
    logic [9:0]       limit;
    logic [7:0]       start;
    logic [5:0]       pairs_m1;
    logic [9:0]       base;
    logic             empty;
    logic             final_rep;
  } sweep_t;

  typedef struct packed {
    logic [7:0]         read;
    tap_columns_t       columns;
    logic [INDEX_W-1:0] index;
    logic [1:0]         colour;
    logic [1:0]         phase_x;
    logic [1:0]         phase_y;
    logic [GAIN_W-1:0]  gain;
    logic [ALPHA_W-1:0] alpha;
    logic [1:0]         tag;
  } entry_t;

  // completing read against the current read c: >= c, <= c, <= c+1
  typedef struct packed {
    logic at_or_after;
    logic at_or_before;
    logic before_next;
  } relation_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] tag;
    logic       first_read;
    logic       last_read;
    logic       first_rep;
    logic [5:0] pair;
    logic [9:0] rep_base;
    logic [8:0] first;
    logic [9:0] limit;
    logic [7:0] beats_m1;
  } tile_read_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] tag;
    logic       macro;
    logic [7:0] beats_m1;
    logic [2:0] tile_shift;
  } outline_read_t;

  function automatic logic [2:0] buffer_back(input logic [2:0] buffer, input logic [2:0] steps);
    logic [3:0] value;
    value = {1'b0, buffer} + 4'd5 - {1'b0, steps};
    if (value >= 4'd5) begin
      value = value - 4'd5;
    end
    return value[2:0];
  endfunction

  // No emitter of a row completes before the read of its FIRST column, so a
  // new sweep runs up to that read without waiting for the tile walk.
  function automatic logic [7:0] first_read(input sweep_t row);
    logic [9:0] half;
    half = ({1'b0, row.first} + 10'd2) >> 1;
    if (half > {2'b00, row.beats_m1}) begin
      half = {2'b00, row.beats_m1};
    end
    if (!row.outline_valid || half[7:0] < 8'd1) begin
      return 8'd1;
    end else if (row.empty) begin
      return 8'hff;
    end
    return half[7:0];
  endfunction

  function automatic logic [4:0] buffer_mask(input logic [3:0][2:0] map);
    logic [4:0] mask;
    mask = 5'd0;
    for (int k = 0; k < 4; k++) begin
      mask[map[k]] = 1'b1;
    end
    return mask;
  endfunction

  // ---------------------------------------------------------------------
  // state

  // verilator lint_off MULTIDRIVEN
  // The valid bits are on the free clock and the rest on a gated clock.
  sweep_t [SWEEPS-1:0] sweep;
  // verilator lint_on MULTIDRIVEN
  sweep_t [SWEEPS-1:0] sweep_next;
  logic [SWEEPS-1:0][7:0] passed;
  logic [SWEEPS-1:0][7:0] passed_next;
  logic [1:0]          next_tag;
  logic [1:0]          next_tag_next;

  logic [7:0]          latched_beats_m1;
  logic [8:0]          latched_lines_m1;
  logic [2:0]          latched_tile_shift;
  logic                latched_bank;
  logic [2:0]          last_buffer;

  logic                active;
  logic [7:0]          current_read;
  logic [7:0]          current_read_plus1;
  logic [7:0]          current_read_plus2;
  logic                reads_done;
  logic                held;
  logic [7:0]          last_issued_read;

  entry_t [QUEUE-1:0]    queue;
  relation_t [QUEUE-1:0] relation;
  logic [QW-1:0]         queue_count;

  // verilator lint_off MULTIDRIVEN
  // The valid bits are on the free clock and the rest on gated clocks.
  tile_read_t          tile_stage_1;
  tile_read_t          tile_stage_2;
  tile_read_t          tile_stage_3;
  outline_read_t       outline_stage_1;
  outline_read_t       outline_stage_2;
  outline_read_t       outline_stage_3;
  // verilator lint_on MULTIDRIVEN

  logic                walk_active;
  logic [1:0]          walk_tag;
  logic                walk_first;
  logic [9:0]          walk_rep_base;
  logic [9:0]          walk_base_step;
  logic [5:0]          walk_pair;
  logic [5:0]          walk_pairs_m1;
  logic [7:0]          walk_address;
  logic [7:0]          walk_start_address;
  logic                walk_final_rep;
  logic [8:0]          walk_first_column;
  logic [9:0]          walk_limit;
  logic [7:0]          walk_beats_m1;
  logic                walk_offset_known;
  logic [5:0]          walk_least_offset;
  logic                walk_first_rep;
  logic [5:0]          walk_end_offset;
  logic                walk_cut_found;
  logic                walk_cut_known;
  logic [5:0]          walk_cut_pair;

  logic [INDEX_W-1:0]  index_count;
  logic                landing_valid;
  logic                row_ended;
  logic                walk_row_ended;
  logic [1:0]          entry_inside;
  logic [1:0]          entry_outside;

  // ---------------------------------------------------------------------
  // memories

  logic [7:0]          tile_addr;
  logic [1:0]          tile_read_en;
  logic [1:0]          tile_write_en;
  logic [47:0]         tile_wdata;
  logic [1:0][47:0]    tile_macro_rdata;
  logic [1:0][47:0]    tile_rdata;
  logic [7:0]          outline_addr;
  logic [1:0]          outline_read_en;
  logic [1:0]          outline_write_en;
  logic [31:0]         outline_wdata;
  logic [1:0][31:0]    outline_macro_rdata;
  logic [1:0][31:0]    outline_rdata;

  logic                access_busy;
  logic                tile_access;
  logic                outline_access;
  logic                access_stage_1;
  logic                access_stage_2;
  logic                access_stage_4;
  logic [2:0]          access_select;
  logic [2:0]          access_macro;

  sram_256x48 u_tile_0 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .read_en   (tile_read_en[0]),
    .write_en  (tile_write_en[0]),
    .addr      (tile_addr),
    .wdata     (tile_wdata),
    .rdata     (tile_macro_rdata[0])
  );

  sram_256x48 u_tile_1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .read_en   (tile_read_en[1]),
    .write_en  (tile_write_en[1]),
    .addr      (tile_addr),
    .wdata     (tile_wdata),
    .rdata     (tile_macro_rdata[1])
  );

  sram_256x32 u_outline_0 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .read_en   (outline_read_en[0]),
    .write_en  (outline_write_en[0]),
    .addr      (outline_addr),
    .wdata     (outline_wdata),
    .rdata     (outline_macro_rdata[0])
  );

  sram_256x32 u_outline_1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .read_en   (outline_read_en[1]),
    .write_en  (outline_write_en[1]),
    .addr      (outline_addr),
    .wdata     (outline_wdata),
    .rdata     (outline_macro_rdata[1])
  );

  // read data straight from the pins into capture registers
  // A capture gate opens for the edge after a macro read, whether the read
  // was the walk's, the outline setup's or a table read.
  logic tile_capture_load;
  logic outline_capture_load;
  logic tile_capture_clk;
  logic outline_capture_clk;

  assign tile_capture_load = tile_stage_2.valid | (access_stage_2 & ~tbl_select & ~tbl_write);
  assign outline_capture_load = outline_stage_2.valid | (access_stage_2 & tbl_select & ~tbl_write);

  clock_gate u_gate_tile_capture (
    .clk       (clk),
    .enable    (tile_capture_load),
    .test_en   (test_en),
    .gated_clk (tile_capture_clk)
  );

  clock_gate u_gate_outline_capture (
    .clk       (clk),
    .enable    (outline_capture_load),
    .test_en   (test_en),
    .gated_clk (outline_capture_clk)
  );

  always_ff @(posedge tile_capture_clk) begin
    tile_rdata <= tile_macro_rdata;
  end

  always_ff @(posedge outline_capture_clk) begin
    outline_rdata <= outline_macro_rdata;
  end

  // check that each capture read follows an open gate
  logic tile_capture_open;
  logic outline_capture_open;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tile_capture_open <= 1'b0;
      outline_capture_open <= 1'b0;
    end else begin
      tile_capture_open <= tile_capture_load;
      outline_capture_open <= outline_capture_load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      if (tile_stage_3.valid || (tbl_done && !tbl_select && !tbl_write)) begin
        assert (tile_capture_open)
          else $error("lattice_seq: tile read data used after a closed capture gate");
      end
      if (outline_stage_3.valid || (tbl_done && tbl_select && !tbl_write)) begin
        assert (outline_capture_open)
          else $error("lattice_seq: outline read data used after a closed capture gate");
      end
    end
  end

  // ---------------------------------------------------------------------
  // frame configuration for rows announced later

  logic config_load;
  logic config_clk;

  assign config_load = frame_start | line_start;

  clock_gate u_gate_config (
    .clk       (clk),
    .enable    (config_load),
    .test_en   (test_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (frame_start) begin
      latched_beats_m1 <= frame_beats_m1;
      latched_lines_m1 <= frame_lines_m1;
      latched_tile_shift <= frame_tile_shift;
      latched_bank <= frame_bank;
    end
    if (line_start) begin
      last_buffer <= line_buffer;
    end
  end

  // frame end rows waiting for room in the sweep queue
  // The next frame's first line may start in the clock of the frame's end
  // and take the latched configuration, so the waiting rows keep a copy.
  logic        end_pending;
  logic        end_waiting;
  logic        end_push;
  logic        end_copy_load;
  logic        end_copy_clk;
  logic [7:0]  end_beats_m1;
  logic [8:0]  end_lines_m1;
  logic [2:0]  end_tile_shift;
  logic        end_bank;
  logic [2:0]  end_buffer;
  logic [7:0]  ending_beats_m1;
  logic [8:0]  ending_lines_m1;
  logic [2:0]  ending_tile_shift;
  logic        ending_bank;
  logic [2:0]  ending_buffer;

  assign end_waiting = frame_end | end_pending;
  assign end_copy_load = frame_end & ~end_push;

  clock_gate u_gate_end_copy (
    .clk       (clk),
    .enable    (end_copy_load),
    .test_en   (test_en),
    .gated_clk (end_copy_clk)
  );

  always_ff @(posedge end_copy_clk) begin
    end_beats_m1 <= latched_beats_m1;
    end_lines_m1 <= latched_lines_m1;
    end_tile_shift <= latched_tile_shift;
    end_bank <= latched_bank;
    end_buffer <= last_buffer;
  end

  always_comb begin
    ending_beats_m1 = end_pending ? end_beats_m1 : latched_beats_m1;
    ending_lines_m1 = end_pending ? end_lines_m1 : latched_lines_m1;
    ending_tile_shift = end_pending ? end_tile_shift : latched_tile_shift;
    ending_bank = end_pending ? end_bank : latched_bank;
    ending_buffer = end_pending ? end_buffer : last_buffer;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      end_pending <= 1'b0;
    end else begin
      end_pending <= end_waiting & ~end_push;
    end
  end

  // ---------------------------------------------------------------------
  // announce and trigger

  // Line n announces row n-2 (its four lines are then known) and starts
  // row n-3; the frame's end announces the last two rows and starts all.
  logic        line_announces;
  logic        line_triggers;
  sweep_t      announce_line;
  sweep_t      announce_end_first;
  sweep_t      announce_end_last;
  logic        end_has_two;
  logic [1:0]  end_count;
  logic [1:0]  push_count;
  sweep_t      push_0;
  sweep_t      push_1;

  always_comb begin
    line_announces = line_start & (line_number >= 9'd2);
    line_triggers = line_start & (line_number >= 9'd3);
    end_has_two = ending_lines_m1 != 9'd0;
    end_count = end_has_two ? 2'd2 : 2'd1;

    announce_line = '0;
    announce_line.valid = 1'b1;
    announce_line.row = line_number - 9'd2;
    announce_line.map[0] = (line_number >= 9'd3) ? buffer_back(line_buffer, 3'd3) : buffer_back(line_buffer, 3'd2);
    announce_line.map[1] = buffer_back(line_buffer, 3'd2);
    announce_line.map[2] = buffer_back(line_buffer, 3'd1);
    announce_line.map[3] = line_buffer;
    announce_line.beats_m1 = latched_beats_m1;
    announce_line.tile_shift = latched_tile_shift;
    announce_line.bank = latched_bank;
    announce_line.buffers = buffer_mask(announce_line.map);

    announce_end_first = '0;
    announce_end_first.valid = 1'b1;
    announce_end_first.triggered = 1'b1;
    announce_end_first.row = ending_lines_m1 - 9'd1;
    announce_end_first.map[0] = (ending_lines_m1 >= 9'd2) ? buffer_back(ending_buffer, 3'd2) : buffer_back(ending_buffer, 3'd1);
    announce_end_first.map[1] = buffer_back(ending_buffer, 3'd1);
    announce_end_first.map[2] = ending_buffer;
    announce_end_first.map[3] = ending_buffer;
    announce_end_first.beats_m1 = ending_beats_m1;
    announce_end_first.tile_shift = ending_tile_shift;
    announce_end_first.bank = ending_bank;
    announce_end_first.buffers = buffer_mask(announce_end_first.map);

    announce_end_last = '0;
    announce_end_last.valid = 1'b1;
    announce_end_last.triggered = 1'b1;
    announce_end_last.row = ending_lines_m1;
    announce_end_last.map[0] = end_has_two ? buffer_back(ending_buffer, 3'd1) : ending_buffer;
    announce_end_last.map[1] = ending_buffer;
    announce_end_last.map[2] = ending_buffer;
    announce_end_last.map[3] = ending_buffer;
    announce_end_last.beats_m1 = ending_beats_m1;
    announce_end_last.tile_shift = ending_tile_shift;
    announce_end_last.bank = ending_bank;
    announce_end_last.buffers = buffer_mask(announce_end_last.map);

  end

  logic [SWEEPS-1:0] trigger_now;
  logic              trigger_taken;

  always_comb begin
    trigger_now = '0;
    trigger_taken = 1'b0;
    for (int s = 0; s < SWEEPS; s++) begin
      if (sweep[s].valid && !sweep[s].triggered) begin
        if (frame_end) begin
          trigger_now[s] = 1'b1;
        end else if (line_triggers && !trigger_taken) begin
          trigger_now[s] = 1'b1;
          trigger_taken = 1'b1;
        end
      end
    end
  end

  // rows of a broken frame that have not started
  logic [3:0]        dropped_tags;
  logic [1:0]        dropped_count;

  always_comb begin
    dropped_tags = '0;
    dropped_count = 2'd0;
    for (int s = 0; s < SWEEPS; s++) begin
      if (frame_abort && sweep[s].valid && !sweep[s].triggered) begin
        dropped_tags[sweep[s].tag] = 1'b1;
        dropped_count = dropped_count + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // issue and sweep advance

  logic        head_0;
  logic        head_1;
  logic        head_2;
  logic        row_complete;
  logic        next_ready;
  logic        start_ready;
  logic        advance_ok;
  logic        advance_in_sweep;
  logic        switch_sweep;
  logic        retire_sweep;
  logic        start_sweep;
  logic        advance;
  logic        new_sweep;
  logic        issue_0;
  logic        issue_1;
  logic        late_0;
  logic        late_1;
  logic [1:0]  issued;
  logic        pop_sweep;
  logic [4:0]  read_buffers;
  logic [3:0][2:0] read_rows;
  logic [7:0]  read_beats_m1;

  always_comb begin
    head_0 = (queue_count >= QW'(1)) & (queue[0].tag == sweep[0].tag);
    head_1 = (queue_count >= QW'(2)) & (queue[1].tag == sweep[0].tag);
    head_2 = (queue_count >= QW'(3)) & (queue[2].tag == sweep[0].tag);
    row_complete = sweep[0].prefetched;
    next_ready = sweep[1].valid & (sweep[1].triggered | trigger_now[1]);
    start_ready = sweep[0].valid & (sweep[0].triggered | trigger_now[0]);

    // No emitter of the read before may be left behind. With none of the
    // row queued, later ones complete no earlier than the last one issued
    // or the last entry landed, skipped ones included.
    advance_ok = head_0 ? relation[0].at_or_after
                        : (row_complete | (last_issued_read >= current_read) | (passed[0] >= current_read));
    advance_in_sweep = active & ~reads_done & advance_ok;
    switch_sweep = active & reads_done & next_ready & row_complete & ~head_2 & (~head_0 | relation[0].at_or_after);
    retire_sweep = active & reads_done & ~next_ready & row_complete & ~head_0;
    start_sweep = ~active & start_ready;
    new_sweep = switch_sweep | start_sweep;
    advance = advance_in_sweep | new_sweep;
    pop_sweep = switch_sweep | retire_sweep;

    // up to two in order, with the read just made or the one before
    if (advance_in_sweep) begin
      issue_0 = head_0 & relation[0].before_next;
      issue_1 = head_1 & relation[1].before_next;
      late_0 = relation[0].at_or_before;
      late_1 = relation[1].at_or_before;
    end else if (switch_sweep) begin
      issue_0 = head_0;
      issue_1 = head_1;
      late_0 = 1'b1;
      late_1 = 1'b1;
    end else begin
      issue_0 = active & head_0 & relation[0].at_or_before;
      issue_1 = active & head_1 & relation[1].at_or_before;
      late_0 = ~relation[0].at_or_after;
      late_1 = ~relation[1].at_or_after;
    end
    issue_1 = issue_1 & issue_0;
    issued = {1'b0, issue_0} + {1'b0, issue_1};

    read_buffers = switch_sweep ? sweep[1].buffers : sweep[0].buffers;
    read_rows = switch_sweep ? sweep[1].map : sweep[0].map;
    read_beats_m1 = switch_sweep ? sweep[1].beats_m1 : sweep[0].beats_m1;
  end

  // issue registers
  function automatic tap_columns_t shift_columns(input tap_columns_t columns, input logic late);
    tap_columns_t shifted;
    for (int k = 0; k < 4; k++) begin
      shifted[k] = late ? columns[k] - 3'd2 : columns[k];
    end
    return shifted;
  endfunction

  issue_t issue_first;
  issue_t issue_second;

  always_comb begin
    issue_first.valid = issue_0;
    issue_first.emitter.index = queue[0].index;
    issue_first.emitter.colour = queue[0].colour;
    issue_first.emitter.phase_x = queue[0].phase_x;
    issue_first.emitter.phase_y = queue[0].phase_y;
    issue_first.emitter.gain = queue[0].gain;
    issue_first.emitter.alpha = queue[0].alpha;
    issue_first.emitter.bank = sweep[0].bank;
    issue_first.columns = shift_columns(queue[0].columns, late_0);
    issue_second.valid = issue_1;
    issue_second.emitter.index = queue[1].index;
    issue_second.emitter.colour = queue[1].colour;
    issue_second.emitter.phase_x = queue[1].phase_x;
    issue_second.emitter.phase_y = queue[1].phase_y;
    issue_second.emitter.gain = queue[1].gain;
    issue_second.emitter.alpha = queue[1].alpha;
    issue_second.emitter.bank = sweep[0].bank;
    issue_second.columns = shift_columns(queue[1].columns, late_1);
  end

  // A lone emitter goes to lane 1 while lane 0's coefficients wait for a
  // table access, so that the access finds an idle clock.
  logic [1:0] issue_load;
  logic       issue_0_clk;
  logic       issue_1_clk;

  assign issue_load[0] = issue_first.valid & (issue_second.valid | ~coef_waiting[0]);
  assign issue_load[1] = issue_second.valid | (issue_first.valid & coef_waiting[0]);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      issue[0].valid <= 1'b0;
      issue[1].valid <= 1'b0;
    end else begin
      issue[0].valid <= issue_load[0];
      issue[1].valid <= issue_load[1];
    end
  end

  // gate each lane's emitter by its valid
  clock_gate u_gate_issue_0 (
    .clk       (clk),
    .enable    (issue_load[0]),
    .test_en   (test_en),
    .gated_clk (issue_0_clk)
  );

  clock_gate u_gate_issue_1 (
    .clk       (clk),
    .enable    (issue_load[1]),
    .test_en   (test_en),
    .gated_clk (issue_1_clk)
  );

  always_ff @(posedge issue_0_clk) begin
    issue[0].emitter <= issue_first.emitter;
    issue[0].columns <= issue_first.columns;
  end

  always_ff @(posedge issue_1_clk) begin
    if (issue_1) begin
      issue[1].emitter <= issue_second.emitter;
      issue[1].columns <= issue_second.columns;
    end else begin
      issue[1].emitter <= issue_first.emitter;
      issue[1].columns <= issue_first.columns;
    end
  end

  // sweep read state
  logic reads_done_next;
  logic active_next;
  logic sweep_held;

  // A sweep that waits, or whose emitters wait past its last read, no
  // longer meets the latency bound.
  assign sweep_held = active & ~switch_sweep
                    & ((~reads_done & ~advance_ok)
                     | (head_0 & ~relation[0].at_or_after)
                     | (reads_done & (next_ready | ~row_complete))
                     | (reads_done & (head_2 | (head_1 & ~issue_1) | (head_0 & ~issue_0))));

  always_comb begin
    active_next = new_sweep | (active & ~retire_sweep);
    if (new_sweep) begin
      reads_done_next = read_beats_m1 == 8'd0;
    end else if (advance_in_sweep) begin
      reads_done_next = current_read_plus1 == sweep[0].beats_m1;
    end else begin
      reads_done_next = reads_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      active <= 1'b0;
      reads_done <= 1'b0;
      held <= 1'b0;
      last_issued_read <= 8'd1;
      current_read <= 8'd0;
      current_read_plus1 <= 8'd1;
      current_read_plus2 <= 8'd2;
      rd_en <= 5'd0;
      rd_addr <= 8'd0;
      read_strobe <= 1'b0;
    end else begin
      active <= active_next;
      reads_done <= reads_done_next;
      if (new_sweep) begin
        current_read <= 8'd0;
        current_read_plus1 <= 8'd1;
        current_read_plus2 <= 8'd2;
        held <= 1'b0;
        last_issued_read <= switch_sweep ? first_read(sweep[1]) : first_read(sweep[0]);
      end else if (issue_1) begin
        last_issued_read <= queue[1].read;
      end else if (issue_0) begin
        last_issued_read <= queue[0].read;
      end
      if (advance_in_sweep) begin
        current_read <= current_read_plus1;
        current_read_plus1 <= current_read_plus2;
        current_read_plus2 <= current_read_plus2 + 8'd1;
      end
      if (sweep_held) begin
        held <= 1'b1;
      end
      rd_en <= advance ? read_buffers : 5'd0;
      if (advance) begin
        rd_addr <= new_sweep ? 8'd0 : current_read_plus1;
      end
      read_strobe <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      read_map <= read_rows;
    end
  end

  // ---------------------------------------------------------------------
  // outline reads, one row at a time ahead of the walk

  logic        outline_read;
  logic [1:0]  outline_slot;
  logic [31:0] outline_word;
  logic [8:0]  setup_first;
  logic [8:0]  setup_last;
  logic [9:0]  setup_limit;
  logic [7:0]  setup_step;
  logic [9:0]  setup_base;
  logic [9:0]  setup_line_last;
  logic        setup_empty;
  logic        setup_final;

  always_comb begin
    outline_read = 1'b0;
    outline_slot = 2'd0;
    for (int s = SWEEPS - 1; s >= 0; s--) begin
      if (sweep[s].valid && !sweep[s].outline_requested) begin
        outline_read = 1'b1;
        outline_slot = 2'(s);
      end
    end
    outline_read = outline_read & ~frame_abort;
  end

  // row setup from the outline word
  always_comb begin
    outline_word = outline_rdata[outline_stage_3.macro];
    setup_first = outline_word[8:0];
    setup_last = outline_word[17:9];
    setup_step = 8'd1 << outline_stage_3.tile_shift;
    setup_line_last = {1'b0, outline_stage_3.beats_m1, 1'b1};
    setup_limit = ({1'b0, setup_last} < setup_line_last) ? {1'b0, setup_last} : setup_line_last;
    setup_base = {1'b0, setup_first} & ~{2'b00, setup_step - 8'd1};
    setup_empty = (setup_first > setup_last) | (setup_base > setup_limit);
    setup_final = (setup_base + {2'b00, setup_step}) > setup_limit;
  end

  logic [3:1] outline_load;
  logic [3:1] outline_stage_clk;

  assign outline_load[1] = outline_read;
  assign outline_load[2] = outline_stage_1.valid & ~dropped_tags[outline_stage_1.tag];
  assign outline_load[3] = outline_stage_2.valid & ~dropped_tags[outline_stage_2.tag];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      outline_stage_1.valid <= 1'b0;
      outline_stage_2.valid <= 1'b0;
      outline_stage_3.valid <= 1'b0;
    end else begin
      outline_stage_1.valid <= outline_load[1];
      outline_stage_2.valid <= outline_load[2];
      outline_stage_3.valid <= outline_load[3];
    end
  end

  // gate each stage by the valid it registers
  for (genvar stage = 1; stage <= 3; stage++) begin : gen_outline_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (outline_load[stage]),
      .test_en   (test_en),
      .gated_clk (outline_stage_clk[stage])
    );
  end

  always_ff @(posedge outline_stage_clk[1]) begin
    outline_stage_1.tag <= sweep[outline_slot].tag;
    outline_stage_1.macro <= sweep[outline_slot].row[8];
    outline_stage_1.beats_m1 <= sweep[outline_slot].beats_m1;
    outline_stage_1.tile_shift <= sweep[outline_slot].tile_shift;
  end

  always_ff @(posedge outline_stage_clk[2]) begin
    outline_stage_2.tag <= outline_stage_1.tag;
    outline_stage_2.macro <= outline_stage_1.macro;
    outline_stage_2.beats_m1 <= outline_stage_1.beats_m1;
    outline_stage_2.tile_shift <= outline_stage_1.tile_shift;
  end

  always_ff @(posedge outline_stage_clk[3]) begin
    outline_stage_3.tag <= outline_stage_2.tag;
    outline_stage_3.macro <= outline_stage_2.macro;
    outline_stage_3.beats_m1 <= outline_stage_2.beats_m1;
    outline_stage_3.tile_shift <= outline_stage_2.tile_shift;
  end

  // ---------------------------------------------------------------------
  // tile walk: one pair a clock while the queue has room

  logic        walk_start;
  logic [1:0]  walk_slot;
  logic        walk_read;
  logic        walk_last_read;
  logic        walk_finishing;
  logic [QW:0] room_needed;
  logic        queue_has_room;
  logic [9:0]  walk_next_base;

  always_comb begin
    walk_start = 1'b0;
    walk_slot = 2'd0;
    for (int s = SWEEPS - 1; s >= 0; s--) begin
      if (sweep[s].valid && sweep[s].outline_valid && !sweep[s].walk_started) begin
        walk_start = 1'b1;
        walk_slot = 2'(s);
      end
    end

    // Reserve two entries for every pair in flight, so the queue can't
    // overflow whatever the filter keeps.
    room_needed = (QW + 1)'(queue_count)
                + (QW + 1)'({tile_stage_1.valid, 1'b0})
                + (QW + 1)'({tile_stage_2.valid, 1'b0})
                + (QW + 1)'({tile_stage_3.valid, 1'b0})
                + (QW + 1)'(2)
                - (QW + 1)'(issued);
    queue_has_room = room_needed <= (QW + 1)'(QUEUE);

    walk_next_base = walk_rep_base + walk_base_step;

    // An entry past the row's end ends the walk, since offsets do not
    // decrease; the reads of the row still in flight are dropped.
    walk_row_ended = row_ended & (tile_stage_3.tag == walk_tag);
    walk_read = walk_active & queue_has_room & ~frame_abort & ~walk_row_ended;
    // Offsets do not decrease, so once the row's first entry is known a
    // repetition that starts it past the row's end is not read.
    walk_last_read = ((walk_pair == walk_pairs_m1)
                      & (walk_final_rep | (walk_offset_known & ((walk_next_base + {4'd0, walk_least_offset}) > walk_limit))))
                   | (walk_final_rep & ~walk_first_rep & walk_cut_known & walk_cut_found & (walk_pair == walk_cut_pair));
    walk_finishing = walk_read & walk_last_read;
    walk_start = walk_start & (~walk_active | walk_finishing | walk_row_ended) & ~frame_abort;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      walk_active <= 1'b0;
    end else if (walk_start) begin
      walk_active <= ~sweep[walk_slot].empty;
    end else if (walk_finishing || walk_row_ended || (frame_abort && dropped_tags[walk_tag])) begin
      walk_active <= 1'b0;
    end
  end

  logic walk_load;
  logic walk_clk;

  assign walk_load = walk_start | walk_read | (landing_valid & (tile_stage_3.first_read | tile_stage_3.first_rep));

  clock_gate u_gate_walk (
    .clk       (clk),
    .enable    (walk_load),
    .test_en   (test_en),
    .gated_clk (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (walk_start) begin
      walk_tag <= sweep[walk_slot].tag;
      walk_first <= 1'b1;
      walk_rep_base <= sweep[walk_slot].base;
      walk_base_step <= {2'b00, 8'd1 << sweep[walk_slot].tile_shift};
      walk_pair <= 6'd0;
      walk_pairs_m1 <= sweep[walk_slot].pairs_m1;
      walk_address <= sweep[walk_slot].start;
      walk_start_address <= sweep[walk_slot].start;
      walk_final_rep <= sweep[walk_slot].final_rep;
      walk_first_column <= sweep[walk_slot].first;
      walk_limit <= sweep[walk_slot].limit;
      walk_beats_m1 <= sweep[walk_slot].beats_m1;
      walk_offset_known <= 1'b0;
      walk_first_rep <= 1'b1;
      walk_end_offset <= sweep[walk_slot].limit[5:0] & ~(6'h3f << sweep[walk_slot].tile_shift);
      walk_cut_found <= 1'b0;
      walk_cut_known <= 1'b0;
    end else begin
      // The first repetition shows which pairs hold entries up to the
      // final repetition's end, since every repetition has the same offsets.
      if (landing_valid && tile_stage_3.first_rep && tile_stage_3.tag == walk_tag && !walk_cut_known) begin
        if (entry_inside[0] || entry_inside[1]) begin
          walk_cut_found <= 1'b1;
          walk_cut_pair <= tile_stage_3.pair;
        end
        if (entry_outside[0] || entry_outside[1] || tile_stage_3.pair == walk_pairs_m1) begin
          walk_cut_known <= 1'b1;
        end
      end
      // least offset of the row, from its first pair
      if (landing_valid && tile_stage_3.first_read && tile_stage_3.tag == walk_tag && !walk_offset_known) begin
        if (tile_rdata[0][11:10] != COLOUR_NONE) begin
          walk_offset_known <= 1'b1;
          walk_least_offset <= tile_rdata[0][5:0];
        end else if (tile_rdata[1][11:10] != COLOUR_NONE) begin
          walk_offset_known <= 1'b1;
          walk_least_offset <= tile_rdata[1][5:0];
        end
      end
    end
    if (!walk_start && walk_read) begin
      walk_first <= 1'b0;
      if (walk_pair == walk_pairs_m1) begin
        walk_pair <= 6'd0;
        walk_first_rep <= 1'b0;
        walk_address <= walk_start_address;
        walk_rep_base <= walk_next_base;
        walk_final_rep <= (walk_next_base + walk_base_step) > walk_limit;
      end else begin
        walk_pair <= walk_pair + 6'd1;
        walk_address <= walk_address + 8'd1;
      end
    end
  end

  // tile reads in flight
  logic [3:1] tile_load;
  logic [3:1] tile_stage_clk;

  assign tile_load[1] = walk_read;
  assign tile_load[2] = tile_stage_1.valid & ~dropped_tags[tile_stage_1.tag]
                      & ~(row_ended & (tile_stage_1.tag == tile_stage_3.tag));
  assign tile_load[3] = tile_stage_2.valid & ~dropped_tags[tile_stage_2.tag]
                      & ~(row_ended & (tile_stage_2.tag == tile_stage_3.tag));

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tile_stage_1.valid <= 1'b0;
      tile_stage_2.valid <= 1'b0;
      tile_stage_3.valid <= 1'b0;
    end else begin
      tile_stage_1.valid <= tile_load[1];
      tile_stage_2.valid <= tile_load[2];
      tile_stage_3.valid <= tile_load[3];
    end
  end

  // gate each stage by the valid it registers
  for (genvar stage = 1; stage <= 3; stage++) begin : gen_tile_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (tile_load[stage]),
      .test_en   (test_en),
      .gated_clk (tile_stage_clk[stage])
    );
  end

  always_ff @(posedge tile_stage_clk[1]) begin
    tile_stage_1.tag <= walk_tag;
    tile_stage_1.first_read <= walk_first;
    tile_stage_1.last_read <= walk_last_read;
    tile_stage_1.first_rep <= walk_first_rep;
    tile_stage_1.pair <= walk_pair;
    tile_stage_1.rep_base <= walk_rep_base;
    tile_stage_1.first <= walk_first_column;
    tile_stage_1.limit <= walk_limit;
    tile_stage_1.beats_m1 <= walk_beats_m1;
  end

  always_ff @(posedge tile_stage_clk[2]) begin
    tile_stage_2.tag <= tile_stage_1.tag;
    tile_stage_2.first_read <= tile_stage_1.first_read;
    tile_stage_2.last_read <= tile_stage_1.last_read;
    tile_stage_2.first_rep <= tile_stage_1.first_rep;
    tile_stage_2.pair <= tile_stage_1.pair;
    tile_stage_2.rep_base <= tile_stage_1.rep_base;
    tile_stage_2.first <= tile_stage_1.first;
    tile_stage_2.limit <= tile_stage_1.limit;
    tile_stage_2.beats_m1 <= tile_stage_1.beats_m1;
  end

  always_ff @(posedge tile_stage_clk[3]) begin
    tile_stage_3.tag <= tile_stage_2.tag;
    tile_stage_3.first_read <= tile_stage_2.first_read;
    tile_stage_3.last_read <= tile_stage_2.last_read;
    tile_stage_3.first_rep <= tile_stage_2.first_rep;
    tile_stage_3.pair <= tile_stage_2.pair;
    tile_stage_3.rep_base <= tile_stage_2.rep_base;
    tile_stage_3.first <= tile_stage_2.first;
    tile_stage_3.limit <= tile_stage_2.limit;
    tile_stage_3.beats_m1 <= tile_stage_2.beats_m1;
  end

  // ---------------------------------------------------------------------
  // filter: skip colour 3 and columns left of FIRST, end past the row

  logic [1:0]           keep;
  logic [1:0]           ends;
  entry_t [1:0]         candidate;
  relation_t [1:0]      candidate_hold;
  relation_t [1:0]      candidate_advance;
  relation_t [1:0]      candidate_new;
  entry_t               land_0;
  entry_t               land_1;
  relation_t            land_relation_0;
  relation_t            land_relation_1;
  logic [1:0]           land_count;
  logic [7:0]           landed_read;
  logic [INDEX_W-1:0]   index_base;

  always_comb begin
    landing_valid = tile_stage_3.valid & ~dropped_tags[tile_stage_3.tag];
    index_base = tile_stage_3.first_read ? '0 : index_count;
    for (int e = 0; e < 2; e++) begin
      logic [29:0] word;
      logic [9:0]  column;
      logic [9:0]  half;
      logic [9:0]  line_last;
      logic        skip;
      logic        beyond;
      logic [2:0]  low;

      word = tile_rdata[e][29:0];
      column = tile_stage_3.rep_base + {4'd0, word[5:0]};
      line_last = {1'b0, tile_stage_3.beats_m1, 1'b1};
      skip = (word[11:10] == COLOUR_NONE) | (column < {1'b0, tile_stage_3.first});
      beyond = column > tile_stage_3.limit;
      keep[e] = landing_valid & ~skip & ~beyond;
      ends[e] = landing_valid & ~skip & beyond;

      half = (column + 10'd2) >> 1;
      candidate[e].read = (half > {2'b00, tile_stage_3.beats_m1}) ? tile_stage_3.beats_m1 : half[7:0];

      // window column of each tap column, clamped to the line
      low = 3'd3 + {2'b00, column[0]};
      if (column == line_last) begin
        candidate[e].columns = {3'd7, 3'd7, 3'd7, 3'd6};
      end else if (column == line_last - 10'd1) begin
        candidate[e].columns = {3'd7, 3'd7, 3'd6, 3'd5};
      end else if (column == 10'd0) begin
        candidate[e].columns = {3'd6, 3'd5, 3'd4, 3'd4};
      end else begin
        candidate[e].columns = {low + 3'd3, low + 3'd2, low + 3'd1, low};
      end

      candidate[e].index = '0;
      candidate[e].colour = word[11:10];
      candidate[e].phase_x = word[7:6];
      candidate[e].phase_y = word[9:8];
      candidate[e].gain = word[21:12];
      candidate[e].alpha = word[29:22];
      candidate[e].tag = tile_stage_3.tag;

      candidate_hold[e].at_or_after = candidate[e].read >= current_read;
      candidate_hold[e].at_or_before = candidate[e].read <= current_read;
      candidate_hold[e].before_next = candidate[e].read <= current_read_plus1;
      candidate_advance[e].at_or_after = ~candidate_hold[e].at_or_before;
      candidate_advance[e].at_or_before = candidate_hold[e].before_next;
      candidate_advance[e].before_next = candidate[e].read <= current_read_plus2;
      candidate_new[e].at_or_after = 1'b1;
      candidate_new[e].at_or_before = candidate[e].read == 8'd0;
      candidate_new[e].before_next = candidate[e].read <= 8'd1;
    end

    row_ended = |ends;

    // completing read of the pair's later column, skipped entries included
    landed_read = (candidate[1].read > candidate[0].read) ? candidate[1].read : candidate[0].read;

    for (int e = 0; e < 2; e++) begin
      entry_inside[e] = (tile_rdata[e][11:10] != COLOUR_NONE) & (tile_rdata[e][5:0] <= walk_end_offset);
      entry_outside[e] = (tile_rdata[e][11:10] != COLOUR_NONE) & (tile_rdata[e][5:0] > walk_end_offset);
    end
    candidate[0].index = index_base;
    candidate[1].index = index_base + INDEX_W'(keep[0]);
    land_count = {1'b0, keep[0]} + {1'b0, keep[1]};
    land_0 = keep[0] ? candidate[0] : candidate[1];
    land_1 = candidate[1];
    if (new_sweep) begin
      land_relation_0 = keep[0] ? candidate_new[0] : candidate_new[1];
      land_relation_1 = candidate_new[1];
    end else if (advance_in_sweep) begin
      land_relation_0 = keep[0] ? candidate_advance[0] : candidate_advance[1];
      land_relation_1 = candidate_advance[1];
    end else begin
      land_relation_0 = keep[0] ? candidate_hold[0] : candidate_hold[1];
      land_relation_1 = candidate_hold[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      index_count <= '0;
    end else if (landing_valid) begin
      index_count <= index_base + INDEX_W'(land_count);
    end
  end

  // ---------------------------------------------------------------------
  // emitter queue, shifted by the issue count

  relation_t [QUEUE-1:0] relation_updated;
  entry_t [QUEUE-1:0]    queue_next;
  relation_t [QUEUE-1:0] relation_next;
  logic [QW-1:0]         kept_count;
  logic [QW-1:0]         queue_count_next;
  logic [QW-1:0]         first_dropped;

  always_comb begin
    for (int i = 0; i < QUEUE; i++) begin
      if (new_sweep) begin
        relation_updated[i].at_or_after = 1'b1;
        relation_updated[i].at_or_before = queue[i].read == 8'd0;
        relation_updated[i].before_next = queue[i].read <= 8'd1;
      end else if (advance_in_sweep) begin
        relation_updated[i].at_or_after = ~relation[i].at_or_before;
        relation_updated[i].at_or_before = relation[i].before_next;
        relation_updated[i].before_next = queue[i].read <= current_read_plus2;
      end else begin
        relation_updated[i] = relation[i];
      end
    end

    kept_count = queue_count - QW'(issued);
    for (int i = 0; i < QUEUE; i++) begin
      queue_next[i] = queue[i];
      relation_next[i] = relation[i];
      if (QW'(i) < kept_count) begin
        case (issued)
          2'd0: begin
            queue_next[i] = queue[i];
            relation_next[i] = relation_updated[i];
          end
          2'd1: begin
            queue_next[i] = queue[(i + 1) % QUEUE];
            relation_next[i] = relation_updated[(i + 1) % QUEUE];
          end
          default: begin
            queue_next[i] = queue[(i + 2) % QUEUE];
            relation_next[i] = relation_updated[(i + 2) % QUEUE];
          end
        endcase
      end else if (QW'(i) == kept_count) begin
        queue_next[i] = land_0;
        relation_next[i] = land_relation_0;
      end else if (QW'(i) == kept_count + QW'(1)) begin
        queue_next[i] = land_1;
        relation_next[i] = land_relation_1;
      end
    end

    // rows dropped by a broken frame sit at the tail
    first_dropped = QW'(QUEUE);
    for (int i = QUEUE - 1; i >= 0; i--) begin
      if (QW'(i) < queue_count && dropped_tags[queue[i].tag]) begin
        first_dropped = QW'(i);
      end
    end
    queue_count_next = kept_count + QW'(land_count);
    if (first_dropped != QW'(QUEUE) && first_dropped - QW'(issued) < queue_count_next) begin
      queue_count_next = first_dropped - QW'(issued);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  // Entries change only on an issue or a landing, and their relations also
  // on every read advance. Entries past the count are never read, so they
  // hold instead of taking the unkept candidates.
  logic queue_load;
  logic relation_load;
  logic queue_clk;
  logic relation_clk;

  assign queue_load = issue_0 | (land_count != 2'd0);
  assign relation_load = queue_load | advance;

  clock_gate u_gate_queue (
    .clk       (clk),
    .enable    (queue_load),
    .test_en   (test_en),
    .gated_clk (queue_clk)
  );

  clock_gate u_gate_relation (
    .clk       (clk),
    .enable    (relation_load),
    .test_en   (test_en),
    .gated_clk (relation_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue <= queue_next;
  end

  always_ff @(posedge relation_clk) begin
    relation <= relation_next;
  end

  // check that a closed gate keeps every entry that is still counted
  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      for (int i = 0; i < QUEUE; i++) begin
        if (QW'(i) < queue_count_next && !queue_load) begin
          assert (queue_next[i] == queue[i])
            else $error("lattice_seq: emitter queue entry changed behind a closed gate");
        end
        if (QW'(i) < queue_count_next && !relation_load) begin
          assert (relation_next[i] == relation[i])
            else $error("lattice_seq: emitter queue relation changed behind a closed gate");
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // sweep queue: running sweep first, then up to three waiting

  logic [2:0] sweep_count;

  always_comb begin
    sweep_next = sweep;

    for (int s = 0; s < SWEEPS; s++) begin
      if (trigger_now[s]) begin
        sweep_next[s].triggered = 1'b1;
      end
      if (outline_stage_3.valid && sweep[s].valid && sweep[s].tag == outline_stage_3.tag) begin
        sweep_next[s].outline_valid = 1'b1;
        sweep_next[s].first = setup_first;
        sweep_next[s].limit = setup_limit;
        sweep_next[s].start = outline_word[25:18];
        sweep_next[s].pairs_m1 = outline_word[31:26];
        sweep_next[s].base = setup_base;
        sweep_next[s].empty = setup_empty;
        sweep_next[s].final_rep = setup_final;
      end
      if (landing_valid && (tile_stage_3.last_read || row_ended) && sweep[s].valid && sweep[s].tag == tile_stage_3.tag) begin
        sweep_next[s].prefetched = 1'b1;
      end
    end
    if (outline_read) begin
      sweep_next[outline_slot].outline_requested = 1'b1;
    end
    if (walk_start) begin
      sweep_next[walk_slot].walk_started = 1'b1;
      if (sweep[walk_slot].empty) begin
        sweep_next[walk_slot].prefetched = 1'b1;
      end
    end

    // Offsets do not decrease, so no later entry of a row completes before
    // the read of its last landed entry.
    passed_next = passed;
    for (int s = 0; s < SWEEPS; s++) begin
      if (landing_valid && sweep[s].valid && sweep[s].tag == tile_stage_3.tag && landed_read > passed[s]) begin
        passed_next[s] = landed_read;
      end
    end

    if (pop_sweep) begin
      for (int s = 0; s < SWEEPS - 1; s++) begin
        sweep_next[s] = sweep_next[s + 1];
        passed_next[s] = passed_next[s + 1];
      end
      sweep_next[SWEEPS - 1].valid = 1'b0;
    end

    for (int s = 0; s < SWEEPS; s++) begin
      if (frame_abort && !sweep_next[s].triggered) begin
        sweep_next[s].valid = 1'b0;
      end
    end

    sweep_count = 3'd0;
    for (int s = 0; s < SWEEPS; s++) begin
      if (sweep_next[s].valid) begin
        sweep_count = sweep_count + 3'd1;
      end
    end

    // The frame's last rows enter only with room for both, since a frame
    // of five lines can end with all its rows unfinished.
    end_push = end_waiting & (sweep_count + {1'b0, end_count} <= 3'(SWEEPS));
    push_count = 2'd0;
    push_0 = announce_line;
    push_1 = announce_end_last;
    if (end_push) begin
      push_count = end_count;
      push_0 = end_has_two ? announce_end_first : announce_end_last;
    end else if (line_announces) begin
      push_count = 2'd1;
    end
    push_0.tag = next_tag;
    push_1.tag = next_tag + 2'd1;

    if (push_count != 2'd0) begin
      sweep_next[sweep_count[1:0]] = push_0;
      passed_next[sweep_count[1:0]] = 8'd0;
    end
    if (push_count == 2'd2) begin
      sweep_next[sweep_count[1:0] + 2'd1] = push_1;
      passed_next[sweep_count[1:0] + 2'd1] = 8'd0;
    end

    next_tag_next = next_tag - dropped_count + push_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int s = 0; s < SWEEPS; s++) begin
        sweep[s].valid <= 1'b0;
      end
      next_tag <= 2'd0;
    end else begin
      for (int s = 0; s < SWEEPS; s++) begin
        sweep[s].valid <= sweep_next[s].valid;
      end
      next_tag <= next_tag_next;
    end
  end

  // Only the valid bits have a reset. The rest of every slot, waiting or
  // not, changes only on the events below, so it holds behind a gate.
  logic sweep_load;
  logic sweep_clk;

  assign sweep_load = (trigger_now != '0)
                    | outline_stage_3.valid
                    | (landing_valid & (tile_stage_3.last_read | row_ended))
                    | outline_read
                    | walk_start
                    | pop_sweep
                    | (push_count != 2'd0);

  clock_gate u_gate_sweep (
    .clk       (clk),
    .enable    (sweep_load),
    .test_en   (test_en),
    .gated_clk (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    for (int s = 0; s < SWEEPS; s++) begin
      sweep[s].triggered <= sweep_next[s].triggered;
      sweep[s].tag <= sweep_next[s].tag;
      sweep[s].row <= sweep_next[s].row;
      sweep[s].map <= sweep_next[s].map;
      sweep[s].buffers <= sweep_next[s].buffers;
      sweep[s].beats_m1 <= sweep_next[s].beats_m1;
      sweep[s].tile_shift <= sweep_next[s].tile_shift;
      sweep[s].bank <= sweep_next[s].bank;
      sweep[s].outline_requested <= sweep_next[s].outline_requested;
      sweep[s].outline_valid <= sweep_next[s].outline_valid;
      sweep[s].walk_started <= sweep_next[s].walk_started;
      sweep[s].prefetched <= sweep_next[s].prefetched;
      sweep[s].first <= sweep_next[s].first;
      sweep[s].limit <= sweep_next[s].limit;
      sweep[s].start <= sweep_next[s].start;
      sweep[s].pairs_m1 <= sweep_next[s].pairs_m1;
      sweep[s].base <= sweep_next[s].base;
      sweep[s].empty <= sweep_next[s].empty;
      sweep[s].final_rep <= sweep_next[s].final_rep;
    end
  end

  // Each slot's last landed read changes on a landing or a queue shift.
  logic passed_load;
  logic passed_clk;

  assign passed_load = landing_valid | pop_sweep | (push_count != 2'd0);

  clock_gate u_gate_passed (
    .clk       (clk),
    .enable    (passed_load),
    .test_en   (test_en),
    .gated_clk (passed_clk)
  );

  always_ff @(posedge passed_clk) begin
    passed <= passed_next;
  end

  // check that a closed gate keeps every slot
  always_ff @(posedge clk) begin
    if (rst_sync_n && !sweep_load) begin
      for (int s = 0; s < SWEEPS; s++) begin
        assert (sweep_next[s][$bits(sweep_t)-2:0] === sweep[s][$bits(sweep_t)-2:0])
          else $error("lattice_seq: sweep slot changed behind a closed gate");
      end
    end
    if (rst_sync_n && !passed_load) begin
      assert (passed_next === passed)
        else $error("lattice_seq: last landed read changed behind a closed gate");
    end
  end

  // Buffers that a running or waiting sweep still reads. The running sweep
  // keeps its buffers until its row is fully fetched as well, which holds
  // the input back while the prefetch lags and bounds the sweep queue.
  logic [4:0] buffer_busy_next;
  logic       running_released;

  always_comb begin
    running_released = active_next & reads_done_next & sweep_next[0].prefetched;
    buffer_busy_next = 5'd0;
    for (int s = 0; s < SWEEPS; s++) begin
      if (sweep_next[s].valid && !(s == 0 && running_released)) begin
        buffer_busy_next = buffer_busy_next | sweep_next[s].buffers;
      end
    end

    // Hold every line start while the frame's last rows wait.
    if (end_waiting && !end_push) begin
      buffer_busy_next = 5'b11111;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      buffer_busy <= 5'd0;
    end else begin
      buffer_busy <= buffer_busy_next;
    end
  end

  // ---------------------------------------------------------------------
  // table access in a clock that leaves the addressed macros idle

  assign access_busy = access_stage_1 | access_stage_2 | tbl_done | access_stage_4;
  assign tile_access = tbl_req & ~access_busy & ~tbl_select & ~walk_read;
  assign outline_access = tbl_req & ~access_busy & tbl_select & ~outline_read;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tile_addr <= 8'd0;
      tile_read_en <= 2'd0;
      tile_write_en <= 2'd0;
      outline_addr <= 8'd0;
      outline_read_en <= 2'd0;
      outline_write_en <= 2'd0;
      access_stage_1 <= 1'b0;
      access_stage_2 <= 1'b0;
      tbl_done <= 1'b0;
      access_stage_4 <= 1'b0;
    end else begin
      tile_addr <= walk_read ? walk_address : tbl_index[8:1];
      tile_read_en[0] <= walk_read | (tile_access & ~tbl_write & ~tbl_index[0]);
      tile_read_en[1] <= walk_read | (tile_access & ~tbl_write & tbl_index[0]);
      tile_write_en[0] <= tile_access & tbl_write & ~tbl_index[0];
      tile_write_en[1] <= tile_access & tbl_write & tbl_index[0];
      outline_addr <= outline_read ? sweep[outline_slot].row[7:0] : tbl_index[7:0];
      outline_read_en[0] <= (outline_read & ~sweep[outline_slot].row[8]) | (outline_access & ~tbl_write & ~tbl_index[8]);
      outline_read_en[1] <= (outline_read & sweep[outline_slot].row[8]) | (outline_access & ~tbl_write & tbl_index[8]);
      outline_write_en[0] <= outline_access & tbl_write & ~tbl_index[8];
      outline_write_en[1] <= outline_access & tbl_write & tbl_index[8];
      access_stage_1 <= tile_access | outline_access;
      access_stage_2 <= access_stage_1;
      tbl_done <= access_stage_2;
      access_stage_4 <= tbl_done;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_access) begin
      tile_wdata <= tbl_wdata[47:0];
    end
    if (outline_access) begin
      outline_wdata <= tbl_wdata[31:0];
    end
    access_select <= {access_select[1:0], tbl_select};
    access_macro <= {access_macro[1:0], tbl_select ? tbl_index[8] : tbl_index[0]};
  end

  always_comb begin
    if (access_select[2]) begin
      tbl_rdata = {32'd0, outline_rdata[access_macro[2]]};
    end else begin
      tbl_rdata = {16'd0, tile_rdata[access_macro[2]]};
    end
  end

  // ---------------------------------------------------------------------
  // checks

  logic [1:0] clocks_since_read;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      clocks_since_read <= 2'd0;
    end else if (advance) begin
      clocks_since_read <= 2'd0;
    end else if (clocks_since_read != 2'd3) begin
      clocks_since_read <= clocks_since_read + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!(push_count != 2'd0 && sweep_count + 3'(push_count) > 3'(SWEEPS)))
        else $error("lattice_seq: sweep queue overflow");
      assert (!(end_pending && (frame_end || line_announces)))
        else $error("lattice_seq: frame event while the last rows wait");
      assert (queue_count_next <= QW'(QUEUE))
        else $error("lattice_seq: emitter queue overflow");
      // an emitter is at most one read old unless its sweep has held
      if (issue_0 && !held && !sweep_held && !switch_sweep) begin
        assert (({1'b0, advance_in_sweep ? current_read_plus1 : current_read} - {1'b0, queue[0].read}
                 + (advance ? 9'd0 : 9'd1 + 9'(clocks_since_read))) <= 9'd1)
          else $error("lattice_seq: emitter issued more than one read late");
      end
      if (issue_0 && !held && !sweep_held && switch_sweep) begin
        assert (clocks_since_read == 2'd0)
          else $error("lattice_seq: emitter issued more than one read late at a sweep change");
      end
    end
  end

endmodule
