// Clock gate and memory activity probe

package activity_probe_pkg;

  localparam int PHASES = 3;
  localparam int LOAD = 0;
  localparam int FRAMES = 1;
  localparam int IDLE = 2;

  // Counted phase of the current clk_pix edge, -1 while the pixel domain is
  // in reset. The probe changes it on the falling edge only, so that every
  // counter reads a settled value at the rising edge.
  int phase = -1;

  class unit_count;
    string  path;
    string  name;
    longint opened [PHASES];
    longint enabled [PHASES];
    longint unknown [PHASES];
    longint reads [PHASES];
    longint writes [PHASES];

    function new(string path);
      this.path = path;
      this.name = path;
      foreach (opened[p]) begin
        opened[p] = 0;
        enabled[p] = 0;
        unknown[p] = 0;
        reads[p] = 0;
        writes[p] = 0;
      end
    endfunction
  endclass

  unit_count gates [$];
  unit_count memories [$];

endpackage

// Bound into every clock gate: gated clock pulses and enabled clocks
module activity_gate_count (
  input logic clk,
  input logic enable,
  input logic test_en,
  input logic gated_clk
);

  activity_probe_pkg::unit_count unit;

  initial begin
    unit = new($sformatf("%m"));
    activity_probe_pkg::gates.push_back(unit);
  end

  always @(posedge gated_clk) begin
    if (activity_probe_pkg::phase >= 0) unit.opened[activity_probe_pkg::phase]++;
  end

  always @(posedge clk) begin
    if (activity_probe_pkg::phase >= 0) begin
      if (enable === 1'b1 || test_en === 1'b1) unit.enabled[activity_probe_pkg::phase]++;
      else if (enable !== 1'b0 || test_en !== 1'b0) unit.unknown[activity_probe_pkg::phase]++;
    end
  end

endmodule

// Bound into every memory macro: accesses at its pins, a write with the
// read strobe high counted as a read too (write-through)
module activity_memory_count (
  input logic clk,
  input logic enable,
  input logic write,
  input logic read
);

  activity_probe_pkg::unit_count unit;

  initial begin
    unit = new($sformatf("%m"));
    activity_probe_pkg::memories.push_back(unit);
  end

  always @(posedge clk) begin
    if (activity_probe_pkg::phase >= 0 && enable === 1'b1) begin
      if (read === 1'b1) unit.reads[activity_probe_pkg::phase]++;
      if (write === 1'b1) unit.writes[activity_probe_pkg::phase]++;
    end
  end

endmodule

module activity_probe (
  input logic        clk_pix,
  input logic        rst_sync_n,
  input logic        pix_valid,
  input logic        pix_ready,
  input logic        pix_sof,
  input logic        pix_eol,
  input logic [1:0]  emit_valid,
  input logic        clk_apb,
  input logic        rst_apb_n,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  input logic        apb_pready,
  input logic        apb_pslverr
);

  import activity_probe_pkg::*;

  // Gates and macros of the RTL, so that one the binds miss fails the run
  localparam int GATES_EXPECTED = 76;
  localparam int MEMORIES_EXPECTED = 13;

  // An access counts in every phase that it may overlap: from its TBL_CMD
  // write for this many clk_pix, longer than the interface's longest wait
  // outside full-rate traffic (one sweep, about 260 clk_pix).
  localparam longint ACCESS_SPAN = 300;

  typedef struct {
    longint cycle;
    int     table_number;
    int     index;
    bit     write;
  } access_t;

  typedef struct {
    int     kind;
    longint first;
    longint last;
  } segment_t;

  string phase_names [PHASES] = '{"load", "frames", "idle"};

  longint   edge_number = 0;
  access_t  accesses [$];
  segment_t segments [$];
  int       faults = 0;
  int       checks = 0;

  // stream, as the interface defines lines and frames
  longint beats [PHASES];
  longint emitters [PHASES][2];
  longint rows [PHASES][2];
  longint frames_started = 0;
  int     line_beats_max = 256;
  int     frame_lines = 512;
  int     written_lines = 512;
  int     previous_lines = 512;
  longint written_cycle = 0;
  int     line_number = 0;
  bit     in_frame = 1'b0;
  bit     line_open = 1'b0;
  longint drain_end = -1;
  bit     seen_beat = 1'b0;

  // APB side copy of TBL_ADDR
  int tbl_table = 0;
  int tbl_index = 0;

  // samples of the rising edge, acted on at the falling edge
  bit sampled_reset = 1'b1;
  bit sampled_beat = 1'b0;

  initial begin
    foreach (beats[p]) begin
      beats[p] = 0;
      emitters[p][0] = 0;
      emitters[p][1] = 0;
      rows[p][0] = 0;
      rows[p][1] = 0;
    end
    $display("activity: counting clock gates and memory strobes");
  end

  // Units named in the verdict line, in the order of their first fault
  string failed_units [$];

  function automatic void fault(input string unit, input string why);
    bit known;
    known = 1'b0;
    foreach (failed_units[u]) if (failed_units[u] == unit) known = 1'b1;
    if (!known && unit != "") failed_units.push_back(unit);
    faults++;
    if (faults <= 20) $display("activity: ERROR %s", why);
  endfunction

  // count the stream at the rising edge
  always @(posedge clk_pix) begin
    edge_number++;
    sampled_reset = (rst_sync_n !== 1'b1);
    sampled_beat = (pix_valid === 1'b1 && pix_ready === 1'b1 && !sampled_reset);
    if (phase >= 0) begin
      if (emit_valid[0] === 1'b1) emitters[phase][0]++;
      if (emit_valid[1] === 1'b1) emitters[phase][1]++;
      // A beat belongs to the frames, also the one that ends an idle phase.
      if (sampled_beat) begin
        beats[FRAMES]++;

        // A frame takes FORMAT as written 64 clk_pix or more before its
        // first beat (Interface of udc_remap, Enable and configuration).
        if (pix_sof === 1'b1) begin
          frame_lines = (edge_number - written_cycle >= 64) ? written_lines : previous_lines;
          in_frame = 1'b1;
          line_number = 0;
          line_open = 1'b0;
          frames_started++;
        end

        // count one row for each line started
        if (in_frame && !line_open) begin
          line_open = 1'b1;
          rows[FRAMES][line_number >= 256]++;
        end
        if (in_frame && pix_eol === 1'b1) begin
          line_open = 1'b0;
          line_number++;
          if (line_number >= frame_lines) in_frame = 1'b0;
        end
      end
    end
  end

  // The datapath counts as busy from an accepted beat until the interface's
  // bound for the frame's last emitter, 4 x LINE_BEATS + 40 clocks later.
  always @(negedge clk_pix) begin
    int next_phase;
    if (sampled_beat) begin
      seen_beat = 1'b1;
      drain_end = edge_number + 4 * line_beats_max + 40;
    end
    if (sampled_reset) next_phase = -1;
    else if (!seen_beat) next_phase = LOAD;
    else if (edge_number < drain_end) next_phase = FRAMES;
    else next_phase = IDLE;
    if (next_phase != phase) begin
      if (segments.size() > 0) segments[$].last = edge_number;
      if (next_phase >= 0) begin
        segments.push_back('{next_phase, edge_number + 1, -1});
        $display("activity: %s from clk_pix edge %0d", phase_names[next_phase], edge_number + 1);
      end
      phase = next_phase;
    end
  end

  // table accesses and FORMAT from the completed APB writes
  // The APB reset acts as a write of FORMAT's reset value, which the pixel
  // domain receives once the reset is released.
  always @(posedge clk_apb) begin
    if (rst_apb_n !== 1'b1) begin
      tbl_table = 0;
      tbl_index = 0;
      if (written_lines != 512) begin
        previous_lines = written_lines;
        written_lines = 512;
        written_cycle = edge_number;
      end
    end else if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 && apb_pwrite === 1'b1
                 && apb_pslverr === 1'b0) begin
      case (apb_paddr[11:2])
        10'h001: begin
          previous_lines = written_lines;
          written_lines = int'(apb_pwdata[24:16]) + 1;
          written_cycle = edge_number;
          if (int'(apb_pwdata[7:0]) + 1 > line_beats_max) line_beats_max = int'(apb_pwdata[7:0]) + 1;
        end
        10'h004: begin
          tbl_index = int'(apb_pwdata[8:0]);
          tbl_table = int'(apb_pwdata[13:12]);
        end
        10'h007: begin
          if (apb_pwdata == 32'd1 || apb_pwdata == 32'd2)
            accesses.push_back('{edge_number, tbl_table, tbl_index, apb_pwdata == 32'd1});
        end
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------------
  // verdict

  // memory that an access addresses (Interface of udc_remap, Tables; Plan
  // of udc_remap, Hierarchy and Tile prefetch)
  function automatic string access_memory(access_t access);
    case (access.table_number)
      0: return $sformatf("u_lattice_seq.u_tile_%0d", access.index & 1);
      1: return $sformatf("u_lattice_seq.u_outline_%0d", access.index >> 8);
      2: return (access.index & 1) ? "u_coef_bank_0.g_lane_0.u_coef_0_hi" : "u_coef_bank_0.g_lane_0.u_coef_0_lo";
      default: return (access.index & 1) ? "u_coef_bank_1.g_lane_1.u_coef_1_hi" : "u_coef_bank_1.g_lane_1.u_coef_1_lo";
    endcase
  endfunction

  // table accesses that may overlap each phase, by memory and kind
  longint table_reads [string][PHASES];
  longint table_writes [string][PHASES];
  longint table_accesses [PHASES];

  function automatic void count_accesses();
    foreach (memories[m]) begin
      foreach (table_accesses[p]) begin
        table_reads[memories[m].name][p] = 0;
        table_writes[memories[m].name][p] = 0;
      end
    end
    foreach (table_accesses[p]) table_accesses[p] = 0;
    foreach (accesses[a]) begin
      bit counted [PHASES];
      string memory;
      memory = access_memory(accesses[a]);
      foreach (counted[p]) counted[p] = 1'b0;
      foreach (segments[s]) begin
        if (accesses[a].cycle <= segments[s].last && accesses[a].cycle + ACCESS_SPAN >= segments[s].first)
          counted[segments[s].kind] = 1'b1;
      end
      foreach (counted[p]) begin
        if (!counted[p]) continue;
        table_accesses[p]++;
        if (!table_reads.exists(memory)) begin
          fault(memory, $sformatf("table access to %s, which the probe did not find", memory));
          continue;
        end
        if (accesses[a].write) table_writes[memory][p]++;
        else table_reads[memory][p]++;
      end
    end
  endfunction

  function automatic longint reads_of(string name, int p);
    foreach (memories[m]) if (memories[m].name == name) return memories[m].reads[p];
    return -1;
  endfunction

  function automatic void at_most(input string unit, input string what, input int p, input longint seen,
                                 input longint bound, input string reason);
    checks++;
    if (seen > bound)
      fault(unit, $sformatf("%s: %0d %s in the %s phase, over the bound of %0d (%s)", unit, seen, what,
                            phase_names[p], bound, reason));
  endfunction

  // Gate rules. Each gate is matched by its instance path to the demand
  // that may open it (Plan of udc_remap, Clock gating).
  function automatic void check_gate(unit_count gate);
    string  name;
    longint lane_reads [2];
    longint all_emitters;
    name = gate.name;
    foreach (gate.opened[p]) begin
      lane_reads[0] = table_reads["u_coef_bank_0.g_lane_0.u_coef_0_lo"][p]
                    + table_reads["u_coef_bank_0.g_lane_0.u_coef_0_hi"][p];
      lane_reads[1] = table_reads["u_coef_bank_1.g_lane_1.u_coef_1_lo"][p]
                    + table_reads["u_coef_bank_1.g_lane_1.u_coef_1_hi"][p];
      all_emitters = emitters[p][0] + emitters[p][1];

      // Every enable comes from registers with a reset, so it is known once
      // the pixel domain is out of reset.
      if (gate.unknown[p] > 0)
        fault(name, $sformatf("%s: enable unknown in %0d clocks of the %s phase", name, gate.unknown[p],
                              phase_names[p]));
      else if (gate.opened[p] != gate.enabled[p])
        fault(name, $sformatf("%s: %0d gated clock pulses against %0d clocks with its enable high, in the %s phase",
                              name, gate.opened[p], gate.enabled[p], phase_names[p]));

      // once for each emitter of its lane in each stage
      for (int lane = 0; lane < 2; lane++) begin
        if (gate_in_lane(name, lane))
          at_most(name, "clocks open", p, gate.opened[p], emitters[p][lane], $sformatf("emitters on lane %0d", lane));
        else if (name == $sformatf("u_coef_bank_%0d.u_gate_capture", lane))
          at_most(name, "clocks open", p, gate.opened[p], emitters[p][lane] + lane_reads[lane],
                  $sformatf("emitters on lane %0d and its coefficient table reads", lane));
      end

      // line buffers: one capture for each read, one shift for each read of a sweep
      for (int buffer = 0; buffer < 5; buffer++) begin
        if (name == $sformatf("u_lbuf_bank.gen_capture[%0d].u_gate", buffer))
          at_most(name, "clocks open", p, gate.opened[p], reads_of($sformatf("u_lbuf_bank.u_lbuf_%0d", buffer), p),
                  "reads of its buffer");
      end
      if (match(name, "u_window.gen_row["))
        at_most(name, "clocks open", p, gate.opened[p], line_beats_max * (rows[p][0] + rows[p][1]),
                "LINE_BEATS reads for each row");

      // sequencer
      if (name == "u_lattice_seq.u_gate_tile_capture")
        at_most(name, "clocks open", p, gate.opened[p],
                reads_of("u_lattice_seq.u_tile_0", p) + reads_of("u_lattice_seq.u_tile_1", p), "tile memory reads");
      if (name == "u_lattice_seq.u_gate_outline_capture" || match(name, "u_lattice_seq.gen_outline_gate["))
        at_most(name, "clocks open", p, gate.opened[p],
                rows[p][0] + rows[p][1] + table_reads["u_lattice_seq.u_outline_0"][p]
                + table_reads["u_lattice_seq.u_outline_1"][p], "one outline read a row and outline table reads");
      if (name == "u_lattice_seq.u_gate_config")
        at_most(name, "clocks open", p, gate.opened[p], rows[p][0] + rows[p][1] + frames_started,
                "line and frame starts");
      if (name == "u_lattice_seq.u_gate_end_copy")
        at_most(name, "clocks open", p, gate.opened[p], frames_started, "one frame end for each frame");
      if (name == "u_lattice_seq.u_gate_queue")
        at_most(name, "clocks open", p, gate.opened[p], 2 * all_emitters, "an issue and a landing for each emitter");
      if (name == "u_lattice_seq.u_gate_relation")
        at_most(name, "clocks open", p, gate.opened[p],
                2 * all_emitters + line_beats_max * (rows[p][0] + rows[p][1]),
                "queue changes and LINE_BEATS reads for each row");
      if (name == "u_lattice_seq.u_gate_passed")
        at_most(name, "clocks open", p, gate.opened[p],
                reads_of("u_lattice_seq.u_tile_0", p) + 2 * (rows[p][0] + rows[p][1]),
                "a landing for each tile read and a row's entry and exit");
      if (name == "u_lattice_seq.u_gate_sweep" || name == "u_lattice_seq.u_gate_walk"
          || name == "u_lattice_seq.u_gate_passed" || match(name, "u_lattice_seq.gen_tile_gate[")) begin
        if (p != FRAMES)
          at_most(name, "clocks open", p, gate.opened[p], 0, "no row is swept");
      end
    end
  endfunction

  function automatic bit match(string name, string head);
    return name.len() >= head.len() && name.substr(0, head.len() - 1) == head;
  endfunction

  function automatic bit gate_in_lane(string name, int lane);
    return match(name, $sformatf("u_class_%0d.", lane))
        || match(name, $sformatf("u_coef_bank_%0d.u_gate_stage_", lane))
        || name == $sformatf("u_coef_bank_%0d.u_gate_output", lane)
        || match(name, $sformatf("u_lane_%0d.", lane))
        || match(name, $sformatf("u_emit_%0d.", lane))
        || match(name, $sformatf("u_window.gen_issue[%0d].", lane))
        || match(name, $sformatf("u_window.gen_block[%0d].", lane))
        || match(name, $sformatf("u_window.gen_lane[%0d].", lane))
        || name == $sformatf("u_lattice_seq.u_gate_issue_%0d", lane);
  endfunction

  function automatic bit gate_known(string name);
    return gate_in_lane(name, 0) || gate_in_lane(name, 1)
        || name == "u_coef_bank_0.u_gate_capture" || name == "u_coef_bank_1.u_gate_capture"
        || match(name, "u_lbuf_bank.gen_capture[") || match(name, "u_window.gen_row[")
        || name == "u_lattice_seq.u_gate_tile_capture" || name == "u_lattice_seq.u_gate_outline_capture"
        || match(name, "u_lattice_seq.gen_outline_gate[") || match(name, "u_lattice_seq.gen_tile_gate[")
        || name == "u_lattice_seq.u_gate_config" || name == "u_lattice_seq.u_gate_queue"
        || name == "u_lattice_seq.u_gate_relation" || name == "u_lattice_seq.u_gate_sweep"
        || name == "u_lattice_seq.u_gate_walk" || name == "u_lattice_seq.u_gate_end_copy"
        || name == "u_lattice_seq.u_gate_passed";
  endfunction

  // Memory rules: a table access reads or writes exactly one macro once,
  // a datapath read of an emitter's coefficients reads both halves once,
  // the outline is read once a row, and the walk reads both tile macros at
  // the same address.
  function automatic void check_memory(unit_count memory);
    string name;
    name = memory.name;
    foreach (memory.reads[p]) begin
      if (!match(name, "u_lbuf_bank."))
        at_most(name, "writes", p, memory.writes[p], table_writes[name][p], "table writes to it");
      if (match(name, "u_coef_bank_")) begin
        int lane;
        lane = match(name, "u_coef_bank_1") ? 1 : 0;
        at_most(name, "reads", p, memory.reads[p], emitters[p][lane] + table_reads[name][p],
                $sformatf("emitters on lane %0d and table reads of this half", lane));
      end else if (match(name, "u_lattice_seq.u_outline_")) begin
        int macro;
        macro = match(name, "u_lattice_seq.u_outline_1") ? 1 : 0;
        at_most(name, "reads", p, memory.reads[p], rows[p][macro] + table_reads[name][p],
                "one read a row and table reads of it");
      end else if (match(name, "u_lattice_seq.u_tile_")) begin
        string other;
        longint difference;
        other = (name == "u_lattice_seq.u_tile_0") ? "u_lattice_seq.u_tile_1" : "u_lattice_seq.u_tile_0";
        difference = memory.reads[p] - reads_of(other, p);
        at_most(name, "reads beyond its pair macro's", p, difference, table_reads[name][p], "table reads of it");
        if (p != FRAMES)
          at_most(name, "reads", p, memory.reads[p], table_reads[name][p], "table reads of it");
      end else if (match(name, "u_lbuf_bank.u_lbuf_")) begin
        at_most(name, "writes", p, memory.writes[p], beats[p], "accepted beats");
        at_most(name, "reads", p, memory.reads[p], line_beats_max * (rows[p][0] + rows[p][1]),
                "LINE_BEATS reads for each row");
      end else begin
        fault(name, $sformatf("memory %s matches no rule", name));
      end
    end
  endfunction

  function automatic string trimmed(string path, string tail, string prefix);
    string name;
    name = path;
    if (match(name, prefix)) name = name.substr(prefix.len(), name.len() - 1);
    if (name.len() > tail.len() && name.substr(name.len() - tail.len(), name.len() - 1) == tail)
      name = name.substr(0, name.len() - tail.len() - 1);
    return name;
  endfunction

  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  final begin
    string prefix;
    string top;
    string probe_name;
    probe_name = "u_activity_probe";
    top = $sformatf("%m");
    prefix = top.substr(0, top.len() - 1 - probe_name.len());
    if (segments.size() > 0) segments[$].last = edge_number;
    foreach (gates[g]) gates[g].name = trimmed(gates[g].path, ".u_activity", prefix);
    foreach (memories[m]) memories[m].name = trimmed(memories[m].path, ".u_mem.u_activity", prefix);
    count_accesses();

    $display("activity: %0d clock gates, %0d memories, %0d table accesses over APB", gates.size(), memories.size(),
             accesses.size());
    foreach (table_accesses[p])
      $display("activity: %s phase: %0d beats, %0d and %0d emitters, %0d rows, %0d table accesses",
               padded(phase_names[p], 6), beats[p], emitters[p][0], emitters[p][1], rows[p][0] + rows[p][1],
               table_accesses[p]);

    $display("activity: %s      load    frames      idle", padded("clock gate, clocks open", 42));
    foreach (gates[g])
      $display("activity: %s %9d %9d %9d", padded(gates[g].name, 42), gates[g].opened[LOAD],
               gates[g].opened[FRAMES], gates[g].opened[IDLE]);
    $display("activity: %s load reads writes  frames reads writes  idle reads writes", padded("memory", 42));
    foreach (memories[m])
      $display("activity: %s %10d %6d %13d %6d %11d %6d", padded(memories[m].name, 42), memories[m].reads[LOAD],
               memories[m].writes[LOAD], memories[m].reads[FRAMES], memories[m].writes[FRAMES],
               memories[m].reads[IDLE], memories[m].writes[IDLE]);

    if (gates.size() != GATES_EXPECTED)
      fault("", $sformatf("%0d clock gates found, %0d expected", gates.size(), GATES_EXPECTED));
    if (memories.size() != MEMORIES_EXPECTED)
      fault("", $sformatf("%0d memories found, %0d expected", memories.size(), MEMORIES_EXPECTED));
    foreach (gates[g]) begin
      if (!gate_known(gates[g].name)) fault(gates[g].name, $sformatf("clock gate %s matches no rule", gates[g].name));
      else check_gate(gates[g]);
    end
    foreach (memories[m]) check_memory(memories[m]);
    $display("activity: %0d bounds checked, %0d errors", checks, faults);

    if (beats[FRAMES] == 0 || table_accesses[LOAD] == 0 || checks == 0)
      $error("ACTIVITY FAIL: the run has no table load and frames to judge");
    else if (faults > 0) begin
      string units;
      units = "";
      foreach (failed_units[u]) units = {units, " ", failed_units[u]};
      $error("ACTIVITY FAIL: %0d errors, at%s", faults, units);
    end else begin
      $display("ACTIVITY PASS");
    end
  end

endmodule

bind clock_gate activity_gate_count u_activity (
  .clk       (clk),
  .enable    (enable),
  .test_en   (test_en),
  .gated_clk (gated_clk)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist activity_memory_count u_activity (
  .clk    (A_CLK),
  .enable (A_MEN),
  .write  (A_WEN),
  .read   (A_REN)
);

bind RM_IHPSG13_1P_256x48_c2_bm_bist activity_memory_count u_activity (
  .clk    (A_CLK),
  .enable (A_MEN),
  .write  (A_WEN),
  .read   (A_REN)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist activity_memory_count u_activity (
  .clk    (A_CLK),
  .enable (A_MEN),
  .write  (A_WEN),
  .read   (A_REN)
);

bind udc_remap activity_probe u_activity_probe (
  .clk_pix     (clk_pix),
  .rst_sync_n  (rst_pix_sync_n),
  .pix_valid   (pix_valid),
  .pix_ready   (pix_ready),
  .pix_sof     (pix_sof),
  .pix_eol     (pix_eol),
  .emit_valid  (emit_valid),
  .clk_apb     (clk_apb),
  .rst_apb_n   (rst_apb_n),
  .apb_psel    (apb_psel),
  .apb_penable (apb_penable),
  .apb_pwrite  (apb_pwrite),
  .apb_paddr   (apb_paddr),
  .apb_pwdata  (apb_pwdata),
  .apb_pready  (apb_pready),
  .apb_pslverr (apb_pslverr)
);
