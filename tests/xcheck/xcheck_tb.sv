// Four-state run with a core reset in mid-binning

module xcheck_tb;
  import srr_pkg::*;
  import srr_tb_pkg::*;

  localparam realtime CLK_PERIOD = 0.851ns;
  localparam realtime FABRIC_PERIOD = 0.952ns;
  localparam int RESET_CYCLES = 8;
  localparam int WAIT_LIMIT = 20000;
  localparam int REPORTED = 10;

  // The reset comes this many cycles after the last word of the first draw of the second play
  // that covers at least BINNING_BINS bins. A first draw of a pass compacts all 32 blocks before
  // its bins are handed over, so a shorter delay can land before the bin writer starts.
  parameter int BINNING_BINS = 64;
  parameter int BINNING_DELAY = 100;

  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]      scan_in = '0;
  wire  [SCAN_CHAINS-1:0]      scan_out;
  logic [WORD_BITS-1:0]        s_axis_tdata = '0;
  logic                        s_axis_tvalid = 1'b0;
  wire                         s_axis_tready;
  logic                        s_axis_tlast = 1'b0;
  logic [ENGINES-1:0]          tile_req_valid = '0;
  wire  [ENGINES-1:0]          tile_req_ready;
  logic [ENGINES*BIN_BITS-1:0] tile_req_bin = '0;
  wire  [WORD_BITS-1:0]        m_status_tdata;
  wire                         m_status_tvalid;
  logic                        m_status_tready = 1'b0;
  wire                         m_status_tlast;
  wire  [WORD_BITS-1:0]        m_core0_tdata, m_core1_tdata, m_core2_tdata;
  wire  [WORD_BITS-1:0]        m_core3_tdata, m_core4_tdata, m_core5_tdata;
  wire                         m_core0_tvalid, m_core1_tvalid, m_core2_tvalid;
  wire                         m_core3_tvalid, m_core4_tvalid, m_core5_tvalid;
  wire                         m_core0_tlast, m_core1_tlast, m_core2_tlast;
  wire                         m_core3_tlast, m_core4_tlast, m_core5_tlast;
  logic [ENGINES-1:0]          core_tready = '0;
  logic                        fabric_clk = 1'b0;
  logic                        fabric_rst_n = 1'b0;
  logic [L2_DATA_BITS-1:0]     l2_in_data = '0;
  logic [L2_TAG_BITS-1:0]      l2_in_tag = '0;
  logic                        l2_in_valid = 1'b0;
  wire  [L2_DATA_BITS-1:0]     l2_out_data;
  wire  [L2_TAG_BITS-1:0]      l2_out_tag;
  wire                         l2_out_valid;

  wire m_core0_tready = core_tready[0];
  wire m_core1_tready = core_tready[1];
  wire m_core2_tready = core_tready[2];
  wire m_core3_tready = core_tready[3];
  wire m_core4_tready = core_tready[4];
  wire m_core5_tready = core_tready[5];

  srr dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;

  wire [ENGINES-1:0] core_tvalid = {m_core5_tvalid, m_core4_tvalid, m_core3_tvalid,
                                    m_core2_tvalid, m_core1_tvalid, m_core0_tvalid};
  wire [ENGINES-1:0] core_tlast = {m_core5_tlast, m_core4_tlast, m_core3_tlast,
                                   m_core2_tlast, m_core1_tlast, m_core0_tlast};

  // Name and value of every control output
  localparam int CONTROLS = 6 + 1 + 2 + 2 * 6 + 1 + SCAN_CHAINS;
  wire [CONTROLS-1:0] controls = {s_axis_tready, tile_req_ready, m_status_tvalid, m_status_tlast,
                                  m_core0_tvalid, m_core0_tlast, m_core1_tvalid, m_core1_tlast,
                                  m_core2_tvalid, m_core2_tlast, m_core3_tvalid, m_core3_tlast,
                                  m_core4_tvalid, m_core4_tlast, m_core5_tvalid, m_core5_tlast,
                                  l2_out_valid, scan_out};
  string names [CONTROLS];

  initial begin
    int index;
    index = CONTROLS;
    names[--index] = "s_axis_tready";
    for (int engine = ENGINES - 1; engine >= 0; engine--) names[--index] = $sformatf("tile_req_ready[%0d]", engine);
    names[--index] = "m_status_tvalid";
    names[--index] = "m_status_tlast";
    for (int core = 0; core < ENGINES; core++) begin
      names[--index] = $sformatf("m_core%0d_tvalid", core);
      names[--index] = $sformatf("m_core%0d_tlast", core);
    end
    names[--index] = "l2_out_valid";
    for (int chain = SCAN_CHAINS - 1; chain >= 0; chain--) names[--index] = $sformatf("scan_out[%0d]", chain);
  end

  // Stimulus queues and counters
  command_word_t    commands[$];
  command_word_t    command;
  command_parser    parser = new();
  fifo #(request_t) requests[ENGINES];
  longint           commands_pushed;
  longint           commands_sent;
  bit               flushing;
  bit               binning_armed;
  int               binning_countdown = -1;
  int               binning_line;
  int               binning_bins;

  // Words each stream owes in the current play (0 is the status stream)
  int               expected_words[ENGINES + 1];
  int               received_words[ENGINES + 1];

  // Results, index 0 before the core reset in mid-binning and 1 after it
  int               phase;
  int               status_records[2];
  int               requests_taken[2];
  int               link_words[2][ENGINES];
  int               status_stalls;
  int               link_stalls[ENGINES];
  int               unknown_edges;
  int               failures;
  longint           edge_count;
  bit               checking;
  bit               command_taken;
  bit [ENGINES-1:0] request_taken;

  initial begin
    for (int engine = 0; engine < ENGINES; engine++) requests[engine] = new();
  end

  // Sample every port at the rising edge, before the block updates
  always @(posedge clk) begin
    edge_count++;
    if (checking) check_controls();

    command_taken = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    for (int engine = 0; engine < ENGINES; engine++) begin
      request_taken[engine] = tile_req_valid[engine] === 1'b1 && tile_req_ready[engine] === 1'b1;
      if (request_taken[engine]) requests_taken[phase]++;
    end

    if (m_status_tvalid === 1'b1) begin
      if (m_status_tready) begin
        received_words[0]++;
        if (m_status_tlast === 1'b1) status_records[phase]++;
      end else begin
        status_stalls++;
      end
    end

    for (int engine = 0; engine < ENGINES; engine++) begin
      if (core_tvalid[engine] === 1'b1) begin
        if (core_tready[engine]) begin
          received_words[engine + 1]++;
          link_words[phase][engine]++;
        end else begin
          link_stalls[engine]++;
        end
      end
    end
  end

  // Drive every input at the falling edge
  always @(negedge clk) begin
    if (flushing) begin
      commands.delete();
      for (int engine = 0; engine < ENGINES; engine++) requests[engine].clear();
      commands_sent = commands_pushed;
      s_axis_tvalid = 1'b0;
      tile_req_valid = '0;
      command_taken = 1'b0;
      request_taken = '0;
    end

    // Count the command word just taken and note a wide draw
    if (command_taken) begin
      commands_sent++;
      if (binning_armed && command.draw_end && command.covered >= BINNING_BINS) begin
        binning_armed = 0;
        binning_countdown = BINNING_DELAY;
        binning_line = command.line;
        binning_bins = command.covered;
      end
    end
    if (binning_countdown > 0) binning_countdown--;

    // Present the next command word, with an idle cycle one time in four
    if (!s_axis_tvalid || command_taken) begin
      s_axis_tvalid = 1'b0;
      if (commands.size() > 0 && $urandom_range(3) != 0) begin
        command = commands.pop_front();
        s_axis_tdata = command.data;
        s_axis_tlast = command.last;
        s_axis_tvalid = 1'b1;
      end
    end

    // Present each engine's next request once the commands before it are sent
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (request_taken[engine]) tile_req_valid[engine] = 1'b0;
      if (!tile_req_valid[engine] && requests[engine].size() > 0 &&
          requests[engine].front().after_commands <= commands_sent) begin
        tile_req_bin[engine * BIN_BITS +: BIN_BITS] = requests[engine].pop().bin;
        tile_req_valid[engine] = 1'b1;
      end
    end

    m_status_tready = $urandom_range(1);
    core_tready = $urandom();
  end

  // Fabric side: random beats once its reset is released
  initial begin
    repeat (RESET_CYCLES) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    forever begin
      @(negedge fabric_clk);
      l2_in_valid = $urandom_range(1);
      l2_in_data = {16{$urandom()}};
      l2_in_tag = {$urandom(), $urandom()};
    end
  end

  // Main sequence
  initial begin
    string    path;
    case_file file;
    int       seed;
    bit       cut;
    bit       binning_reset;
    bit       binning_busy;

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("case=%s", path)) begin
      $error("XCHECK FAIL: no case file, give it with +case=PATH");
      $finish;
    end
    file = new(path);
    if (!file.load()) begin
      $error("XCHECK FAIL: %s", file.error);
      $finish;
    end
    $display("xcheck: case %s, %0d lines of stimulus", path, file.items.size());

    // Power-up reset from unknown registers and memories
    repeat (RESET_CYCLES) @(negedge clk);
    report_unknown("while reset is held");
    rst_n = 1'b1;
    checking = 1;

    $display("xcheck: play 1 after power-up");
    play(file, 0, cut);
    core_reset();

    $display("xcheck: play 2, core reset %0d cycles after the first draw of %0d bins or more",
             BINNING_DELAY, BINNING_BINS);
    play(file, 1, cut);
    binning_reset = cut;
    if (cut) begin
      binning_busy = dut.u_bin_writer.idle === 1'b0;
      $display("xcheck: core reset at edge %0d, %0d cycles after the draw of case line %0d (%0d bins), bin writer %s",
               edge_count, BINNING_DELAY, binning_line, binning_bins, binning_busy ? "busy" : "idle");
    end else begin
      $display("xcheck: play 2 ended without such a draw, core reset after it");
    end
    binning_armed = 0;
    binning_countdown = -1;
    core_reset();
    phase = 1;

    $display("xcheck: play 3 after the core reset");
    play(file, 0, cut);
    repeat (400) @(negedge clk);

    // Results
    $display("xcheck: %0d edges checked, %0d with an unknown control output", edge_count, unknown_edges);
    for (int index = 0; index < 2; index++) begin
      $display("xcheck: %s the reset: %0d status records, %0d requests taken, core link words %0d %0d %0d %0d %0d %0d",
               index ? "after " : "before", status_records[index], requests_taken[index],
               link_words[index][0], link_words[index][1], link_words[index][2],
               link_words[index][3], link_words[index][4], link_words[index][5]);
    end
    $display("xcheck: stalled edges: status %0d, core links %0d %0d %0d %0d %0d %0d", status_stalls,
             link_stalls[0], link_stalls[1], link_stalls[2], link_stalls[3], link_stalls[4], link_stalls[5]);

    require(unknown_edges == 0, $sformatf("control outputs unknown at %0d edges after reset", unknown_edges));
    require(binning_reset, "no core reset in mid-binning, the case has no draw to reset in");
    require(!binning_reset || binning_busy, "bin writer idle at the core reset in mid-binning");
    require(status_stalls > 0, "status stream never back-pressured");
    for (int index = 0; index < 2; index++) begin
      string when;
      when = index ? "after" : "before";
      require(status_records[index] > 0, $sformatf("no status record %s the reset", when));
      require(requests_taken[index] > 0, $sformatf("no tile request taken %s the reset", when));
      for (int engine = 0; engine < ENGINES; engine++) begin
        require(link_words[index][engine] > 0, $sformatf("no word on core link %0d %s the reset", engine, when));
      end
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      require(link_stalls[engine] > 0, $sformatf("core link %0d never back-pressured", engine));
    end

    if (failures == 0) $display("XCHECK PASS");
    $finish;
  end

  function automatic void require(bit condition, string message);
    if (condition) return;
    failures++;
    $error("XCHECK FAIL: %s", message);
  endfunction

  // Play the case from its start, and stop early at the reset in mid-binning when armed
  task automatic play(case_file file, bit arm, output bit cut);
    command_word_t word;
    request_t      request;

    cut = 0;
    parser.reset();
    binning_armed = arm;
    for (int stream = 0; stream <= ENGINES; stream++) begin
      expected_words[stream] = 0;
      received_words[stream] = 0;
    end

    foreach (file.items[index]) begin
      case (file.items[index].kind)
        "C": begin
          word.data = file.items[index].data;
          word.last = file.items[index].last;
          word.line = file.items[index].line;
          parser.tag(word);
          commands.push_back(word);
          commands_pushed++;
        end
        "Q": begin
          request.bin = file.items[index].data[7:0];
          request.line = file.items[index].line;
          request.after_commands = commands_pushed;
          requests[file.items[index].engine].push(request);
        end
        "S": expected_words[0]++;
        "K": expected_words[file.items[index].engine + 1]++;
        "W": begin
          settle(file.items[index].line, cut);
          if (cut) return;
        end
        default: ;
      endcase
    end
    settle(0, cut);
  endtask

  // Wait until every word is sent, every request taken and every expected word received
  task automatic settle(int line, output bit cut);
    int waited;

    cut = 0;
    waited = 0;
    while (!settled()) begin
      @(negedge clk);
      if (binning_countdown == 0) begin
        cut = 1;
        return;
      end
      if (++waited == WAIT_LIMIT) begin
        $error("XCHECK FAIL: %s still waits after %0d cycles: %0d command words, requests %b, words owed%s",
               line ? $sformatf("case line %0d", line) : "end of case", WAIT_LIMIT,
               commands.size() + s_axis_tvalid, tile_req_valid, owed());
        $finish;
      end
    end
    $display("xcheck: %s reached at edge %0d", line ? $sformatf("case line %0d", line) : "end of case", edge_count);
  endtask

  function automatic bit settled();
    if (commands.size() > 0 || s_axis_tvalid || tile_req_valid) return 0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (requests[engine].size() > 0) return 0;
    end
    for (int stream = 0; stream <= ENGINES; stream++) begin
      if (received_words[stream] < expected_words[stream]) return 0;
    end
    return 1;
  endfunction

  function automatic string owed();
    string text;
    text = "";
    for (int stream = 0; stream <= ENGINES; stream++) begin
      text = {text, $sformatf(" %0d", expected_words[stream] - received_words[stream])};
    end
    return text;
  endfunction

  // Hold the core in reset and drop every input in flight
  task automatic core_reset();
    rst_n = 1'b0;
    flushing = 1;
    repeat (RESET_CYCLES) @(negedge clk);
    flushing = 0;
    rst_n = 1'b1;
  endtask

  // Report each control output that holds x or z
  task automatic check_controls();
    if (!$isunknown(controls)) return;
    unknown_edges++;
    if (unknown_edges <= REPORTED) report_unknown($sformatf("at edge %0d", edge_count));
  endtask

  function automatic void report_unknown(string when);
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) $display("xcheck: %s is %b %s", names[index], controls[index], when);
    end
  endfunction

endmodule
