// Input stream and line buffer write

module pix_in (
  input  logic        clk,
  input  logic        test_en,
  input  logic        rst_async_n,
  input  logic        rst_sync_n,

  input  logic [59:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_eol,
  output logic        pix_ready,

  // pixel domain's configuration
  input  logic        cfg_enable,
  input  logic        cfg_bank,
  input  logic [7:0]  cfg_beats_m1,
  input  logic [8:0]  cfg_lines_m1,
  input  logic [2:0]  cfg_tile_shift,

  // line buffer write
  output logic        wr_en,
  output logic [2:0]  wr_buffer,
  output logic [7:0]  wr_addr,
  output logic [63:0] wr_data,

  // frame events; line_start and frame_start come in the clock whose edge
  // registers the first write, frame_end in the clock of the last write
  output logic        frame_start,
  output logic [7:0]  frame_beats_m1,
  output logic [8:0]  frame_lines_m1,
  output logic [2:0]  frame_tile_shift,
  output logic        frame_bank,
  output logic        line_start,
  output logic [8:0]  line_number,
  output logic [2:0]  line_buffer,
  output logic        frame_end,
  output logic        frame_abort,
  input  logic [4:0]  buffer_busy,

  // sticky protocol flags
  output logic        flag_short_line,
  output logic        flag_long_line,
  output logic        flag_broken_frame
);

  typedef struct packed {
    logic       enable;
    logic       bank;
    logic [7:0] beats_m1;
    logic [8:0] lines_m1;
    logic [2:0] tile_shift;
  } config_t;

  typedef struct packed {
    logic [59:0] data;
    logic        sof;
    logic        eol;
    config_t     copy;
  } beat_t;

  logic    accept;
  logic    ready;
  beat_t   incoming;
  logic    head_valid;
  beat_t   head;
  logic    skid_valid;
  beat_t   skid;
  logic    target_busy;
  logic    stall;
  logic    consume;
  logic    skid_valid_next;

  logic    in_frame;
  logic    line_open;
  logic    line_full;
  logic [7:0] beat_count;
  logic [8:0] line_count;
  logic [2:0] current_buffer;
  logic    frame_bank_copy;
  logic [7:0] frame_beats_copy;
  logic [8:0] frame_lines_copy;
  logic [2:0] frame_shift_copy;

  logic    abort_now;
  logic    starts_line;
  logic    in_processed_line;
  logic [7:0] beat_index;
  logic [7:0] beats_m1;
  logic [8:0] lines_m1;
  logic    beat_writes;
  logic    beat_is_long;
  logic    beat_is_short;
  logic    line_ends;
  logic    frame_completes;
  logic [2:0] next_buffer;

  // input beat with its configuration copy
  assign accept = pix_valid & ready;
  assign incoming.data = pix_data;
  assign incoming.sof = pix_sof;
  assign incoming.eol = pix_eol;
  assign incoming.copy.enable = cfg_enable;
  assign incoming.copy.bank = cfg_bank;
  assign incoming.copy.beats_m1 = cfg_beats_m1;
  assign incoming.copy.lines_m1 = cfg_lines_m1;
  assign incoming.copy.tile_shift = cfg_tile_shift;

  // head beat decode
  assign abort_now = head.sof & in_frame;
  assign starts_line = head.sof ? head.copy.enable : (in_frame & ~line_open);
  assign in_processed_line = head.sof ? head.copy.enable : in_frame;
  assign beat_index = starts_line ? 8'd0 : beat_count;
  assign beats_m1 = head.sof ? head.copy.beats_m1 : frame_beats_copy;
  assign lines_m1 = head.sof ? head.copy.lines_m1 : frame_lines_copy;
  assign beat_writes = in_processed_line & (starts_line | ~line_full);
  assign beat_is_long = in_processed_line & ~starts_line & line_full;
  assign beat_is_short = in_processed_line & head.eol & ~beat_is_long & (beat_index < beats_m1);
  assign line_ends = in_processed_line & head.eol;
  assign frame_completes = line_ends & ((head.sof ? 9'd0 : line_count) == lines_m1);
  assign next_buffer = (current_buffer == 3'd4) ? 3'd0 : current_buffer + 3'd1;

  // A broken frame costs one clock: the abort reaches the sequencer before
  // the new frame's first beat meets the write guard.
  assign target_busy = |(buffer_busy & (5'd1 << current_buffer));
  assign stall = head_valid & (abort_now | (starts_line & target_busy));
  assign consume = head_valid & ~stall;

  // skid buffer
  assign skid_valid_next = head_valid & stall & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (consume || !head_valid) begin
        head_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (consume || !head_valid) begin
      head <= skid_valid ? skid : incoming;
    end
    if (!skid_valid && accept) begin
      skid <= incoming;
    end
  end

  // registered ready, low in reset
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= rst_sync_n & ~skid_valid_next;
    end
  end

  // The port's copy clears at once, but the memories' fan-in must not see an
  // asynchronous reset, so acceptance is decided from a clocked twin.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ~skid_valid_next;
    end
  end

  // frame and line state
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      in_frame <= 1'b0;
      line_open <= 1'b0;
      line_full <= 1'b0;
      beat_count <= 8'd0;
      line_count <= 9'd0;
      current_buffer <= 3'd0;
    end else if (head_valid && abort_now) begin
      in_frame <= 1'b0;
      line_open <= 1'b0;
    end else if (consume) begin
      if (head.sof) begin
        in_frame <= head.copy.enable;
        line_count <= 9'd0;
      end
      if (in_processed_line) begin
        line_open <= ~head.eol;
        line_full <= ~starts_line & line_full | (beat_index == beats_m1);
        beat_count <= beat_index + 8'd1;
      end
      if (line_ends) begin
        current_buffer <= next_buffer;
        line_count <= (head.sof ? 9'd0 : line_count) + 9'd1;
      end
      if (frame_completes) begin
        in_frame <= 1'b0;
      end
    end
  end

  // frame's copy of the configuration, kept through a reset
  always_ff @(posedge clk) begin
    if (consume && head.sof) begin
      frame_bank_copy <= head.copy.bank;
      frame_beats_copy <= head.copy.beats_m1;
      frame_lines_copy <= head.copy.lines_m1;
      frame_shift_copy <= head.copy.tile_shift;
    end
  end

  // line buffer write
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      wr_en <= 1'b0;
      wr_buffer <= 3'd0;
      wr_addr <= 8'd0;
    end else begin
      wr_en <= consume & beat_writes;
      wr_buffer <= current_buffer;
      wr_addr <= beat_index;
    end
  end

  always_ff @(posedge clk) begin
    wr_data <= {4'd0, head.data};
  end

  // events to the sequencer
  assign frame_start = consume & head.sof & head.copy.enable;
  assign frame_beats_m1 = beats_m1;
  assign frame_lines_m1 = lines_m1;
  assign frame_tile_shift = head.sof ? head.copy.tile_shift : frame_shift_copy;
  assign frame_bank = head.sof ? head.copy.bank : frame_bank_copy;
  assign line_start = consume & starts_line;
  assign line_number = head.sof ? 9'd0 : line_count;
  assign line_buffer = current_buffer;
  assign frame_abort = head_valid & abort_now;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      frame_end <= 1'b0;
    end else begin
      frame_end <= consume & frame_completes;
    end
  end

  // sticky flags, cleared while disabled
  always_ff @(posedge clk) begin
    if (!rst_sync_n || !cfg_enable) begin
      flag_short_line <= 1'b0;
      flag_long_line <= 1'b0;
      flag_broken_frame <= 1'b0;
    end else begin
      if (consume && beat_is_short) begin
        flag_short_line <= 1'b1;
      end
      if (consume && beat_is_long) begin
        flag_long_line <= 1'b1;
      end
      if (frame_abort) begin
        flag_broken_frame <= 1'b1;
      end
    end
  end

endmodule
