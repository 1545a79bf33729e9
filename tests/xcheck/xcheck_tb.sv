// Unknown control outputs after reset

module xcheck_tb;
  import srr_pkg::*;

  localparam realtime CLK_PERIOD = 0.851ns;
  localparam realtime FABRIC_PERIOD = 0.952ns;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 600;
  localparam int REPORTED = 10;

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

  // Core side: reset, then random words, requests and ready signals that keep the handshakes
  initial begin
    int unknown_cycles;
    int seed;

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("xcheck: reset for %0d cycles, then %0d cycles of random traffic", RESET_CYCLES, RUN_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk);
    check_controls(-1, unknown_cycles);
    rst_n = 1'b1;

    unknown_cycles = 0;
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(posedge clk);

      // Change an input only after the block has taken it
      if (!s_axis_tvalid || s_axis_tready) begin
        s_axis_tvalid <= $urandom_range(3) == 0;
        s_axis_tdata <= {$urandom(), $urandom(), $urandom(), $urandom()};
        s_axis_tlast <= $urandom_range(7) == 0;
      end
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (!tile_req_valid[engine] || tile_req_ready[engine]) begin
          tile_req_valid[engine] <= $urandom_range(15) == 0;
          tile_req_bin[engine * BIN_BITS +: BIN_BITS] <= $urandom();
        end
      end
      m_status_tready <= $urandom_range(1);
      core_tready <= $urandom();

      @(negedge clk);
      check_controls(cycle, unknown_cycles);
      if (cycle % 200 == 0) $display("xcheck: cycle %0d", cycle);
    end

    if (unknown_cycles) $error("XCHECK FAIL: control outputs unknown in %0d cycles after reset", unknown_cycles);
    else $display("XCHECK PASS");
    $finish;
  end

  // Report each control output that holds x or z
  task automatic check_controls(int cycle, inout int unknown_cycles);
    if (!$isunknown(controls)) return;
    if (cycle >= 0) unknown_cycles++;
    if (unknown_cycles > REPORTED) return;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index]))
        $display("xcheck: %s is %b %s", names[index], controls[index],
                 cycle < 0 ? "while reset is held" : $sformatf("in cycle %0d after reset", cycle));
    end
  endtask

endmodule
