// Scan shift testbench

module scan_shift_tb;

  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic scan_en = 1'b1;

  `include "scan_chains.svh"

  localparam time PERIOD = 10ns;
  localparam int WALK_GAP = 61;
  localparam int HISTORY = 4096;
  localparam int STATE_CHECK_GAP = 97;
  localparam int REPORTED = 5;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  srr dut (.*);

  // Both clocks shift at 10 ns
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) fabric_clk = ~fabric_clk;

  logic [CHAINS-1:0] history [HISTORY];
  int unsigned random_state [CHAINS];
  int output_errors [CHAINS];
  int state_errors [CHAINS];

  // Draw the next bit of a chain's pseudo-random sequence
  function automatic logic next_random(int chain);
    int unsigned value = random_state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state[chain] = value;
    return value[0];
  endfunction

  // Bit that a flop holds on its QN after edge last, counted from the scan input. Each SDFH
  // stores the complement of its scan input on QN, so the value flips at every stage.
  function automatic logic expected_bit(int chain, int position, int last);
    return history[(last - position) % HISTORY][chain] ^ ((position + 1) % 2);
  endfunction

  // Compare every loaded flop of every chain with the bits shifted in
  task automatic check_states(int last);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain] && position <= last; position++) begin
        if (state[chain][position] !== expected_bit(chain, position, last)) begin
          if (state_errors[chain] < REPORTED)
            $display("scan: chain %0d flop %0d holds %b after edge %0d, expected %b", chain, position,
                     state[chain][position], last, expected_bit(chain, position, last));
          state_errors[chain]++;
        end
      end
    end
  endtask

  initial begin
    int cycles;
    int walk_cycles;
    int failed;
    int seed;

    if (LONGEST >= HISTORY) $fatal(1, "scan: chains of %0d flops exceed the history of %0d", LONGEST, HISTORY);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      random_state[chain] = 32'h9e37_79b9 * (chain + 1) ^ seed;
      output_errors[chain] = 0;
      state_errors[chain] = 0;
    end

    // Walking ones first, then a pseudo-random sequence, each long enough to pass every chain
    walk_cycles = LONGEST + 64;
    cycles = 2 * walk_cycles;
    $display("scan: %0d chains, longest %0d flops, %0d shift cycles of %0d ns", CHAINS, LONGEST, cycles, PERIOD / 1ns);

    for (int edge_count = 0; edge_count < cycles; edge_count++) begin

      // Set the bits that the next rising edge shifts in
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic value;
        if (edge_count < walk_cycles) value = (edge_count + chain) % WALK_GAP == 0;
        else value = next_random(chain);
        scan_in[chain] = value;
        history[edge_count % HISTORY][chain] = value;
      end
      @(posedge clk);
      @(negedge clk);

      // Compare each full chain's output with the bit shifted in a chain length ago
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= LENGTH[chain] - 1) begin
          logic expected;
          expected = expected_bit(chain, LENGTH[chain] - 1, edge_count);
          if (scan_out[chain] !== expected) begin
            if (output_errors[chain] < REPORTED)
              $display("scan: scan_out[%0d] is %b after edge %0d, expected %b", chain, scan_out[chain],
                       edge_count, expected);
            output_errors[chain]++;
          end
        end
      end

      if (edge_count % STATE_CHECK_GAP == 0 || edge_count == cycles - 1) check_states(edge_count);
      if (edge_count == walk_cycles - 1) $display("scan: walking ones done after %0d edges", edge_count + 1);
      else if (edge_count % 500 == 0) $display("scan: edge %0d", edge_count);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d on %s, %0d flops: %0d output and %0d state mismatches", chain, CLOCK[chain],
               LENGTH[chain], output_errors[chain], state_errors[chain]);
      if (output_errors[chain] || state_errors[chain]) failed++;
    end
    if (failed) $error("SCAN FAIL: %0d of %0d chains are broken, reordered or inverted", failed, CHAINS);
    else $display("SCAN PASS");
    $finish;
  end

endmodule
