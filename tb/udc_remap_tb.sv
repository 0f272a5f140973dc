// Remapper testbench

module udc_remap_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PIX_WORDS = 1 << 18;
  localparam int APB_WORDS = 1 << 17;
  localparam int EXPECT_WORDS = 1 << 17;
  localparam int HEADER_WORDS = 8;
  localparam int SIGNALS = 4096;
  localparam int DEADLINES = 64;
  localparam int MAX_ERRORS = 10;
  localparam real APB_PERIOD = 20.833;
  localparam real APB_OFFSET = 3.1;

  localparam logic [31:0] MAGIC = 32'h55DC_0001;

  // operation codes, as the case generator writes them
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_RESET_PIX = 8'h03;
  localparam logic [7:0] OP_SIGNAL = 8'h04;
  localparam logic [7:0] OP_WAIT = 8'h05;
  localparam logic [7:0] OP_CHECK_AGE = 8'h07;
  localparam logic [7:0] OP_DEADLINE = 8'h08;
  localparam logic [7:0] OP_DRAIN = 8'h09;
  localparam logic [7:0] OP_READY_HIGH = 8'h0A;
  localparam logic [7:0] OP_MEASURE = 8'h0B;
  localparam logic [7:0] OP_PROMPT = 8'h0C;
  localparam logic [7:0] OP_TEXT = 8'h0D;
  localparam logic [7:0] OP_TEXT_END = 8'h0E;
  localparam logic [7:0] OP_END = 8'h0F;
  localparam logic [7:0] OP_LINE_LIMIT = 8'h10;
  localparam logic [7:0] OP_SCAN_MODE = 8'h11;
  localparam logic [7:0] OP_RESET_APB_PIX = 8'h12;
  localparam logic [7:0] OP_QUIET = 8'h13;
  localparam logic [7:0] OP_EMIT_IGNORE = 8'h14;
  localparam logic [7:0] OP_WRITE = 8'h21;
  localparam logic [7:0] OP_READ = 8'h22;
  localparam logic [7:0] OP_TBL_WRITE = 8'h23;
  localparam logic [7:0] OP_TBL_READ = 8'h24;
  localparam logic [7:0] OP_POLL = 8'h25;
  localparam logic [7:0] OP_IDLE_APB = 8'h26;
  localparam logic [7:0] OP_RESET_APB = 8'h27;
  localparam logic [7:0] OP_WAIT_PIX = 8'h28;
  localparam logic [7:0] OP_RESET_PIX_AT = 8'h29;

  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] TBL_ADDR = 12'h010;
  localparam logic [11:0] TBL_WDATA0 = 12'h014;
  localparam logic [11:0] TBL_WDATA1 = 12'h018;
  localparam logic [11:0] TBL_CMD = 12'h01C;
  localparam logic [11:0] TBL_RDATA0 = 12'h020;
  localparam logic [11:0] TBL_RDATA1 = 12'h024;

  logic clk_pix = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_pix_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic [59:0] pix_data = '0;
  logic pix_valid = 1'b0;
  logic pix_sof = 1'b0;
  logic pix_eol = 1'b0;
  logic pix_ready;
  logic [47:0] emit_data;
  logic [1:0] emit_valid;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  udc_remap dut (
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
    .pix_ready(pix_ready),
    .emit_data(emit_data),
    .emit_valid(emit_valid),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_n),
    .clk_apb(clk_apb),
    .rst_apb_n(rst_apb_n)
  );

  // case files
  logic [71:0] pix_ops [PIX_WORDS];
  logic [71:0] apb_ops [APB_WORDS];
  logic [35:0] expected [EXPECT_WORDS];
  logic [31:0] header [HEADER_WORDS];
  int pix_count;
  int apb_count;
  int expect_count;
  string case_folder;

  // run state
  real pix_period = 7.246;
  longint pix_cycle = 0;
  longint apb_cycle = 0;
  longint pix_release_cycle = -1000;
  longint apb_release_cycle = -1000;
  longint signal_time [SIGNALS];
  int next_expected = 0;
  int checked = 0;
  int errors = 0;
  bit running = 1'b0;
  bit pix_done = 1'b0;
  bit apb_done = 1'b0;
  bit ready_high_on = 1'b0;
  int ready_low_seen = 0;
  bit measure_on = 1'b0;
  longint last_line_start = -1;
  longint line_cycles_max = 0;
  int lines_measured = 0;
  bit previous_eol = 1'b1;
  bit beat_pending = 1'b0;
  int prompt_edge = 0;
  bit apb_open = 1'b0;
  bit apb_prompt = 1'b0;
  int apb_prompt_edge = 4;
  bit recorded_error = 1'b0;
  logic [63:0] write_value = '0;
  bit pix_low_before = 1'b0;
  bit apb_low_before = 1'b0;
  int deadline_count [DEADLINES];
  longint deadline_cycle [DEADLINES];
  int deadline_head = 0;
  int deadline_tail = 0;
  real wait_max [4];
  int wait_accesses [4];
  int accepted_beats = 0;
  int lines_started = 0;
  int line_limit = 0;
  int held_inside_line = 0;
  longint limit_last_start = -1;
  int beats_in_line = 0;
  string text_line = "";
  bit stopping = 1'b0;
  bit beat_now = 1'b0;
  bit emit_ignore = 1'b0;
  int ignored_words = 0;
  longint emitted_words = 0;
  bit fall_check_on = 1'b0;
  int fall_edge_expected = 0;
  longint apb_fall_cycle = -1;
  longint sof_accept_edge = -1;

  task automatic stop_fail(input string why);
    if (stopping) return;
    stopping = 1'b1;
    $display("[%0t] ERROR %s", $time, why);
    $display("BENCH FAIL: %s", why);
    $finish;
  endtask

  task automatic error(input string why);
    if (stopping) return;
    errors++;
    $display("[%0t] ERROR %s", $time, why);
    if (errors >= MAX_ERRORS) stop_fail($sformatf("%0d errors, the first ones above", errors));
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", pix_period));
    forever #(pix_period / 2.0) clk_pix = ~clk_pix;
  end

  initial begin
    #(APB_OFFSET);
    forever #(APB_PERIOD / 2.0) clk_apb = ~clk_apb;
  end

  always @(posedge clk_pix) pix_cycle <= pix_cycle + 1;
  always @(posedge clk_apb) apb_cycle <= apb_cycle + 1;

  // case files
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string test;
    string cases;
    int seed;
    if (!$value$plusargs("test=%s", test)) begin
      stop_fail("no +test=NAME given");
      return;
    end

    // A patched copy of the project runs from the project's root, so it names its own case folder
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    if ($value$plusargs("seed=%d", seed)) case_folder = $sformatf("%s/%s_%0d", cases, test, seed);
    else case_folder = $sformatf("%s/%s", cases, test);
    foreach (header[i]) header[i] = '1;
    foreach (pix_ops[i]) pix_ops[i] = '1;
    foreach (apb_ops[i]) apb_ops[i] = '1;
    foreach (expected[i]) expected[i] = '1;
    foreach (signal_time[i]) signal_time[i] = -1;
    foreach (wait_max[i]) begin
      wait_max[i] = 0.0;
      wait_accesses[i] = 0;
    end

    // header
    if (!file_exists({case_folder, "/header.hex"})) begin
      stop_fail({"missing case file ", case_folder, "/header.hex"});
      return;
    end
    $readmemh({case_folder, "/header.hex"}, header);
    if (header[0] !== MAGIC) begin
      stop_fail({"unreadable header in ", case_folder});
      return;
    end
    pix_count = header[1];
    apb_count = header[2];
    expect_count = header[3];
    if (pix_count < 1 || pix_count >= PIX_WORDS || apb_count < 1 || apb_count >= APB_WORDS
        || expect_count < 0 || expect_count >= EXPECT_WORDS) begin
      stop_fail("case sizes out of range");
      return;
    end
    if (header[4] != udc_pkg::TAPS) begin
      stop_fail($sformatf("cases made for TAPS = %0d, the design has %0d: run tests/gen_cases.py --taps %0d",
                          header[4], udc_pkg::TAPS, udc_pkg::TAPS));
      return;
    end

    // operations and expected words
    if (!file_exists({case_folder, "/pix.hex"})) begin
      stop_fail({"missing case file ", case_folder, "/pix.hex"});
      return;
    end
    if (!file_exists({case_folder, "/apb.hex"})) begin
      stop_fail({"missing case file ", case_folder, "/apb.hex"});
      return;
    end
    $readmemh({case_folder, "/pix.hex"}, pix_ops);
    $readmemh({case_folder, "/apb.hex"}, apb_ops);
    if (pix_ops[pix_count - 1][71:64] != OP_END || pix_ops[pix_count] !== '1) begin
      stop_fail("pix.hex does not end where the header says");
      return;
    end
    if (apb_ops[apb_count - 1][71:64] != OP_END || apb_ops[apb_count] !== '1) begin
      stop_fail("apb.hex does not end where the header says");
      return;
    end
    if (expect_count > 0) begin
      if (!file_exists({case_folder, "/expect.hex"})) begin
        stop_fail({"missing case file ", case_folder, "/expect.hex"});
        return;
      end
      $readmemh({case_folder, "/expect.hex"}, expected);
      if (expected[expect_count - 1][35:34] != 2'b00 || expected[expect_count] !== '1) begin
        stop_fail("expect.hex does not hold the number of words the header says");
        return;
      end
    end
    $display("[%0t] case %s: %0d pixel and %0d APB operation words, %0d emitter words to check, clk_pix %0.3f ns",
             $time, case_folder, pix_count, apb_count, expect_count, pix_period);
  endtask

  // emitter stream
  task automatic check_word(input bit lane, input logic [23:0] word);
    logic [35:0] entry;
    logic [23:0] want;
    if (next_expected >= expect_count) begin
      error($sformatf("unexpected emitter word %06h on lane %0d after all %0d expected", word, lane, expect_count));
      return;
    end
    entry = expected[next_expected];
    want = lane ? {entry[23:10], entry[33:24]} : entry[23:0];
    if (word !== want)
      error($sformatf("emitter %0d on lane %0d: expected index %0d colour %0d value %0d, got index %0d colour %0d value %0d",
                      next_expected, lane, want[23:12], want[11:10], want[9:0], word[23:12], word[11:10], word[9:0]));
    next_expected++;
    checked++;
  endtask

  always @(negedge clk_pix) begin
    if (running) begin
      if (!rst_pix_n && pix_low_before) begin
        if (pix_ready !== 1'b0 || emit_valid !== 2'b00)
          error($sformatf("pix_ready %b emit_valid %b while rst_pix_n is asserted", pix_ready, emit_valid));
      end else if (emit_ignore) begin
        ignored_words += int'(emit_valid[0]) + int'(emit_valid[1]);
      end else begin
        emitted_words += int'(emit_valid[0] === 1'b1) + int'(emit_valid[1] === 1'b1);
        if (emit_valid[0]) check_word(1'b0, emit_data[23:0]);
        if (emit_valid[1]) check_word(1'b1, emit_data[47:24]);
      end
      if (ready_high_on && pix_valid && !pix_ready && rst_pix_n) begin
        ready_low_seen++;
        if (ready_low_seen == 1)
          error($sformatf("pix_ready low in a stream that meets the lattice rule, at beat %0d of line %0d since the run began",
                          beats_in_line, lines_started));
      end

      // frame deadlines
      while (deadline_head != deadline_tail && next_expected >= deadline_count[deadline_head])
        deadline_head = (deadline_head + 1) % DEADLINES;
      if (deadline_head != deadline_tail && pix_cycle > deadline_cycle[deadline_head]) begin
        error($sformatf("%0d of the first %0d emitter words out when the frame's bound ran out",
                        next_expected, deadline_count[deadline_head]));
        deadline_head = (deadline_head + 1) % DEADLINES;
      end
    end
    pix_low_before = !rst_pix_n;
  end

  always @(negedge clk_apb) begin
    if (running && !rst_apb_n && apb_low_before && apb_pready !== 1'b0)
      error("apb_pready high while rst_apb_n is asserted");
    apb_low_before = !rst_apb_n;
  end

  // resets
  bit pix_reset_request = 1'b0;
  real pix_reset_delay = 0.0;
  int pix_reset_hold = 0;
  longint pix_reset_cut = -1;
  bit apb_reset_request = 1'b0;
  real apb_reset_delay = 0.0;
  int apb_reset_hold = 0;

  task automatic pulse_pix_reset(input real delay_ns, input int hold, input longint cut);
    if (pix_reset_request || !rst_pix_n) stop_fail("a pixel reset requested while one is running");
    pix_reset_delay = delay_ns;
    pix_reset_hold = hold;
    pix_reset_cut = cut;
    pix_reset_request = 1'b1;
  endtask

  initial forever begin
    wait (pix_reset_request);
    #(pix_reset_delay);
    rst_pix_n = 1'b0;
    $display("[%0t] rst_pix_n low for %0d clk_pix", $time, pix_reset_hold);
    if (pix_reset_cut >= 0) begin
      if (pix_reset_cut < next_expected)
        error($sformatf("%0d emitter words out before the reset, only %0d from rows that had started",
                        next_expected, pix_reset_cut));
      else next_expected = int'(pix_reset_cut);
    end
    deadline_head = deadline_tail;
    #(pix_reset_hold * pix_period);
    rst_pix_n = 1'b1;
    pix_release_cycle = pix_cycle;
    pix_reset_request = 1'b0;
  end

  task automatic pulse_apb_reset(input real delay_ns, input int hold);
    if (apb_reset_request || !rst_apb_n) stop_fail("an APB reset requested while one is running");
    apb_reset_delay = delay_ns;
    apb_reset_hold = hold;
    apb_reset_request = 1'b1;
  endtask

  initial forever begin
    wait (apb_reset_request);
    #(apb_reset_delay);
    rst_apb_n = 1'b0;
    apb_fall_cycle = pix_cycle;
    $display("[%0t] rst_apb_n low for %0d clk_apb", $time, apb_reset_hold);
    #(apb_reset_hold * APB_PERIOD);
    rst_apb_n = 1'b1;
    apb_release_cycle = apb_cycle;
    apb_reset_request = 1'b0;
  end

  // A beat placed against a falling rst_apb_n must meet the edge the case
  // names, or the case did not test what it says.
  initial forever begin
    wait (fall_check_on && sof_accept_edge >= 0 && apb_fall_cycle >= 0);
    if (sof_accept_edge - apb_fall_cycle != fall_edge_expected)
      error($sformatf("beat with pix_sof accepted at clk_pix edge %0d after rst_apb_n fell, the case needs edge %0d",
                      sof_accept_edge - apb_fall_cycle, fall_edge_expected));
    else
      $display("[%0t] beat with pix_sof accepted at clk_pix edge %0d after rst_apb_n fell", $time,
               sof_accept_edge - apb_fall_cycle);
    fall_check_on = 1'b0;
  end

  // pixel stream
  task automatic release_valid();
    if (beat_pending) begin
      @(negedge clk_pix);
      pix_valid = 1'b0;
      beat_pending = 1'b0;
    end
  endtask

  task automatic drive_beat(input logic [71:0] operation);
    longint offered;
    longint accepted;
    if (!beat_now) @(negedge clk_pix);
    beat_now = 1'b0;
    pix_valid = 1'b1;
    pix_data = operation[59:0];
    pix_sof = operation[60];
    pix_eol = operation[61];
    offered = pix_cycle;
    if (pix_ready !== 1'b1 && rst_pix_n && pix_cycle - pix_release_cycle > 5 && !operation[60] && !previous_eol
        && beats_in_line >= 3) begin
      held_inside_line++;
      if (held_inside_line == 1)
        error($sformatf("pix_ready low at beat %0d of line %0d since the run began, past a line's first three beats",
                        beats_in_line, lines_started - 1));
    end
    while (pix_ready !== 1'b1) begin
      @(negedge clk_pix);
      if (pix_cycle - offered > 100000) stop_fail("a beat waited 100000 clk_pix for pix_ready");
    end
    accepted = pix_cycle + 1;
    beat_pending = 1'b1;
    accepted_beats++;

    if (fall_check_on && sof_accept_edge < 0) begin
      if (!operation[60]) error("the beat placed against rst_apb_n has no pix_sof");
      sof_accept_edge = accepted;
    end

    if (prompt_edge > 0) begin
      if (accepted - pix_release_cycle != prompt_edge)
        error($sformatf("beat accepted at clk_pix edge %0d after rst_pix_n rose, expected at edge %0d",
                        accepted - pix_release_cycle, prompt_edge));
      else
        $display("[%0t] beat accepted at clk_pix edge %0d after rst_pix_n rose", $time,
                 accepted - pix_release_cycle);
      prompt_edge = 0;
    end

    beats_in_line++;
    if (operation[60] || previous_eol) begin
      lines_started++;
      beats_in_line = 1;
      if (measure_on && last_line_start >= 0) begin
        if (accepted - last_line_start > line_cycles_max) line_cycles_max = accepted - last_line_start;
        lines_measured++;
      end
      last_line_start = measure_on ? accepted : -1;
      if (line_limit > 0 && limit_last_start >= 0 && accepted - limit_last_start > line_limit)
        error($sformatf("line %0d since the run began started %0d clk_pix after the one before, bound %0d",
                        lines_started - 1, accepted - limit_last_start, line_limit));
      limit_last_start = line_limit > 0 ? accepted : -1;
    end
    previous_eol = operation[61];
  endtask

  task automatic add_text(input logic [63:0] chars);
    for (int i = 7; i >= 0; i--)
      if (chars[i*8 +: 8] != 8'h00) text_line = $sformatf("%s%c", text_line, chars[i*8 +: 8]);
  endtask

  task automatic wait_signal(input int number, input longint age);
    while (signal_time[number] < 0 || pix_cycle - signal_time[number] < age) @(posedge clk_pix);
  endtask

  task automatic pixel_thread();
    int position = 0;
    logic [71:0] operation;
    longint start;
    forever begin
      operation = pix_ops[position];
      position++;
      case (operation[71:64])
        OP_BEAT: drive_beat(operation);
        OP_IDLE: begin
          beat_pending = 1'b0;
          repeat (operation[31:0]) begin
            @(negedge clk_pix);
            pix_valid = 1'b0;
          end
        end
        OP_RESET_PIX: begin
          release_valid();
          previous_eol = 1'b1;
          pulse_pix_reset(operation[31:16] / 1000.0, int'(operation[15:0]), longint'(operation[63:32]));
          #(operation[31:16] / 1000.0);
        end
        OP_SIGNAL: signal_time[operation[15:0]] = pix_cycle;
        OP_WAIT: begin
          release_valid();
          wait_signal(int'(operation[15:0]), longint'(operation[47:16]));
        end
        OP_CHECK_AGE: begin
          if (signal_time[operation[15:0]] < 0)
            stop_fail($sformatf("scenario timing: APB step %0d not done when the pixel stream needs it", operation[15:0]));
          else if (pix_cycle - signal_time[operation[15:0]] < operation[47:16])
            stop_fail($sformatf("scenario timing: APB step %0d done only %0d clk_pix before it is needed, not %0d",
                                operation[15:0], pix_cycle - signal_time[operation[15:0]], operation[47:16]));
        end
        OP_DEADLINE: begin
          deadline_count[deadline_tail] = int'(operation[31:0]);
          deadline_cycle[deadline_tail] = pix_cycle + operation[63:32];
          deadline_tail = (deadline_tail + 1) % DEADLINES;
          if (deadline_tail == deadline_head) stop_fail("too many frame deadlines pending");
        end
        OP_DRAIN: begin
          release_valid();
          start = pix_cycle;
          while (next_expected < int'(operation[31:0])) begin
            @(negedge clk_pix);
            if (pix_cycle - start > operation[63:32])
              stop_fail($sformatf("time-out: %0d of %0d emitter words out after %0d clk_pix",
                                  next_expected, operation[31:0], operation[63:32]));
          end
          $display("[%0t] %0d of %0d emitter words out and checked", $time, next_expected, expect_count);
        end
        OP_READY_HIGH: ready_high_on = operation[0];
        OP_MEASURE: begin
          measure_on = operation[0];
          if (!operation[0]) last_line_start = -1;
        end
        OP_PROMPT: prompt_edge = int'(operation[31:0]);
        OP_SCAN_MODE: begin
          release_valid();
          @(negedge clk_pix);
          scan_mode = operation[0];
          $display("[%0t] scan_mode %b", $time, scan_mode);
        end
        OP_LINE_LIMIT: begin
          line_limit = int'(operation[31:0]);
          limit_last_start = -1;
        end
        OP_RESET_APB_PIX: begin
          // rst_apb_n falls a set time after a falling clk_pix edge, and the
          // next beat is offered after a set number of idle clocks
          release_valid();
          @(negedge clk_pix);
          pix_valid = 1'b0;
          if (fall_check_on) stop_fail("an APB reset placed against a beat while the last one is unchecked");
          fall_edge_expected = int'(operation[47:40]);
          apb_fall_cycle = -1;
          sof_accept_edge = -1;
          fall_check_on = 1'b1;
          pulse_apb_reset(operation[31:16] / 1000.0, int'(operation[15:0]));
          repeat (operation[39:32]) @(negedge clk_pix);
          beat_now = 1'b1;
        end
        OP_QUIET: begin
          release_valid();
          start = emitted_words;
          repeat (operation[31:0]) @(negedge clk_pix);
          if (emitted_words != start)
            error($sformatf("%0d emitter words out in %0d clk_pix where none may come", emitted_words - start,
                            operation[31:0]));
          else
            $display("[%0t] no emitter word in %0d clk_pix", $time, operation[31:0]);
        end
        OP_EMIT_IGNORE: begin
          emit_ignore = operation[0];
          if (emit_ignore) $display("[%0t] emitter words not judged from here", $time);
          else $display("[%0t] emitter words judged again", $time);
        end
        OP_TEXT: add_text(operation[63:0]);
        OP_TEXT_END: begin
          add_text(operation[63:0]);
          $display("[%0t] %s", $time, text_line);
          text_line = "";
        end
        OP_END: begin
          release_valid();
          start = pix_cycle;
          while (next_expected < int'(operation[31:0])) begin
            @(negedge clk_pix);
            if (pix_cycle - start > operation[63:32])
              stop_fail($sformatf("time-out: %0d of %0d emitter words out at the end", next_expected, operation[31:0]));
          end
          repeat (operation[63:32]) @(negedge clk_pix);
          pix_done = 1'b1;
          return;
        end
        default: stop_fail($sformatf("unknown pixel operation %h at word %0d", operation, position - 1));
      endcase
    end
  endtask

  // APB
  task automatic apb_close();
    if (apb_open) begin
      @(negedge clk_apb);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_open = 1'b0;
    end
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit refused, output real done_time);
    longint setup;
    @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    setup = apb_cycle;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) begin
      if (rst_apb_n && apb_cycle - apb_release_cycle > 5)
        error($sformatf("apb_pready low in the access phase of a transfer to %03h", address));
      @(negedge clk_apb);
      if (apb_cycle - setup > 1000) stop_fail("APB transfer never completed");
    end
    if (apb_prompt) begin
      if (apb_cycle + 1 - apb_release_cycle > apb_prompt_edge)
        error($sformatf("transfer held over rst_apb_n completed at clk_apb edge %0d after release, not by edge %0d",
                        apb_cycle + 1 - apb_release_cycle, apb_prompt_edge));
      else
        $display("[%0t] transfer held over rst_apb_n completed at clk_apb edge %0d after release",
                 $time, apb_cycle + 1 - apb_release_cycle);
      apb_prompt = 1'b0;
    end
    read_data = apb_prdata;
    refused = apb_pslverr;
    done_time = $realtime + APB_PERIOD / 2.0;
    apb_open = 1'b1;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit refusal);
    logic [31:0] unused;
    bit refused;
    real done;
    apb_transfer(1'b1, address, data, unused, refused, done);
    if (refused !== refusal)
      error($sformatf("write of %08h to %03h: pslverr %b, expected %b", data, address, refused, refusal));
  endtask

  task automatic apb_read(input logic [11:0] address, input bit refusal, input logic [31:0] mask,
                          input logic [31:0] value);
    logic [31:0] data;
    bit refused;
    real done;
    apb_transfer(1'b0, address, 32'h0, data, refused, done);
    if (refused !== refusal)
      error($sformatf("read of %03h: pslverr %b, expected %b", address, refused, refusal));
    if ((data & mask) !== (value & mask))
      error($sformatf("read of %03h: %08h, expected %08h under mask %08h", address, data, value, mask));
  endtask

  task automatic table_command(input logic [71:0] operation, input logic [31:0] command);
    logic [31:0] data;
    bit refused;
    real command_time;
    real done;
    real bound;
    longint start;
    int kind;
    kind = int'(operation[17:16]);
    if (!operation[22]) apb_write(TBL_ADDR, {18'd0, operation[13:12], 3'd0, operation[8:0]}, 1'b0);
    if (command == 32'd1) begin
      apb_write(TBL_WDATA0, write_value[31:0], 1'b0);
      apb_write(TBL_WDATA1, write_value[63:32], 1'b0);
    end
    apb_transfer(1'b1, TBL_CMD, command, data, refused, command_time);
    if (refused) error($sformatf("TBL_CMD %0d for table %0d entry %0d refused", command, operation[13:12], operation[8:0]));
    start = pix_cycle;
    do begin
      apb_transfer(1'b0, STATUS, 32'h0, data, refused, done);
      if (pix_cycle - start > 200000)
        stop_fail($sformatf("TBL_BUSY still high 200000 clk_pix after a command to table %0d", operation[13:12]));
      // STATUS bits lag by up to three clk_apb, so an error counts from any poll.
      if (operation[22]) recorded_error = recorded_error | data[1];
    end while (data[0] !== 1'b0);

    case (kind)
      0: bound = 20.0 * pix_period + 11.0 * APB_PERIOD;
      1: bound = 64.0 * pix_period + 11.0 * APB_PERIOD;
      2: bound = 300.0 * pix_period + 11.0 * APB_PERIOD;
      default: bound = 1.0e9;
    endcase
    if (done - command_time > wait_max[kind]) wait_max[kind] = done - command_time;
    wait_accesses[kind]++;
    if (done - command_time > bound)
      error($sformatf("table %0d entry %0d: TBL_BUSY seen low %0.1f ns after TBL_CMD, bound %0.1f ns",
                      operation[13:12], operation[8:0], done - command_time, bound));
  endtask

  task automatic table_read(input logic [71:0] operation, input logic [63:0] old_value, input logic [63:0] new_value);
    logic [31:0] low;
    logic [31:0] high;
    bit refused;
    real done;
    logic [63:0] value;
    table_command(operation, 32'd2);
    apb_transfer(1'b0, TBL_RDATA0, 32'h0, low, refused, done);
    apb_transfer(1'b0, TBL_RDATA1, 32'h0, high, refused, done);
    value = {high, low};
    if (operation[23]) begin
      $display("[%0t] table %0d entry %0d read while the memories are disabled: %016h, not judged", $time,
               operation[13:12], operation[8:0], value);
    end else if (!operation[20]) begin
      if (value !== old_value)
        error($sformatf("table %0d entry %0d reads %016h, expected %016h", operation[13:12], operation[8:0], value, old_value));
    end else if (value === old_value) begin
      $display("[%0t] table %0d entry %0d kept its old value, STATUS bit 1 %s", $time, operation[13:12],
               operation[8:0], recorded_error ? "set" : "clear");
      if (operation[21] && !recorded_error)
        error($sformatf("table %0d entry %0d kept its old value but TBL_ERROR was not set", operation[13:12], operation[8:0]));
    end else if (value === new_value) begin
      $display("[%0t] table %0d entry %0d holds the new value, STATUS bit 1 %s", $time, operation[13:12],
               operation[8:0], recorded_error ? "set" : "clear");
    end else
      error($sformatf("table %0d entry %0d reads %016h, neither the old %016h nor the new %016h", operation[13:12],
                      operation[8:0], value, old_value, new_value));
  endtask

  task automatic apb_thread();
    int position = 0;
    logic [71:0] operation;
    logic [71:0] extra;
    logic [71:0] alternative;
    logic [31:0] data;
    bit refused;
    real done;
    longint start;
    forever begin
      operation = apb_ops[position];
      position++;
      if (!(operation[71:64] inside {OP_WRITE, OP_READ, OP_TBL_WRITE, OP_TBL_READ, OP_POLL})) apb_close();
      case (operation[71:64])
        OP_WRITE: apb_write(operation[11:0], operation[63:32], operation[12]);
        OP_READ: begin
          extra = apb_ops[position];
          position++;
          apb_read(operation[11:0], operation[12], extra[63:32], extra[31:0]);
        end
        OP_TBL_WRITE: begin
          write_value = apb_ops[position][63:0];
          position++;
          table_command(operation, 32'd1);
        end
        OP_TBL_READ: begin
          extra = apb_ops[position];
          position++;
          alternative = extra;
          if (operation[20]) begin
            alternative = apb_ops[position];
            position++;
          end
          table_read(operation, extra[63:0], alternative[63:0]);
        end
        OP_POLL: begin
          extra = apb_ops[position];
          position++;
          start = pix_cycle;
          do begin
            apb_transfer(1'b0, operation[11:0], 32'h0, data, refused, done);
            if (pix_cycle - start > extra[63:32])
              stop_fail($sformatf("time-out: %03h read %08h for %0d clk_pix, waiting for %08h under mask %08h",
                                  operation[11:0], data, extra[63:32], operation[63:32], extra[31:0]));
          end while ((data & extra[31:0]) !== (operation[63:32] & extra[31:0]));
          if (operation[12]) begin
            recorded_error = data[1];
          end
        end
        OP_IDLE_APB: repeat (operation[31:0]) @(negedge clk_apb);
        OP_RESET_APB: begin
          pulse_apb_reset(operation[31:16] / 1000.0, int'(operation[15:0]));
          #(operation[31:16] / 1000.0);
          apb_prompt = operation[32];
          apb_prompt_edge = operation[39:36] == 4'd0 ? 4 : int'(operation[39:36]);
        end
        OP_WAIT_PIX: repeat (operation[31:0]) @(posedge clk_pix);
        OP_RESET_PIX_AT: begin
          extra = apb_ops[position];
          position++;
          pulse_pix_reset(operation[31:0] / 1000.0, int'(operation[47:32]), extra[32] ? -1 : longint'(extra[31:0]));
        end
        OP_SIGNAL: signal_time[operation[15:0]] = pix_cycle;
        OP_WAIT: wait_signal(int'(operation[15:0]), longint'(operation[47:16]));
        OP_TEXT: add_text(operation[63:0]);
        OP_TEXT_END: begin
          add_text(operation[63:0]);
          $display("[%0t] %s", $time, text_line);
          text_line = "";
        end
        OP_END: begin
          apb_done = 1'b1;
          return;
        end
        default: stop_fail($sformatf("unknown APB operation %h at word %0d", operation, position - 1));
      endcase
    end
  endtask

  // run
  real watchdog_ns = 0.0;
  bit watchdog_armed = 1'b0;
  bit threads_go = 1'b0;

  initial begin
    wait (threads_go);
    pixel_thread();
  end

  initial begin
    wait (threads_go);
    apb_thread();
  end

  initial begin
    wait (watchdog_armed);
    #(watchdog_ns);
    stop_fail($sformatf("watchdog: the run did not end within %0d us", header[5]));
  end

  task automatic run_case();
    watchdog_ns = real'(header[5]) * 1000.0;
    watchdog_armed = 1'b1;

    #(pix_period * 3.3);
    running = 1'b1;
    #(APB_PERIOD * 6.0);
    rst_apb_n = 1'b1;
    apb_release_cycle = apb_cycle;
    #(pix_period * 11.0);
    rst_pix_n = 1'b1;
    pix_release_cycle = pix_cycle;

    threads_go = 1'b1;
    wait (pix_done && apb_done);

    if (next_expected != expect_count)
      error($sformatf("%0d of %0d emitter words out at the end", next_expected, expect_count));
    if (expect_count > 0 && checked == 0) error("no emitter word was checked");
    for (int kind = 0; kind < 4; kind++)
      if (wait_accesses[kind] > 0)
        $display("table access wait class %0d: %0d accesses, longest %0.1f ns (%0.1f clk_pix)", kind,
                 wait_accesses[kind], wait_max[kind], wait_max[kind] / pix_period);
    $display("%0d beats accepted, %0d emitter words checked, %0d words skipped by resets", accepted_beats,
             checked, next_expected - checked);
    if (ignored_words > 0) $display("%0d emitter words not judged in test mode", ignored_words);
    if (fall_check_on) error("a beat placed against rst_apb_n was never accepted");
    if (ready_low_seen > 0) $display("pix_ready low in %0d clocks where it must stay high", ready_low_seen);
    if (held_inside_line > 0) $display("%0d beats held inside a line", held_inside_line);
    if (lines_measured > 0) $display("FIGURE line_cycles %0d", line_cycles_max);
    if (stopping) return;
    if (errors > 0) $display("BENCH FAIL: %0d errors", errors);
    else $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", pix_period));
    $timeformat(-9, 1, " ns", 0);
    load_case();
    if (!stopping) run_case();
  end

endmodule
