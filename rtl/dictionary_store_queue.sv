// Dictionary block store write queue

module dictionary_store_queue
  import srr_pkg::*;
#(
  parameter int DEPTH = 10
) (
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,

  // Forwarding to the candidate in S3
  input  logic [VERSION_BITS-1:0] forward_version,
  output logic                    forward_hit,
  output logic [BLOCK_BITS-1:0]   forward_data,

  // Allocation from the decision stage
  input  logic                    push_valid,
  input  logic                    push,
  input  logic [VERSION_BITS-1:0] push_version,
  input  logic [BLOCK_BITS-1:0]   push_data,

  // Bank read by the dictionary in this cycle
  input  logic                    busy_valid,
  input  logic [1:0]              busy_bank,

  // Block store write port
  output logic                    write_valid,
  output logic [VERSION_BITS-1:0] write_version,
  output logic [BLOCK_BITS-1:0]   write_data,
  input  logic                    write_grant,
  output logic                    empty
);

  logic [DEPTH-1:0]                   valid_q;
  logic [DEPTH-1:0][VERSION_BITS-1:0] version_q;
  logic [DEPTH-1:0][1:0]              bank_q;
  logic [DEPTH-1:0][BLOCK_BITS-1:0]   data_q;

  logic [DEPTH-1:0] forward_match;
  logic [DEPTH-1:0] ready;
  logic [DEPTH-1:0] select;
  logic [DEPTH-1:0] drain;
  logic [DEPTH-1:0] place;
  logic [1:0]       push_bank;

  // Forward the queued content of a version
  always_comb begin
    forward_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      forward_match[i] = valid_q[i] & (version_q[i] == forward_version);
      forward_data |= {BLOCK_BITS{forward_match[i]}} & data_q[i];
    end
  end

  assign forward_hit = |forward_match;

  // Write the lowest slot whose bank is not read in this cycle
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      ready[i] = valid_q[i] & ~(busy_valid & (bank_q[i] == busy_bank));
    end
    select = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (ready[i]) begin
        select = '0;
        select[i] = 1'b1;
      end
    end
  end

  always_comb begin
    write_version = '0;
    write_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      write_version |= {VERSION_BITS{select[i]}} & version_q[i];
      write_data |= {BLOCK_BITS{select[i]}} & data_q[i];
    end
  end

  assign write_valid = |ready;
  assign drain = select & {DEPTH{write_grant}};

  // Take the lowest slot that is free at the start of the cycle
  always_comb begin
    place = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid_q[i]) begin
        place = '0;
        place[i] = 1'b1;
      end
    end
  end

  assign push_bank = push_version[1:0] ^ push_version[3:2] ^ push_version[5:4]
                   ^ push_version[7:6] ^ push_version[9:8];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~drain) | (place & {DEPTH{push}});
    end
  end

  // Slots, loaded ahead of the hit decision
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push_valid & place[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [VERSION_BITS-1:0] version;
    logic [1:0]              bank;
    logic [BLOCK_BITS-1:0]   data;

    always_ff @(posedge gated_clk) begin
      version <= push_version;
      bank <= push_bank;
      data <= push_data;
    end

    assign version_q[i] = version;
    assign bank_q[i] = bank;
    assign data_q[i] = data;
  end

  assign empty = ~|valid_q;

endmodule
