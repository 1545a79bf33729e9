// Malaga-SRR testbench

`timescale 1ns/1ps

module srr_tb;
  import srr_tb_pkg::*;

  localparam int ENGINES = 6;
  localparam int STREAMS = ENGINES + 1;
  localparam int STATUS = 0;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LONG = 2;

  localparam int GAPS_NONE = 0;
  localparam int GAPS_RANDOM = 1;
  localparam int GAPS_LONG = 2;

  localparam int TRIGGER_BINNING = 0;
  localparam int TRIGGER_REPLAY = 1;
  localparam int TRIGGER_STATUS = 2;

  localparam logic [127:0] PROBE_WORD = 128'hff;
  localparam longint STALL_LIMIT = 20000;
  localparam int DRAIN_CYCLES = 400;
  localparam int FIRST_WORD_EDGES = 9;
  localparam string MISSES_PATH = "tests/cases/known_misses.txt";
  localparam int BUSY_BINS = 64;

  // Run options
  string  test = "basic";
  int     seed = 1;
  real    clk_period = 0.851;
  real    fabric_period = 0.952;
  longint max_cycles = 3000000;
  string  case_paths[$];
  string  case_override = "";

  bench_random random_source;
  bench_random fabric_random;

  // Clocks
  logic clk = 1'b0;
  logic fabric_clk = 1'b0;

  initial begin
    real high_phase;

    void'($value$plusargs("period_ns=%f", clk_period));
    high_phase = $floor(clk_period * 500.0) / 1000.0;
    forever begin
      #(clk_period - high_phase) clk = 1'b1;
      #(high_phase) clk = 1'b0;
    end
  end

  // Start the fabric clock off the core clock's edges
  initial begin
    real high_phase;

    high_phase = $floor(fabric_period * 500.0) / 1000.0;
    #(0.137);
    forever begin
      #(fabric_period - high_phase) fabric_clk = 1'b1;
      #(high_phase) fabric_clk = 1'b0;
    end
  end

  // Device under test
  logic         rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [17:0]  scan_in = '0;
  logic [17:0]  scan_out;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [5:0]   tile_req_valid = '0;
  logic [5:0]   tile_req_ready;
  logic [47:0]  tile_req_bin = '0;
  logic [127:0] m_status_tdata;
  logic         m_status_tvalid;
  logic         m_status_tlast;
  logic [127:0] m_core0_tdata, m_core1_tdata, m_core2_tdata, m_core3_tdata, m_core4_tdata, m_core5_tdata;
  logic         m_core0_tvalid, m_core1_tvalid, m_core2_tvalid, m_core3_tvalid, m_core4_tvalid, m_core5_tvalid;
  logic         m_core0_tlast, m_core1_tlast, m_core2_tlast, m_core3_tlast, m_core4_tlast, m_core5_tlast;
  logic [511:0] l2_in_data = '0;
  logic [63:0]  l2_in_tag = '0;
  logic         l2_in_valid = 1'b0;
  logic [511:0] l2_out_data;
  logic [63:0]  l2_out_tag;
  logic         l2_out_valid;

  logic [STREAMS-1:0] out_ready = '1;
  logic [STREAMS-1:0] out_valid;
  logic [STREAMS-1:0] out_last;
  logic [127:0]       out_data [STREAMS];

  srr dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tlast    (s_axis_tlast),
    .tile_req_valid  (tile_req_valid),
    .tile_req_ready  (tile_req_ready),
    .tile_req_bin    (tile_req_bin),
    .m_status_tdata  (m_status_tdata),
    .m_status_tvalid (m_status_tvalid),
    .m_status_tready (out_ready[0]),
    .m_status_tlast  (m_status_tlast),
    .m_core0_tdata   (m_core0_tdata),
    .m_core0_tvalid  (m_core0_tvalid),
    .m_core0_tready  (out_ready[1]),
    .m_core0_tlast   (m_core0_tlast),
    .m_core1_tdata   (m_core1_tdata),
    .m_core1_tvalid  (m_core1_tvalid),
    .m_core1_tready  (out_ready[2]),
    .m_core1_tlast   (m_core1_tlast),
    .m_core2_tdata   (m_core2_tdata),
    .m_core2_tvalid  (m_core2_tvalid),
    .m_core2_tready  (out_ready[3]),
    .m_core2_tlast   (m_core2_tlast),
    .m_core3_tdata   (m_core3_tdata),
    .m_core3_tvalid  (m_core3_tvalid),
    .m_core3_tready  (out_ready[4]),
    .m_core3_tlast   (m_core3_tlast),
    .m_core4_tdata   (m_core4_tdata),
    .m_core4_tvalid  (m_core4_tvalid),
    .m_core4_tready  (out_ready[5]),
    .m_core4_tlast   (m_core4_tlast),
    .m_core5_tdata   (m_core5_tdata),
    .m_core5_tvalid  (m_core5_tvalid),
    .m_core5_tready  (out_ready[6]),
    .m_core5_tlast   (m_core5_tlast),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .l2_in_data      (l2_in_data),
    .l2_in_tag       (l2_in_tag),
    .l2_in_valid     (l2_in_valid),
    .l2_out_data     (l2_out_data),
    .l2_out_tag      (l2_out_tag),
    .l2_out_valid    (l2_out_valid)
  );

  // Output streams by index: status, then core links 0 to 5
  assign out_valid = {m_core5_tvalid, m_core4_tvalid, m_core3_tvalid, m_core2_tvalid, m_core1_tvalid, m_core0_tvalid, m_status_tvalid};
  assign out_last = {m_core5_tlast, m_core4_tlast, m_core3_tlast, m_core2_tlast, m_core1_tlast, m_core0_tlast, m_status_tlast};
  assign out_data[0] = m_status_tdata;
  assign out_data[1] = m_core0_tdata;
  assign out_data[2] = m_core1_tdata;
  assign out_data[3] = m_core2_tdata;
  assign out_data[4] = m_core3_tdata;
  assign out_data[5] = m_core4_tdata;
  assign out_data[6] = m_core5_tdata;

  function automatic string stream_name(int stream);
    if (stream == STATUS) begin
      return "status";
    end
    return $sformatf("core%0d", stream - 1);
  endfunction

  bit failed = 0;

  // Stimulus and expectations
  command_word_t  commands[$];
  fifo #(request_t)       requests[ENGINES];
  fifo #(expected_word_t) expected[STREAMS];
  fifo #(request_t)       accepted[ENGINES];
  command_parser  parser = new();
  record_checker  checkers[STREAMS];

  // Driver modes
  int input_gaps = GAPS_NONE;
  int input_gap_percent = 0;
  int request_gap_percent = 0;
  int ready_mode[STREAMS] = '{default: READY_ALWAYS};
  int ready_percent[STREAMS] = '{default: 100};
  int l2_percent = 60;
  bit l2_phases = 0;

  // Driver state
  bit     command_presenting = 0;
  bit     command_probe = 0;
  int     command_gap = 0;
  bit     request_presenting[ENGINES] = '{default: 0};
  bit     request_probe[ENGINES] = '{default: 0};
  int     request_gap[ENGINES] = '{default: 0};
  int     ready_hold[STREAMS] = '{default: 0};
  bit     probe_active = 0;

  // Core reset tracking
  longint edge_count = 0;
  bit     monitor_live = 0;
  bit     core_in_reset = 0;
  longint reset_edge0 = 0;
  longint reset_release = 0;
  longint closed_until = -1;
  longint tready_deadline = -1;
  bit     replay_closed_by_reset = 0;
  longint header_close_from = -1;
  bit     abort = 0;
  int     core_resets = 0;

  // Progress and statistics
  longint stalled_edges = 0;
  int     completions = 0;
  longint words_received[STREAMS] = '{default: 0};
  longint command_words_sent = 0;
  longint requests_accepted = 0;
  int     expected_status_words = 0;
  int     expected_flags[$];
  bit     fresh_pass[ENGINES] = '{default: 1};
  bit     prev_valid[STREAMS] = '{default: 0};
  bit     prev_ready[STREAMS] = '{default: 0};
  bit     prev_last[STREAMS] = '{default: 0};
  logic [127:0] prev_data[STREAMS];
  bit     prev_core_reset = 0;
  logic [127:0] status_pass_id = '0;
  bit     status_overflow = 0;

  // Reset triggers
  bit     trigger_binning = 0;
  bit     trigger_replay = 0;
  bit     trigger_status = 0;

  // Replay rate windows, per engine and per segment
  int     segment_engines = 0;
  int     segments = 0;
  bit     window_open[ENGINES] = '{default: 0};
  longint window_first[ENGINES] = '{default: 0};
  longint window_last[ENGINES] = '{default: 0};
  longint window_words[ENGINES] = '{default: 0};
  longint class_words[ENGINES + 1][ENGINES];
  longint class_cycles[ENGINES + 1][ENGINES];

  // Tile latency, uncontended requests only
  bit     latency_armed[ENGINES] = '{default: 0};
  longint latency_start[ENGINES] = '{default: 0};
  longint latency_max = -1;
  int     latency_samples = 0;

  // Compaction bursts
  bit     capture_measuring = 0;
  bit     capture_low_seen = 0;
  longint capture_start = 0;
  longint capture_low = 0;
  int     capture_dirty_now = 0;
  int     capture_pass_now = 0;
  bit     capture_final_now = 0;
  int     capture_dirty[$];
  longint capture_cycles[$];
  int     capture_pass[$];
  bit     capture_final[$];

  // Checks that a case file asks for (see case_checks)
  string  case_name = "";
  bit     check_rate = 0;
  bit     check_binning = 0;
  int     case_segment = 0;
  int     case_tile_segments = 0;
  int     case_latency_samples = 0;
  longint case_latency_max = -1;
  int     tile_number[ENGINES] = '{default: 0};
  request_t tile_request[ENGINES];
  string  word_before[ENGINES] = '{default: ""};

  // Binning: each draw's last word and the edges that the stream is held
  // after it, up to the next draw's last word
  typedef struct {
    longint at;
    longint held;
    int     covered;
    int     dirty;
    int     writes;
    int     line;
    int     pass_index;
    int     number;
    bit     followed;
  } binning_draw_t;
  binning_draw_t binning_draws[$];
  bit     binning_open = 0;
  int     binning_number = 0;

  // Known misses of the RTL: findings of the rate, latency and binning
  // checks that are listed are reported and do not fail the run
  string  listed_misses[$];
  bit     listed_seen[$];

  // Failure
  function automatic void fail(string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (edge %0d, %t)", message, edge_count, $realtime);
      $finish;
    end
  endfunction

  initial begin
    string name;

    for (int engine = 0; engine < ENGINES; engine++) begin
      requests[engine] = new();
      accepted[engine] = new();
    end
    foreach (checkers[stream]) begin
      expected[stream] = new();
      name = stream_name(stream);
      checkers[stream] = new(name, stream != STATUS);
      prev_data[stream] = '0;
    end
    foreach (class_words[size, engine]) begin
      class_words[size][engine] = 0;
      class_cycles[size][engine] = 0;
    end
    foreach (tile_request[engine]) begin
      tile_request[engine].bin = '0;
      tile_request[engine].line = 0;
      tile_request[engine].after_commands = 0;
      tile_request[engine].taken = 0;
    end
  end

  // Read the list of known misses: one finding a line, as the bench prints
  // it after "KNOWN MISS ", with # for comments
  function automatic void load_misses();
    int    fd;
    string text;

    fd = $fopen(MISSES_PATH, "r");
    if (fd == 0) begin
      fail({"cannot open ", MISSES_PATH});
      return;
    end
    while (!$feof(fd)) begin
      text = "";
      if ($fgets(text, fd) == 0) begin
        break;
      end
      while (text.len() > 0 && (text[text.len() - 1] == "\n" || text[text.len() - 1] == "\r")) begin
        text = text.substr(0, text.len() - 2);
      end
      if (text.len() == 0 || text[0] == "#") begin
        continue;
      end
      listed_misses.push_back(text);
      listed_seen.push_back(0);
    end
    $fclose(fd);
  endfunction

  // A check found the block off the specification: report a listed miss,
  // fail on any other
  function automatic void finding(string text);
    string key;

    key = {case_name, ": ", text};
    foreach (listed_misses[index]) begin
      if (listed_misses[index] == key) begin
        if (!listed_seen[index]) begin
          $display("KNOWN MISS %s (edge %0d)", key, edge_count);
        end
        listed_seen[index] = 1;
        return;
      end
    end
    fail(key);
  endfunction

  function automatic bit listed_for_case(int index);
    string prefix;

    prefix = {case_name, ": "};
    return listed_misses[index].len() > prefix.len() && listed_misses[index].substr(0, prefix.len() - 1) == prefix;
  endfunction

  // Every miss listed for a case must be seen when it is played in full
  function automatic void close_misses();
    int seen;

    seen = 0;
    foreach (listed_misses[index]) begin
      if (listed_for_case(index)) begin
        if (!listed_seen[index]) begin
          fail({"listed miss not seen: ", listed_misses[index]});
          return;
        end
        seen++;
      end
    end
    if (seen != 0) begin
      $display("case %s: %0d listed misses seen", case_name, seen);
    end
  endfunction

  // Checks by case file: binning holds in binrate.txt, one word per cycle
  // and the first-word latency in the replay cases
  function automatic void case_checks(string path);
    int slash;

    slash = -1;
    for (int position = 0; position < path.len(); position++) begin
      if (path[position] == "/") begin
        slash = position;
      end
    end
    case_name = path.substr(slash + 1, path.len() - 1);
    check_binning = (case_name == "binrate.txt");
    check_rate = (case_name == "lone_ends.txt" || case_name == "engines.txt");
    foreach (listed_misses[index]) begin
      if (listed_for_case(index)) begin
        listed_seen[index] = 0;
      end
    end
  endfunction

  function automatic bit quiet();
    if (commands.size() != 0) begin
      return 0;
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (requests[engine].size() != 0) begin
        return 0;
      end
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (expected[stream].size() != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic string pending_text();
    string          text;
    request_t       request;
    expected_word_t want;

    text = $sformatf("%0d command words", commands.size());
    if (commands.size() != 0) begin
      text = {text, $sformatf(" (next from line %0d)", commands[0].line)};
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (requests[engine].size() != 0) begin
        request = requests[engine].front();
        text = {text, $sformatf(", engine %0d %0d requests (line %0d)", engine, requests[engine].size(), request.line)};
      end
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (expected[stream].size() != 0) begin
        want = expected[stream].front();
        text = {text, $sformatf(", %s %0d words (line %0d)", stream_name(stream), expected[stream].size(), want.line)};
      end
    end
    return text;
  endfunction

  // Drop all traffic of an abandoned case
  function automatic void flush();
    commands.delete();
    command_presenting = 0;
    command_probe = 0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      requests[engine].clear();
      accepted[engine].clear();
      request_presenting[engine] = 0;
      request_probe[engine] = 0;
      window_open[engine] = 0;
      latency_armed[engine] = 0;
      fresh_pass[engine] = 1;
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      expected[stream].clear();
      checkers[stream].reset();
    end
    expected_flags.delete();
    expected_status_words = 0;
    parser.reset();
    completions = 0;
    header_close_from = -1;
    capture_measuring = 0;
    segment_engines = 0;
  endfunction

  // Core clock monitor

  // Every check samples at the rising edge, before the block's registers
  // update, and every input changes at the falling edge.
  always @(posedge clk) begin
    if (!failed) begin
      edge_count++;
      if (edge_count > max_cycles) begin
        fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      end
      if (monitor_live) begin
        check_closed_ports();
        monitor_command();
        monitor_requests();
        for (int stream = 0; stream < STREAMS; stream++) begin
          monitor_stream(stream);
        end
        measure_capture();
        measure_binning();
        check_progress();
      end
      track_core_reset();
    end
  end

  // Check the port closure rules of the core reset and of replay
  function automatic void check_closed_ports();
    if ($isunknown(s_axis_tready) || $isunknown(tile_req_ready)) begin
      fail("s_axis_tready or tile_req_ready is unknown after reset");
    end
    if (edge_count <= closed_until) begin
      if (s_axis_tready || tile_req_ready != 0 || out_valid != 0) begin
        fail($sformatf("port open at edge %0d after core reset edge 0 (s_axis_tready %b, tile_req_ready %b, tvalid %b)",
                       edge_count - reset_edge0, s_axis_tready, tile_req_ready, out_valid));
      end
    end
    if (replay_closed_by_reset && tile_req_ready != 0) begin
      fail($sformatf("tile_req_ready %b before a pass completed after the core reset", tile_req_ready));
    end
    if (header_close_from >= 0 && edge_count >= header_close_from && tile_req_ready != 0) begin
      fail($sformatf("tile_req_ready %b high %0d edges after pass header word 0, before its completion",
                     tile_req_ready, edge_count - header_close_from + 3));
    end
    if (tready_deadline >= 0) begin
      if (s_axis_tready) begin
        tready_deadline = -1;
        $display("s_axis_tready high again at edge R + %0d", edge_count - reset_release);
      end else if (edge_count > tready_deadline) begin
        fail("s_axis_tready still low 260 cycles after the core reset ended");
      end
    end
  endfunction

  function automatic void monitor_command();
    command_word_t word;

    if (!(s_axis_tvalid && s_axis_tready)) begin
      return;
    end
    stalled_edges = 0;
    if (command_probe) begin
      command_presenting = 0;
      command_probe = 0;
      return;
    end

    word = commands.pop_front();
    command_presenting = 0;
    command_words_sent++;

    if (word.pass_start) begin
      header_close_from = edge_count + 3;
      binning_open = 0;
      binning_number = 0;
    end
    if (word.draw_end && check_binning) begin
      binning_draw_t draw;

      if (binning_open) begin
        binning_draws[binning_draws.size() - 1].followed = 1;
      end
      draw.at = edge_count;
      draw.held = 0;
      draw.covered = word.covered;
      draw.dirty = word.dirty;
      draw.writes = word.writes;
      draw.line = word.line;
      draw.pass_index = word.pass_index;
      draw.number = binning_number++;
      draw.followed = 0;
      binning_draws.push_back(draw);
      binning_open = 1;
    end

    if (word.draw_end) begin
      if (capture_measuring) begin
        record_capture();
      end
      capture_measuring = 1;
      capture_low_seen = 0;
      capture_start = edge_count;
      capture_low = 0;
      capture_dirty_now = word.dirty;
      capture_pass_now = word.pass_index;
      capture_final_now = word.last;
    end

    if (word.draw_end) begin
      trigger_binning = 1;
    end
  endfunction

  function automatic void monitor_requests();
    bit [ENGINES-1:0] transfers;
    int outstanding;
    request_t request;

    transfers = tile_req_valid & tile_req_ready;
    if (transfers == 0) begin
      return;
    end
    stalled_edges = 0;

    outstanding = 0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      outstanding += accepted[engine].size();
    end

    for (int engine = 0; engine < ENGINES; engine++) begin
      if (transfers[engine]) begin
        // A probe may be taken only at edge 0 of a core reset
        if (request_probe[engine]) begin
          if (rst_n) begin
            fail($sformatf("engine %0d accepted a probe request", engine));
            return;
          end
          request_presenting[engine] = 0;
          request_probe[engine] = 0;
          continue;
        end
        request = requests[engine].pop();
        request.taken = edge_count;
        accepted[engine].push(request);
        request_presenting[engine] = 0;
        requests_accepted++;

        // An uncontended request finds every engine idle
        if (outstanding == 0 && $countones(transfers) == 1) begin
          latency_armed[engine] = 1;
          latency_start[engine] = edge_count;
        end
      end else begin
        latency_armed[engine] = 0;
      end
    end
  endfunction

  function automatic void monitor_stream(int stream);
    bit             valid;
    bit             ready;
    bit             last;
    logic [127:0]   data;
    expected_word_t want;
    string          problem;
    int             engine;

    valid = out_valid[stream];
    ready = out_ready[stream];
    last = out_last[stream];
    data = out_data[stream];
    engine = stream - 1;

    if ($isunknown(valid)) begin
      fail($sformatf("%s tvalid is unknown", stream_name(stream)));
      return;
    end
    if (!core_in_reset && edge_count > reset_release + 3 && $isunknown(last)) begin
      fail($sformatf("%s tlast is unknown", stream_name(stream)));
      return;
    end

    // Hold rule of AXI4-Stream, suspended by the core reset
    if (prev_valid[stream] && !prev_ready[stream] && !prev_core_reset) begin
      if (!valid) begin
        fail($sformatf("%s tvalid fell without a transfer", stream_name(stream)));
        return;
      end
      if (data !== prev_data[stream] || last !== prev_last[stream]) begin
        fail($sformatf("%s tdata or tlast changed while stalled: %0d %032h became %0d %032h",
                       stream_name(stream), prev_last[stream], prev_data[stream], last, data));
        return;
      end
    end
    prev_valid[stream] = valid;
    prev_ready[stream] = ready;
    prev_data[stream] = data;
    prev_last[stream] = last;

    if (stream != STATUS && valid && !ready && words_received[stream] >= 1) begin
      trigger_replay = 1;
    end
    if (stream == STATUS && valid) begin
      trigger_status = 1;
    end
    if (stream != STATUS && !ready) begin
      latency_armed[engine] = 0;
    end

    if (!(valid && ready)) begin
      return;
    end
    stalled_edges = 0;

    // Scoreboard
    if (expected[stream].size() == 0) begin
      fail($sformatf("%s word %0d is unexpected: actual %0d %032h", stream_name(stream), words_received[stream], last, data));
      return;
    end
    want = expected[stream].pop();
    if (want.data !== data || want.last !== last) begin
      fail($sformatf("%s word %0d (case line %0d): expected %0d %032h, actual %0d %032h",
                     stream_name(stream), words_received[stream], want.line, want.last, want.data, last, data));
      return;
    end

    // Layout, which the model's expectations could share a fault with
    problem = checkers[stream].check(data, last);
    if (problem != "") begin
      fail($sformatf("%s word %0d: %s (word %0d %032h)", stream_name(stream), words_received[stream], problem, last, data));
      return;
    end
    words_received[stream]++;

    if (stream == STATUS) begin
      monitor_status_record(data, last);
    end else begin
      monitor_core_record(engine, data, last);
    end
  endfunction

  // Rules that span a status record and its completion
  function automatic void monitor_status_record(logic [127:0] data, bit last);
    record_checker layout;

    layout = checkers[STATUS];
    if (layout.kind == 8'h10 && layout.index == 1) begin
      status_pass_id = data;
    end
    if (layout.kind == 8'h10 && last) begin
      status_overflow = (data[2:0] != 0);
    end
    if (layout.kind == 8'h11 && layout.index == 1) begin
      if (data != status_pass_id) begin
        fail($sformatf("completion for pass 0x%0h follows the status record of pass 0x%0h", data, status_pass_id));
      end
    end
    if (layout.kind == 8'h11 && last) begin
      if (data[0] != status_overflow) begin
        fail($sformatf("completion overflow flag %0d disagrees with the status record's causes", data[0]));
      end
      completions++;
      replay_closed_by_reset = 0;
      header_close_from = -1;
      for (int engine = 0; engine < ENGINES; engine++) begin
        fresh_pass[engine] = 1;
      end
      $display("pass 0x%0h completed at edge %0d with flags %03b", status_pass_id, edge_count, data[2:0]);
    end
  endfunction

  // Rules of one core link: tile ends name the requested bin, the first
  // token of a pass carries every block, and rate and latency figures
  function automatic void monitor_core_record(int engine, logic [127:0] data, bit last);
    record_checker layout;
    request_t      request;
    string         word_text;

    layout = checkers[engine + 1];

    if (layout.tile_start) begin
      if (accepted[engine].size() == 0) begin
        fail($sformatf("core%0d sends a tile that no request asked for", engine));
        return;
      end
      tile_number[engine]++;
      tile_request[engine] = accepted[engine].front();
      if (latency_armed[engine]) begin
        if (edge_count - latency_start[engine] > latency_max) begin
          latency_max = edge_count - latency_start[engine];
        end
        latency_samples++;
        latency_armed[engine] = 0;
        case_latency_samples++;
        if (edge_count - latency_start[engine] > case_latency_max) begin
          case_latency_max = edge_count - latency_start[engine];
        end
        if (check_rate && edge_count - latency_start[engine] > FIRST_WORD_EDGES) begin
          finding($sformatf("segment %0d, core%0d, tile %0d (bin 0x%02h, line %0d): first word at edge %0d after an uncontended request, %0d at most",
                            case_segment + 1, engine, tile_number[engine], tile_request[engine].bin,
                            tile_request[engine].line, edge_count - latency_start[engine], FIRST_WORD_EDGES));
        end
      end
    end
    word_text = $sformatf("%s of tile %0d (bin 0x%02h, line %0d)", layout.describe(), tile_number[engine],
                          tile_request[engine].bin, tile_request[engine].line);

    if (layout.kind == 8'h20 && layout.index == 2 && fresh_pass[engine]) begin
      if (data[31:0] != 32'hffffffff) begin
        fail($sformatf("core%0d: first token of the pass has changed mask %08h", engine, data[31:0]));
        return;
      end
    end
    if (layout.kind == 8'h20 && layout.index == 2) begin
      fresh_pass[engine] = 0;
    end

    if (layout.tile_end_bin) begin
      request = accepted[engine].pop();
      if (data[7:0] != request.bin) begin
        fail($sformatf("core%0d tile end names bin %02h, request (case line %0d) was for bin %02h",
                       engine, data[7:0], request.line, request.bin));
        return;
      end
    end

    // Rate window from the first block word to the last word, in which the
    // replay cases want a word in every cycle
    if (layout.block_word && !window_open[engine]) begin
      window_open[engine] = 1;
      window_first[engine] = edge_count;
      window_last[engine] = edge_count - 1;
      window_words[engine] = 0;
    end
    if (window_open[engine]) begin
      if (check_rate && edge_count != window_last[engine] + 1) begin
        finding($sformatf("segment %0d, core%0d: %s at edge %0d after its request, %0d cycles after %s",
                          case_segment + 1, engine, word_text, edge_count - tile_request[engine].taken,
                          edge_count - window_last[engine], word_before[engine]));
      end
      window_words[engine]++;
      window_last[engine] = edge_count;
    end
    word_before[engine] = word_text;
  endfunction

  // Compaction burst after a draw's last word

  // A burst is the run of edges with s_axis_tready low that starts within
  // two edges of the draw's last word, because the ready is registered.
  function automatic void measure_capture();
    if (!capture_measuring || edge_count == capture_start) begin
      return;
    end
    if (!s_axis_tready) begin
      capture_low_seen = 1;
      capture_low++;
    end else if (capture_low_seen || edge_count - capture_start > 2) begin
      record_capture();
    end
  endfunction

  // Edges at which the stream holds a word after the last draw's last word
  function automatic void measure_binning();
    if (check_binning && binning_open && s_axis_tvalid && !s_axis_tready && !command_probe) begin
      binning_draws[binning_draws.size() - 1].held++;
    end
  endfunction

  function automatic void record_capture();
    capture_dirty.push_back(capture_dirty_now);
    capture_cycles.push_back(capture_low);
    capture_pass.push_back(capture_pass_now);
    capture_final.push_back(capture_final_now);
    capture_measuring = 0;
  endfunction

  function automatic void check_progress();
    if (quiet() && !command_presenting) begin
      stalled_edges = 0;
    end else begin
      stalled_edges++;
    end
    if (stalled_edges > STALL_LIMIT) begin
      fail($sformatf("hang: no transfer for %0d cycles, waiting for %s", STALL_LIMIT, pending_text()));
    end
  endfunction

  function automatic void track_core_reset();
    prev_core_reset = !rst_n;
    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        reset_edge0 = edge_count;
        flush();
        abort = 1;
        replay_closed_by_reset = 1;
        monitor_live = 1;
      end
      closed_until = edge_count + 4;
    end else if (core_in_reset) begin
      core_in_reset = 0;
      reset_release = edge_count;
      tready_deadline = edge_count + 261;
      $display("core reset released at edge %0d after %0d cycles", edge_count, edge_count - reset_edge0);
    end
    if (probe_active && !core_in_reset && edge_count >= reset_release + 4) begin
      probe_active = 0;
    end
  endfunction

  // Core clock drivers
  always @(negedge clk) begin
    if (!failed) begin
      drive_command();
      for (int engine = 0; engine < ENGINES; engine++) begin
        drive_request(engine);
      end
      for (int stream = 0; stream < STREAMS; stream++) begin
        drive_ready(stream);
      end
    end
  end

  function automatic int gap_length(int mode, int percent);
    if (mode == GAPS_NONE) begin
      return 0;
    end
    if (mode == GAPS_LONG && random_source.chance(3)) begin
      return random_source.range(100, 400);
    end
    if (random_source.chance(percent)) begin
      return random_source.range(1, 4);
    end
    return 0;
  endfunction

  function automatic void drive_command();
    if (command_presenting && !command_probe) begin
      return;
    end

    // Replace or withdraw a probe; the port is closed while it stands
    if (command_probe) begin
      if (commands.size() == 0 && probe_active) begin
        return;
      end
      command_presenting = 0;
      command_probe = 0;
      s_axis_tvalid = 1'b0;
    end

    if (command_gap > 0) begin
      command_gap--;
      s_axis_tvalid = 1'b0;
      return;
    end
    if (commands.size() != 0) begin
      s_axis_tdata = commands[0].data;
      s_axis_tlast = commands[0].last;
      s_axis_tvalid = 1'b1;
      command_presenting = 1;
      command_probe = 0;
      command_gap = gap_length(input_gaps, input_gap_percent);
    end else if (probe_active) begin
      s_axis_tdata = PROBE_WORD;
      s_axis_tlast = 1'b1;
      s_axis_tvalid = 1'b1;
      command_presenting = 1;
      command_probe = 1;
    end else begin
      s_axis_tvalid = 1'b0;
    end
  endfunction

  // A request waits for the command words before it in the case, so that
  // the previous pass's replay, still open, cannot take it.
  function automatic bit request_ready_to_go(int engine);
    request_t request;

    if (requests[engine].size() == 0) begin
      return 0;
    end
    request = requests[engine].front();
    return command_words_sent >= request.after_commands;
  endfunction

  function automatic void drive_request(int engine);
    request_t request;

    if (request_presenting[engine] && !request_probe[engine]) begin
      return;
    end
    if (request_probe[engine]) begin
      if (!request_ready_to_go(engine) && probe_active) begin
        return;
      end
      request_presenting[engine] = 0;
      request_probe[engine] = 0;
      tile_req_valid[engine] = 1'b0;
    end
    if (request_gap[engine] > 0) begin
      request_gap[engine]--;
      tile_req_valid[engine] = 1'b0;
      return;
    end
    if (request_ready_to_go(engine)) begin
      request = requests[engine].front();
      tile_req_bin[engine * 8 +: 8] = request.bin;
      tile_req_valid[engine] = 1'b1;
      request_presenting[engine] = 1;
      request_probe[engine] = 0;
      request_gap[engine] = random_source.chance(request_gap_percent) ? random_source.range(1, 6) : 0;
    end else if (probe_active) begin
      tile_req_bin[engine * 8 +: 8] = 8'(engine);
      tile_req_valid[engine] = 1'b1;
      request_presenting[engine] = 1;
      request_probe[engine] = 1;
    end else begin
      tile_req_valid[engine] = 1'b0;
      request_presenting[engine] = 0;
      request_probe[engine] = 0;
    end
  endfunction

  function automatic void drive_ready(int stream);
    if (probe_active) begin
      out_ready[stream] = 1'b1;
      return;
    end
    case (ready_mode[stream])
      READY_RANDOM: begin
        out_ready[stream] = random_source.chance(ready_percent[stream]);
      end
      READY_LONG: begin
        if (ready_hold[stream] > 0) begin
          ready_hold[stream]--;
        end else if (out_ready[stream]) begin
          out_ready[stream] = 1'b0;
          ready_hold[stream] = random_source.range(100, 500);
        end else begin
          out_ready[stream] = 1'b1;
          ready_hold[stream] = random_source.range(20, 200);
        end
      end
      default: begin
        out_ready[stream] = 1'b1;
      end
    endcase
  endfunction

  // Pass-through

  // The expected output at an edge is the input two edges earlier, when
  // the fabric reset was high at both of the edges in between.
  longint       fabric_edge_count = 0;
  bit           fabric_live = 0;
  bit           fabric_in_reset = 0;
  bit           fabric_force = 0;
  bit           history_valid[2] = '{default: 0};
  bit           history_reset[2] = '{default: 1};
  logic [511:0] history_data[2];
  logic [63:0]  history_tag[2];
  bit           passed_once = 0;
  logic [511:0] passed_data = '0;
  logic [63:0]  passed_tag = '0;
  longint       beats_passed = 0;
  longint       beats_dropped = 0;
  longint       beats_in_core_reset = 0;
  int           fabric_resets = 0;

  initial begin
    history_data[0] = '0;
    history_data[1] = '0;
    history_tag[0] = '0;
    history_tag[1] = '0;
  end

  always @(posedge fabric_clk) begin
    bit expect_valid;

    if (!failed) begin
      fabric_edge_count++;

      if (fabric_live) begin
        if ($isunknown(l2_out_valid)) begin
          fail("l2_out_valid is unknown after the fabric reset");
        end
        expect_valid = history_valid[1] && !history_reset[1] && !history_reset[0];
        if (l2_out_valid !== expect_valid) begin
          fail($sformatf("l2_out_valid is %b, expected %b", l2_out_valid, expect_valid));
        end else if (expect_valid) begin
          if (l2_out_data !== history_data[1] || l2_out_tag !== history_tag[1]) begin
            fail($sformatf("pass-through beat changed: tag %016h data %h became tag %016h data %h",
                           history_tag[1], history_data[1], l2_out_tag, l2_out_data));
          end
          passed_once = 1;
          passed_data = l2_out_data;
          passed_tag = l2_out_tag;
          beats_passed++;
          if (!rst_n) begin
            beats_in_core_reset++;
          end
        end else if (passed_once && (l2_out_data !== passed_data || l2_out_tag !== passed_tag)) begin
          fail("l2_out_data or l2_out_tag changed while l2_out_valid was low");
        end
      end

      if (l2_in_valid && !fabric_rst_n) begin
        beats_dropped++;
      end
      history_valid[1] = history_valid[0];
      history_reset[1] = history_reset[0];
      history_data[1] = history_data[0];
      history_tag[1] = history_tag[0];
      history_valid[0] = l2_in_valid;
      history_reset[0] = !fabric_rst_n;
      history_data[0] = l2_in_data;
      history_tag[0] = l2_in_tag;

      if (!fabric_rst_n) begin
        fabric_live = 1;
      end
    end
  end

  always @(negedge fabric_clk) begin
    int percent;

    if (!failed && fabric_random != null) begin
      percent = l2_percent;
      if (l2_phases) begin
        case ((fabric_edge_count / 150) % 6)
          0: percent = 100;
          1: percent = 0;
          2: percent = 50;
          3: percent = 95;
          4: percent = 5;
          default: percent = 70;
        endcase
      end
      l2_in_valid = fabric_force || fabric_random.chance(percent);
      for (int part = 0; part < 16; part++) begin
        l2_in_data[part * 32 +: 32] = fabric_random.next();
      end
      l2_in_tag = {fabric_random.next(), fabric_random.next()};
    end
  end

  // Resets

  // Assert the core reset for `length` edges, with an access on every
  // port from the cycle of assertion to the first cycles after release.
  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    probe_active = 1;
    core_resets++;
    $display("core reset %0d asserted for %0d cycles at edge %0d", core_resets, length, edge_count + 1);
    @(posedge clk);
    repeat (length - 1) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
  endtask

  // Assert the fabric reset, with beats forced in the cycle of assertion
  // and in the first cycle after release.
  task automatic fabric_reset(int length);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    fabric_force = 1;
    fabric_resets++;
    @(negedge fabric_clk);
    fabric_force = 0;
    repeat (length - 1) begin
      @(negedge fabric_clk);
    end
    fabric_rst_n = 1'b1;
    fabric_force = 1;
    @(negedge fabric_clk);
    fabric_force = 0;
  endtask

  // Case playback

  task automatic wait_quiet();
    while (!abort && !failed && !quiet()) begin
      @(posedge clk);
    end
  endtask

  // Close the rate windows of a segment, grouped by how many engines it used
  function automatic void close_segment();
    int size;

    size = $countones(segment_engines);
    if (size != 0) begin
      case_tile_segments++;
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (window_open[engine]) begin
        class_words[size][engine] += window_words[engine];
        class_cycles[size][engine] += window_last[engine] - window_first[engine] + 1;
        window_open[engine] = 0;
      end
    end
    segment_engines = 0;
    segments++;
    case_segment++;
    for (int engine = 0; engine < ENGINES; engine++) begin
      tile_number[engine] = 0;
    end
  endfunction

  task automatic play_case(string path);
    case_file       file;
    command_word_t  word;
    expected_word_t want;
    request_t       request;
    int             stream;
    longint         commands_read;

    file = new(path);
    if (!file.load()) begin
      fail(file.error);
      return;
    end
    $display("case %s: %0d lines of stimulus and expectations", path, file.items.size());

    case_checks(path);
    binning_draws.delete();
    binning_open = 0;
    case_segment = 0;
    case_tile_segments = 0;
    case_latency_samples = 0;
    case_latency_max = -1;
    for (int engine = 0; engine < ENGINES; engine++) begin
      tile_number[engine] = 0;
    end

    abort = 0;
    commands_read = 0;
    command_words_sent = 0;
    requests_accepted = 0;
    parser.reset();
    expected_flags.delete();
    expected_status_words = 0;
    completions = 0;
    header_close_from = -1;
    trigger_binning = 0;
    trigger_replay = 0;
    trigger_status = 0;
    segment_engines = 0;
    for (int s = 0; s < STREAMS; s++) begin
      words_received[s] = 0;
    end

    foreach (file.items[index]) begin
      if (abort || failed) begin
        return;
      end
      case (file.items[index].kind)
        "C": begin
          word.data = file.items[index].data;
          word.last = file.items[index].last;
          word.line = file.items[index].line;
          parser.tag(word);
          commands.push_back(word);
          commands_read++;
        end
        "Q": begin
          request.bin = file.items[index].data[7:0];
          request.line = file.items[index].line;
          request.after_commands = commands_read;
          requests[file.items[index].engine].push(request);
          segment_engines |= 1 << file.items[index].engine;
        end
        "S", "K": begin
          want.data = file.items[index].data;
          want.last = file.items[index].last;
          want.line = file.items[index].line;
          stream = (file.items[index].kind == "S") ? STATUS : file.items[index].engine + 1;
          expected[stream].push(want);
          if (stream == STATUS) begin
            if (expected_status_words % 11 == 10) begin
              expected_flags.push_back(int'(want.data[2:0]));
            end
            expected_status_words++;
          end
        end
        "W": begin
          wait_quiet();
          if (abort || failed) begin
            return;
          end
          close_segment();
        end
        "F": begin
          $display("model figure %s %s", file.items[index].name, file.items[index].value);
        end
        default: begin
        end
      endcase
    end

    wait_quiet();
    if (!abort && !failed) begin
      close_segment();
      if (check_binning) begin
        report_binning();
      end
      if (check_rate) begin
        $display("case %s: %0d segments of tiles checked for one word per cycle from each engine's first block word", case_name,
                 case_tile_segments);
        if (case_latency_samples != 0) begin
          $display("case %s: first word of %0d uncontended requests at edge %0d at the latest", case_name,
                   case_latency_samples, case_latency_max);
        end
      end
      if (!failed) begin
        close_misses();
      end
      $display("case %s played: %0d command words, %0d requests, %0d status words, %0d core words by edge %0d",
               path, command_words_sent, requests_accepted, words_received[STATUS],
               words_received[1] + words_received[2] + words_received[3] + words_received[4] + words_received[5] + words_received[6],
               edge_count);
    end
  endtask

  // Play a case and reset the core in mid-traffic at a trigger; the
  // case's own play is abandoned with the reset.
  task automatic reset_during(string path, int trigger, int length, int delay = 0);
    bit done;
    bit reached;

    done = 0;
    fork
      begin
        play_case(path);
        done = 1;
      end
    join_none

    reached = 0;
    while (!reached && !done && !failed) begin
      @(posedge clk);
      case (trigger)
        TRIGGER_BINNING: reached = trigger_binning;
        TRIGGER_REPLAY: reached = trigger_replay;
        default: reached = trigger_status;
      endcase
    end
    if (!reached) begin
      fail($sformatf("reset trigger %0d was never reached in %s", trigger, path));
      return;
    end

    repeat (delay) begin
      @(posedge clk);
    end
    core_reset(length);
    while (!done && !failed) begin
      @(posedge clk);
    end
  endtask

  // Figures

  function automatic real rate(longint words, longint cycles);
    return cycles == 0 ? 0.0 : real'(words) / real'(cycles);
  endfunction

  // Slowest engine over the segments that used `size` engines
  function automatic real slowest_rate(int size, bit print);
    real slowest;
    real engine_rate;
    bit  found;

    slowest = 0.0;
    found = 0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (class_cycles[size][engine] != 0) begin
        engine_rate = rate(class_words[size][engine], class_cycles[size][engine]);
        if (print) begin
          $display("  engine %0d: %0d words in %0d cycles, %.3f per cycle",
                   engine, class_words[size][engine], class_cycles[size][engine], engine_rate);
        end
        if (!found || engine_rate < slowest) begin
          slowest = engine_rate;
        end
        found = 1;
      end
    end
    return slowest;
  endfunction

  function automatic int widest_segment();
    for (int size = ENGINES; size >= 2; size--) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (class_cycles[size][engine] != 0) begin
          return size;
        end
      end
    end
    return 0;
  endfunction

  // Compaction rate: dirty blocks per cycle of s_axis_tready low after the
  // draw, over draws with dirty blocks that are not the last record of
  // their pass, in passes that completed without error flags.
  function automatic void report_capture();
    longint blocks;
    longint cycles;
    int     draws;
    longint extra;
    longint extra_min;
    longint extra_max;
    real    mean_blocks;
    real    mean_cycles;
    real    covariance;
    real    variance;

    blocks = 0;
    cycles = 0;
    draws = 0;
    extra_min = 0;
    extra_max = 0;
    foreach (capture_dirty[index]) begin
      if (capture_dirty[index] == 0 || capture_final[index]) begin
        continue;
      end
      if (capture_pass[index] < expected_flags.size() && expected_flags[capture_pass[index]] != 0) begin
        continue;
      end
      extra = capture_cycles[index] - capture_dirty[index];
      if (draws == 0 || extra < extra_min) begin
        extra_min = extra;
      end
      if (draws == 0 || extra > extra_max) begin
        extra_max = extra;
      end
      blocks += capture_dirty[index];
      cycles += capture_cycles[index];
      draws++;
    end
    $display("compaction: %0d draws, %0d dirty blocks, %0d cycles of s_axis_tready low, %0d to %0d cycles per draw beyond one per block",
             draws, blocks, cycles, extra_min, extra_max);
    if (cycles == 0) begin
      fail("no compaction burst was seen at the command input");
      return;
    end

    // Fit burst length against dirty blocks, for the rate without the fixed part
    mean_blocks = real'(blocks) / draws;
    mean_cycles = real'(cycles) / draws;
    covariance = 0.0;
    variance = 0.0;
    foreach (capture_dirty[index]) begin
      if (capture_dirty[index] == 0 || capture_final[index]) begin
        continue;
      end
      if (capture_pass[index] < expected_flags.size() && expected_flags[capture_pass[index]] != 0) begin
        continue;
      end
      covariance += (capture_dirty[index] - mean_blocks) * (capture_cycles[index] - mean_cycles);
      variance += (capture_dirty[index] - mean_blocks) * (capture_dirty[index] - mean_blocks);
    end
    if (variance > 0.0 && covariance > 0.0) begin
      $display("compaction: incremental rate %.3f blocks per cycle of burst", variance / covariance);
    end
    $display("FIGURE capture_blocks_per_cycle %.3f", rate(blocks, cycles));
  endfunction

  function automatic void report_workload();
    real single;

    $display("replay, all engines at once:");
    if (widest_segment() != ENGINES) begin
      fail("the workload has no segment in which all six engines send blocks");
      return;
    end
    $display("FIGURE replay_beats_per_cycle %.3f", slowest_rate(ENGINES, 1));

    $display("replay, one engine at a time:");
    single = slowest_rate(1, 1);
    if (single == 0.0) begin
      $display("single-engine replay rate not measured: no single-engine segment sends blocks");
    end else begin
      $display("single-engine replay rate %.3f words per cycle (slowest engine)", single);
    end

    report_capture();

    if (latency_samples == 0) begin
      fail("no uncontended tile request was seen");
      return;
    end
    $display("tile latency over %0d uncontended requests", latency_samples);
    $display("FIGURE tile_first_beat_cycles %0d", latency_max);

    // Hold the workload to the rate and latency of the specification
    foreach (class_cycles[size, engine]) begin
      if (class_cycles[size][engine] != class_words[size][engine]) begin
        fail($sformatf("core%0d sent %0d words in %0d cycles while %0d engines sent blocks, one word per cycle expected",
                       engine, class_words[size][engine], class_cycles[size][engine], size));
        return;
      end
    end
    if (latency_max > FIRST_WORD_EDGES) begin
      fail($sformatf("first word of an uncontended tile %0d edges after its request, at most %0d expected",
                     latency_max, FIRST_WORD_EDGES));
    end
  endfunction

  // Binning holds (Malaga-SRR interface, Draws and compaction). Binning
  // takes one cycle per covered bin, or one for a draw that covers none.
  // A draw is handed to binning once its lookups have resolved and the bin
  // writer has taken the last bin of the draw before it, and a draw's
  // compaction starts only after the draw before it has been handed over.
  // With every draw after the first a write of one block and the draw, the
  // stream is then held after draw i's last word (edge t) until edge
  //   X(i) = max(t(i) + base, H(i - 1)),
  //   H(i) = max(X(i) + lag, H(i - 1) + cycles(bins of draw i - 1)),
  // where H(i) is the hand-off of draw i in the same reckoning, base the hold
  // of a draw that waits for no binning and lag the hand-off's distance
  // from the hold's end. The interface gives neither constant: base is the
  // shortest hold, and lag is fitted.
  function automatic longint binning_cycles(int covered, int per_bin, int per_draw);
    return longint'(per_bin) * (covered == 0 ? 1 : covered) + per_draw;
  endfunction

  // Draws of the case that follow the rule: each pass from the first draw
  // after which every draw is one write and one draw, and held up to a
  // draw of the same pass
  function automatic bit binning_judged(int index, int pass_first[$]);
    binning_draw_t draw;

    draw = binning_draws[index];
    return draw.followed && index >= pass_first[draw.pass_index] + 2;
  endfunction

  // Compare every judged draw's hold with the rule; return the misses
  function automatic int binning_rule_misses(int pass_first[$], int per_bin, int per_draw, longint base, longint lag,
                                             bit print, output int first_miss, output longint first_rule);
    longint handoff;
    longint held_until;
    longint rule;
    int     misses;

    misses = 0;
    first_miss = -1;
    first_rule = 0;
    handoff = 0;
    foreach (binning_draws[index]) begin
      if (pass_first[binning_draws[index].pass_index] < 0 || index < pass_first[binning_draws[index].pass_index]) begin
        continue;
      end
      held_until = binning_draws[index].at + binning_draws[index].held;
      if (index == pass_first[binning_draws[index].pass_index]) begin
        handoff = held_until + lag;
        continue;
      end
      if (!binning_draws[index].followed) begin
        continue;
      end
      rule = binning_draws[index].at + base;
      if (handoff > rule) begin
        rule = handoff;
      end
      if (print && binning_judged(index, pass_first)) begin
        $display("binning: draw %0d of pass %0d (line %0d), %0d bins, %0d bins two draws before, held %0d cycles, %0d by the rule%s",
                 binning_draws[index].number, binning_draws[index].pass_index + 1, binning_draws[index].line,
                 binning_draws[index].covered, binning_draws[index - 2].covered, binning_draws[index].held,
                 rule - binning_draws[index].at, rule == held_until ? "" : " (miss)");
      end
      if (binning_judged(index, pass_first) && rule != held_until) begin
        misses++;
        if (first_miss < 0) begin
          first_miss = index;
          first_rule = rule - binning_draws[index].at;
        end
      end
      handoff = handoff + binning_cycles(binning_draws[index - 1].covered, per_bin, per_draw);
      if (held_until + lag > handoff) begin
        handoff = held_until + lag;
      end
    end
    return misses;
  endfunction

  // The lag that explains the most holds
  function automatic longint binning_fit_lag(int pass_first[$], int per_bin, int per_draw, longint base,
                                             output int misses, output int first_miss, output longint first_rule);
    longint best;
    int     count;
    int     miss_index;
    longint miss_rule;

    best = 0;
    misses = -1;
    for (longint lag = 0; lag <= 64; lag++) begin
      count = binning_rule_misses(pass_first, per_bin, per_draw, base, lag, 0, miss_index, miss_rule);
      if (misses < 0 || count < misses) begin
        misses = count;
        best = lag;
        first_miss = miss_index;
        first_rule = miss_rule;
      end
    end
    return best;
  endfunction

  function automatic string binning_miss_text(int index, longint rule, int pass_first[$]);
    binning_draw_t draw;

    draw = binning_draws[index];
    return $sformatf("draw %0d of pass %0d (line %0d), %0d bins two draws before, held %0d cycles after its last word, %0d by the rule",
                     draw.number, draw.pass_index + 1, draw.line,
                     binning_draws[index - 2].covered, draw.held, rule);
  endfunction

  function automatic void report_binning();
    int     pass_first[$];
    int     judged;
    longint base;
    longint bin_count;
    longint cycles;
    int     pairs;
    real    sum_b;
    real    sum_c;
    real    sum_bb;
    real    sum_bc;
    real    per_bin_fit;
    real    per_draw_fit;
    int     misses;
    int     first_miss;
    longint first_rule;
    longint lag;
    longint interval;
    binning_draw_t draw;

    // First draw of each pass from which every draw is one write of one block and the draw
    foreach (binning_draws[index]) begin
      draw = binning_draws[index];
      while (pass_first.size() <= draw.pass_index) begin
        pass_first.push_back(-1);
      end
      if (!draw.followed) begin
        continue;
      end
      if (draw.writes == 1 && draw.dirty == 1 && index > 0 && binning_draws[index - 1].pass_index == draw.pass_index) begin
        if (pass_first[draw.pass_index] < 0) begin
          pass_first[draw.pass_index] = index;
        end
      end else begin
        pass_first[draw.pass_index] = -1;
      end
    end

    // Shortest hold, taken as that of a draw that waits for no binning
    judged = 0;
    base = -1;
    foreach (binning_draws[index]) begin
      if (pass_first[binning_draws[index].pass_index] >= 0 && binning_judged(index, pass_first)) begin
        judged++;
        if (base < 0 || binning_draws[index].held < base) begin
          base = binning_draws[index].held;
        end
      end
    end
    if (judged == 0) begin
      fail("binning: no draw of the case can be judged");
      return;
    end

    // Rate: two draws in a row that wait, after a draw of many bins; the
    // second waits for the hand-off that the first draw's binning ends
    bin_count = 0;
    cycles = 0;
    pairs = 0;
    sum_b = 0.0;
    sum_c = 0.0;
    sum_bb = 0.0;
    sum_bc = 0.0;
    foreach (binning_draws[index]) begin
      if (pass_first[binning_draws[index].pass_index] < 0 || !binning_judged(index, pass_first)
          || index < pass_first[binning_draws[index].pass_index] + 3) begin
        continue;
      end
      if (binning_draws[index].held > base && binning_draws[index - 1].held > base
          && binning_draws[index - 2].covered >= BUSY_BINS) begin
        interval = (binning_draws[index].at + binning_draws[index].held)
                 - (binning_draws[index - 1].at + binning_draws[index - 1].held);
        bin_count += binning_draws[index - 2].covered;
        cycles += interval;
        pairs++;
        sum_b += binning_draws[index - 2].covered;
        sum_c += interval;
        sum_bb += real'(binning_draws[index - 2].covered) * binning_draws[index - 2].covered;
        sum_bc += real'(binning_draws[index - 2].covered) * interval;
      end
    end
    if (pairs == 0) begin
      fail("binning: no two draws in a row waited for binning");
      return;
    end

    // Each judged draw's hold against the rule at one cycle per bin
    lag = binning_fit_lag(pass_first, 1, 0, base, misses, first_miss, first_rule);
    void'(binning_rule_misses(pass_first, 1, 0, base, lag, 1, first_miss, first_rule));
    $display("binning: at one cycle per bin, %0d of %0d draws held other than the rule gives (shortest hold %0d cycles, best hand-off %0d cycles after the hold)",
             misses, judged, base, lag);
    $display("binning: %0d bins in %0d cycles, %.3f bins per cycle", bin_count, cycles, real'(bin_count) / real'(cycles));
    if (bin_count != cycles) begin
      finding($sformatf("binning: %0d bins in %0d cycles, %.3f bins per cycle, one bin per cycle expected",
                        bin_count, cycles, real'(bin_count) / real'(cycles)));
    end
    if (misses != 0) begin
      finding($sformatf("binning: %0d of %0d draws held other than the rule gives at one cycle per covered bin, first %s",
                        misses, judged, binning_miss_text(first_miss, first_rule, pass_first)));
    end

    // With the binning time that the ports show, to tell the rate from the rest of the rule
    if (bin_count != cycles && pairs > 1 && pairs * sum_bb != sum_b * sum_b) begin
      per_bin_fit = (pairs * sum_bc - sum_b * sum_c) / (pairs * sum_bb - sum_b * sum_b);
      per_draw_fit = (sum_c - per_bin_fit * sum_b) / pairs;
      $display("binning: measured %.3f cycles per bin and %.3f per draw", per_bin_fit, per_draw_fit);
      if (per_bin_fit == $floor(per_bin_fit) && per_draw_fit == $floor(per_draw_fit)) begin
        lag = binning_fit_lag(pass_first, int'(per_bin_fit), int'(per_draw_fit), base, misses, first_miss, first_rule);
        $display("binning: at %0d cycles per bin and %0d per draw, %0d of %0d draws held other than the rule gives (hand-off %0d cycles after the hold)",
                 int'(per_bin_fit), int'(per_draw_fit), misses, judged, lag);
        if (misses != 0) begin
          finding($sformatf("binning: %0d of %0d draws held other than the rule gives at %0d cycles per bin and %0d per draw, first %s",
                            misses, judged, int'(per_bin_fit), int'(per_draw_fit),
                            binning_miss_text(first_miss, first_rule, pass_first)));
        end
      end
    end
  endfunction

  function automatic void report_samebank();
    int size;

    size = widest_segment();
    if (size == 0) begin
      fail("the same-bank case has no segment with several engines");
      return;
    end
    $display("replay, %0d engines at once on one bank:", size);
    $display("FIGURE samebank_beats_per_cycle %.3f", slowest_rate(size, 1));
  endfunction

  // Runs

  task automatic run_cases();
    foreach (case_paths[index]) begin
      if (index > 0) begin
        core_reset(8);
      end
      play_case(case_paths[index]);
      if (failed) begin
        return;
      end
    end
  endtask

  // Each partial play starts from a reset, so that its expectations hold
  // up to the trigger.
  task automatic run_reset_core();
    string path;

    path = case_paths[0];

    $display("core reset during binning");
    reset_during(path, TRIGGER_BINNING, 6);
    play_case(path);

    $display("core reset during replay with words in flight");
    core_reset(8);
    for (int stream = 1; stream < STREAMS; stream++) begin
      ready_mode[stream] = READY_RANDOM;
      ready_percent[stream] = 40;
    end
    reset_during(path, TRIGGER_REPLAY, 3);
    for (int stream = 1; stream < STREAMS; stream++) begin
      ready_mode[stream] = READY_ALWAYS;
    end
    play_case(path);

    $display("one-cycle core reset while the status record is sent");
    core_reset(8);
    reset_during(path, TRIGGER_STATUS, 1);
    play_case(path);

    // Words held in the input port while compaction stalls the stream must not outlive a reset
    for (int delay = 0; delay < 64; delay++) begin
      $display("one-cycle core reset %0d edges after the first draw", delay);
      core_reset(8);
      reset_during(path, TRIGGER_BINNING, 1, delay);
      play_case(path);
    end

    $display("%0d pass-through beats passed during core resets", beats_in_core_reset);
    if (beats_in_core_reset == 0) begin
      fail("no pass-through beat passed while the core was in reset");
    end
  endtask

  task automatic run_reset_fabric();
    bit done;
    int lengths[6] = '{1, 5, 2, 40, 1, 12};

    done = 0;
    fork
      begin
        play_case(case_paths[0]);
        done = 1;
      end
    join_none

    foreach (lengths[index]) begin
      repeat (fabric_random.range(60, 250)) begin
        @(posedge fabric_clk);
      end
      $display("fabric reset for %0d cycles at fabric edge %0d, core edge %0d", lengths[index], fabric_edge_count, edge_count);
      fabric_reset(lengths[index]);
    end

    while (!done && !failed) begin
      @(posedge clk);
    end
    $display("%0d fabric resets, %0d beats dropped in reset, %0d beats passed", fabric_resets, beats_dropped, beats_passed);
    if (beats_dropped == 0) begin
      fail("no beat was presented during a fabric reset");
    end
  endtask

  // Main sequence
  initial begin
    string text;

    if ($value$plusargs("test=%s", text)) begin
      test = text;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    if ($value$plusargs("case=%s", text)) begin
      case_override = text;
    end
    random_source = new(seed);
    fabric_random = new(seed + 1000);
    load_misses();

    // Cases and driver modes by test
    case (test)
      "workload": case_paths = {"tests/cases/workload.txt"};
      "basic": case_paths = {"tests/cases/basic.txt"};
      "hand": case_paths = {"tests/cases/hand_basic.txt", "tests/cases/hand_errors.txt", "tests/cases/hand_boundary.txt"};
      "review": begin
        case_paths = {"tests/cases/review.txt", "tests/cases/queues.txt", "tests/cases/tables.txt", "tests/cases/binrate.txt",
                      "tests/cases/lone_ends.txt", "tests/cases/engines.txt", "tests/cases/slots.txt",
                      "tests/cases/tails.txt"};
        ready_mode[STATUS] = READY_RANDOM;
        ready_percent[STATUS] = 60;
      end
      "config_errors": case_paths = {"tests/cases/config_errors.txt"};
      "overflow": case_paths = {"tests/cases/overflow_draws.txt", "tests/cases/overflow_links.txt", "tests/cases/overflow_versions.txt"};
      "samebank": case_paths = {"tests/cases/samebank.txt"};
      "random": begin
        case_paths = {"tests/cases/random_1.txt", "tests/cases/random_2.txt", "tests/cases/random_3.txt"};
        input_gaps = GAPS_RANDOM;
        input_gap_percent = random_source.range(5, 40);
        request_gap_percent = random_source.range(5, 40);
        for (int stream = 0; stream < STREAMS; stream++) begin
          ready_mode[stream] = READY_RANDOM;
          ready_percent[stream] = random_source.range(40, 95);
        end
      end
      "backpressure": begin
        case_paths = {"tests/cases/basic.txt", "tests/cases/hand_boundary.txt"};
        input_gaps = GAPS_LONG;
        input_gap_percent = 10;
        for (int stream = 0; stream < STREAMS; stream++) begin
          ready_mode[stream] = READY_LONG;
        end
      end
      "reset_core": case_paths = {"tests/cases/basic.txt"};
      "reset_fabric": case_paths = {"tests/cases/basic.txt"};
      "passthrough": begin
        case_paths = {"tests/cases/basic.txt"};
        l2_phases = 1;
      end
      default: begin
        fail($sformatf("unknown test '%s'", test));
      end
    endcase
    if (case_override != "") begin
      case_paths = {case_override};
    end
    $display("run %s, seed %0d, clk %.3f ns, fabric_clk %.3f ns", test, seed, clk_period, fabric_period);

    // Power-on reset of both domains
    repeat (8) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    @(posedge clk);

    case (test)
      "reset_core": run_reset_core();
      "reset_fabric": run_reset_fabric();
      "passthrough": begin
        run_cases();
        while (!failed && beats_passed < 3000) begin
          @(posedge clk);
        end
      end
      default: run_cases();
    endcase

    // Catch late and extra words
    repeat (DRAIN_CYCLES) begin
      @(posedge clk);
    end
    if (!failed && !quiet()) begin
      fail($sformatf("run ended waiting for %s", pending_text()));
    end
    if (!failed && beats_passed == 0) begin
      fail("no beat went through the pass-through");
    end

    if (!failed) begin
      $display("%0d pass-through beats checked, %0d core resets, %0d fabric resets", beats_passed, core_resets, fabric_resets);
      case (test)
        "workload": report_workload();
        "samebank": report_samebank();
        default: begin
        end
      endcase
    end
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
