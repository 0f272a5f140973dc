// Emitter latency probe

module latency_probe (
  input  logic        clk,
  input  logic        rst_sync_n,

  // line buffer read as the buffers sample it
  input  logic [4:0]  read_enable,
  input  logic [7:0]  read_address,

  // entries landing in the emitter queue, with their tile offsets
  input  logic [1:0]  landing_kept,
  input  logic [9:0]  landing_base,
  input  logic [7:0]  landing_beats_m1,
  input  logic [5:0]  landing_offset_0,
  input  logic [5:0]  landing_offset_1,
  input  logic [7:0]  landing_read_0,
  input  logic [7:0]  landing_read_1,

  // sequencer issue, before the issue registers
  input  logic        new_sweep,
  input  logic        issue_first,
  input  logic        issue_second,
  input  logic [7:0]  first_read,
  input  logic [7:0]  second_read,
  input  logic [11:0] first_index,
  input  logic [11:0] second_index,

  // issue registers
  input  logic [1:0]  lane_issued,
  input  logic [11:0] lane_0_index,
  input  logic [11:0] lane_1_index,

  // outputs
  input  logic [1:0]  emit_valid,
  input  logic [47:0] emit_data,

  // input stream at the ports
  input  logic        pix_valid,
  input  logic        pix_ready,
  input  logic        pix_sof,
  input  logic        pix_eol,

  // lines and frames as the sequencer receives them
  input  logic        line_start,
  input  logic [8:0]  line_number,
  input  logic        frame_end
);

  localparam int SWEEPS = 4096;
  localparam int READS = 256;

  typedef struct {
    int          sweep;
    int          read;
    logic [11:0] index;
  } tracked_t;

  typedef struct {
    longint beat;
    int     line;
    int     number;
  } line_head_t;

  int       bound = 20;
  longint   edge_number = 0;
  int       read_sweep = 0;
  int       issue_sweep = 0;
  longint   read_edge [SWEEPS][READS];
  tracked_t pending [$];
  tracked_t lane_queue [2][$];
  int       measured = 0;
  int       latency_max = -1;
  int       histogram [64];
  int       faults = 0;
  int       reads_checked = 0;

  longint     accepted = 0;
  int         port_line = -1;
  int         port_number = -1;
  bit         port_open = 1'b0;
  longint     beat_edge [int][$];
  line_head_t line_heads [$];
  longint     matched_beat = -1;
  int         last_number = -1;
  int         sweeps_triggered = 0;
  int         sweep_line [SWEEPS];
  int         promised_measured = 0;
  int         promised_max = -1;
  int         promised_skipped = 0;
  int         promised_over [int];

  initial begin
    void'($value$plusargs("latency_bound=%d", bound));
    foreach (histogram[i]) histogram[i] = 0;
    foreach (read_edge[s, r]) read_edge[s][r] = -1;
    foreach (sweep_line[s]) sweep_line[s] = -1;
  end

  task automatic fault(input string why);
    faults++;
    if (faults <= 10) $display("latency: ERROR %s", why);
  endtask

  // Values read here are those before the edge, so a register seen high
  // was written at the previous edge.
  always @(posedge clk) begin
    edge_number++;

    if (!rst_sync_n) begin
      pending.delete();
      lane_queue[0].delete();
      lane_queue[1].delete();
      read_sweep = (read_sweep > issue_sweep) ? read_sweep : issue_sweep;
      issue_sweep = read_sweep;
      sweeps_triggered = read_sweep;
      port_open = 1'b0;
      port_number = -1;
      line_heads.delete();
    end else begin
      // enter the frame's last rows without a line, since no beat times them
      if (frame_end) begin
        repeat (last_number + 1 < 3 ? last_number + 1 : 3) begin
          sweeps_triggered++;
          if (sweeps_triggered < SWEEPS) sweep_line[sweeps_triggered] = -1;
        end
      end

      // The sequencer starts a line as its first beat leaves the input
      // register, at most two beats after the ports accepted it, so only the
      // last two beats can head it.
      if (line_start) begin
        int line;
        line = -1;
        foreach (line_heads[h]) begin
          if (line < 0 && line_heads[h].beat > matched_beat && line_heads[h].beat >= accepted - 2
              && line_heads[h].number == int'(line_number)) begin
            line = line_heads[h].line;
            matched_beat = line_heads[h].beat;
          end
        end
        if (line < 0) fault($sformatf("line %0d started at edge %0d with no line head at the ports", line_number,
                                      edge_number - 1));
        last_number = int'(line_number);
        if (line_number >= 9'd3) begin
          sweeps_triggered++;
          if (sweeps_triggered < SWEEPS) sweep_line[sweeps_triggered] = line;
        end
      end
      while (line_heads.size() > 0 && line_heads[0].beat < accepted - 2) void'(line_heads.pop_front());

      // split the beats accepted at this edge into lines, as the interface does
      if (pix_valid && pix_ready) begin
        if (pix_sof || !port_open) begin
          port_line++;
          port_number = pix_sof ? 0 : (port_number < 0 ? -1 : port_number + 1);
          line_heads.push_back('{accepted, port_line, port_number});
          beat_edge[port_line] = {};
        end
        beat_edge[port_line].push_back(edge_number);
        port_open = !pix_eol;
        accepted++;
      end

      // reads the buffers sample at this edge
      if (read_enable != 5'd0) begin
        if (read_address == 8'd0) read_sweep++;
        if (read_sweep >= SWEEPS) fault("more sweeps than the probe holds");
        else read_edge[read_sweep][read_address] = edge_number;
      end

      // The completing read is taken from the queue entry, so check it here
      // against the interface's rule, j = min((x + 2) / 2, LINE_BEATS - 1).
      for (int e = 0; e < 2; e++) begin
        if (landing_kept[e]) begin
          int column;
          int wanted;
          column = int'(landing_base) + int'(e ? landing_offset_1 : landing_offset_0);
          wanted = (column + 2) / 2 > int'(landing_beats_m1) ? int'(landing_beats_m1) : (column + 2) / 2;
          reads_checked++;
          if (wanted != int'(e ? landing_read_1 : landing_read_0))
            fault($sformatf("entry at column %0d completes at read %0d, queued with read %0d", column, wanted,
                            e ? landing_read_1 : landing_read_0));
        end
      end

      // issues of the previous edge, now in the lane registers
      if (pending.size() == 2) begin
        if (lane_issued != 2'b11) fault($sformatf("two emitters issued at edge %0d, lanes %b", edge_number - 1, lane_issued));
        lane_queue[0].push_back(pending[0]);
        lane_queue[1].push_back(pending[1]);
      end else if (pending.size() == 1) begin
        if (lane_issued == 2'b01) lane_queue[0].push_back(pending[0]);
        else if (lane_issued == 2'b10) lane_queue[1].push_back(pending[0]);
        else fault($sformatf("one emitter issued at edge %0d, lanes %b", edge_number - 1, lane_issued));
      end else if (lane_issued != 2'b00) begin
        fault($sformatf("lane registers %b with nothing issued at edge %0d", lane_issued, edge_number - 1));
      end
      if (lane_issued[0] && lane_queue[0].size() > 0 && lane_queue[0][$].index !== lane_0_index)
        fault($sformatf("lane 0 holds index %0d, issued %0d", lane_0_index, lane_queue[0][$].index));
      if (lane_issued[1] && lane_queue[1].size() > 0 && lane_queue[1][$].index !== lane_1_index)
        fault($sformatf("lane 1 holds index %0d, issued %0d", lane_1_index, lane_queue[1][$].index));
      pending.delete();

      // issues decided at this edge belong to the running sweep
      if (issue_first) pending.push_back('{issue_sweep, int'(first_read), first_index});
      if (issue_second) pending.push_back('{issue_sweep, int'(second_read), second_index});
      if (new_sweep) issue_sweep++;

      // emitters the output registers took at the previous edge
      for (int lane = 0; lane < 2; lane++) begin
        if (emit_valid[lane]) begin
          tracked_t emitter;
          longint   latency;
          logic [11:0] index;
          index = lane ? emit_data[47:36] : emit_data[23:12];
          if (lane_queue[lane].size() == 0) begin
            fault($sformatf("emitter %0d left lane %0d at edge %0d without an issue", index, lane, edge_number - 1));
            continue;
          end
          emitter = lane_queue[lane].pop_front();
          if (emitter.index !== index)
            fault($sformatf("lane %0d gave index %0d where %0d was issued", lane, index, emitter.index));
          if (emitter.sweep < 1 || emitter.sweep >= SWEEPS || read_edge[emitter.sweep][emitter.read] < 0) begin
            fault($sformatf("emitter %0d: its completing read %0d of sweep %0d was never sampled", index,
                            emitter.read, emitter.sweep));
            continue;
          end
          latency = edge_number - 1 - read_edge[emitter.sweep][emitter.read];
          if (latency < 0 || latency >= 64) begin
            fault($sformatf("emitter %0d: latency %0d out of the probe's range", index, latency));
            continue;
          end
          histogram[latency]++;
          measured++;
          if (latency > latency_max) latency_max = int'(latency);
          if (latency > bound && histogram[latency] == 1)
            $display("latency: emitter %0d of sweep %0d left %0d clocks after read %0d", index, emitter.sweep,
                     latency, emitter.read);

          // time it again from the read's promised edge, the second after its beat
          begin
            int line;
            line = sweep_line[emitter.sweep];
            if (line < 0 || !beat_edge.exists(line) || emitter.read >= beat_edge[line].size()) begin
              promised_skipped++;
            end else begin
              latency = edge_number - 1 - (beat_edge[line][emitter.read] + 2);
              promised_measured++;
              if (latency > promised_max) promised_max = int'(latency);
              if (latency > bound && !promised_over.exists(int'(latency))) begin
                promised_over[int'(latency)] = 1;
                $display("latency: emitter %0d of sweep %0d left %0d clocks after the promised time of read %0d",
                         index, emitter.sweep, latency, emitter.read);
              end
            end
          end
        end
      end
    end
  end

  final begin
    for (int latency = 0; latency < 64; latency++)
      if (histogram[latency] > 0) $display("latency: %0d clocks for %0d emitters", latency, histogram[latency]);
    if (lane_queue[0].size() + lane_queue[1].size() > 0)
      $display("latency: %0d issued emitters still in the lanes at the end", lane_queue[0].size() + lane_queue[1].size());
    $display("latency: completing reads of %0d queued entries checked against the column rule", reads_checked);
    $display("latency: max %0d clocks over %0d emitters, bound %0d, %0d probe errors", latency_max, measured, bound,
             faults);
    $display("latency: max %0d clocks from the beat's promised read over %0d emitters, %0d skipped %s", promised_max,
             promised_measured, promised_skipped, "(a frame's last rows or no beat for the read)");
    if (measured == 0 || reads_checked == 0) $error("LATENCY FAIL: no emitter measured");
    else if (faults > 0) $error("LATENCY FAIL: %0d probe errors", faults);
    else if (latency_max > bound || promised_max > bound) begin
      if (latency_max > bound) $error("LATENCY FAIL: %0d clocks over the bound of %0d", latency_max, bound);
      if (promised_max > bound)
        $error("LATENCY FAIL: %0d clocks from the promised read, over the bound of %0d", promised_max, bound);
    end else $display("LATENCY PASS");
  end

endmodule

bind udc_remap latency_probe u_latency_probe (
  .clk              (clk_pix),
  .rst_sync_n       (rst_pix_sync_n),
  .read_enable      (u_lbuf_bank.rd_en),
  .read_address     (u_lbuf_bank.rd_addr),
  .landing_kept     (u_lattice_seq.keep),
  .landing_base     (u_lattice_seq.tile_stage_3.rep_base),
  .landing_beats_m1 (u_lattice_seq.tile_stage_3.beats_m1),
  .landing_offset_0 (u_lattice_seq.tile_rdata[0][5:0]),
  .landing_offset_1 (u_lattice_seq.tile_rdata[1][5:0]),
  .landing_read_0   (u_lattice_seq.candidate[0].read),
  .landing_read_1   (u_lattice_seq.candidate[1].read),
  .new_sweep        (u_lattice_seq.new_sweep),
  .issue_first      (u_lattice_seq.issue_0),
  .issue_second     (u_lattice_seq.issue_1),
  .first_read       (u_lattice_seq.queue[0].read),
  .second_read      (u_lattice_seq.queue[1].read),
  .first_index      (u_lattice_seq.queue[0].index),
  .second_index     (u_lattice_seq.queue[1].index),
  .lane_issued      ({u_lattice_seq.issue[1].valid, u_lattice_seq.issue[0].valid}),
  .lane_0_index     (u_lattice_seq.issue[0].emitter.index),
  .lane_1_index     (u_lattice_seq.issue[1].emitter.index),
  .emit_valid       (emit_valid),
  .emit_data        (emit_data),
  .pix_valid        (pix_valid),
  .pix_ready        (pix_ready),
  .pix_sof          (pix_sof),
  .pix_eol          (pix_eol),
  .line_start       (line_start),
  .line_number      (line_number),
  .frame_end        (frame_end)
);
