// Dictionary block store write queue

module dictionary_store_queue
  import srr_pkg::*;
#(
  parameter int DEPTH = 10
) (
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,

  // Forwarding: slots of the candidate's version in S3, their content in S4
  input  logic [VERSION_BITS-1:0] forward_version,
  output logic [DEPTH-1:0]        forward_match,
  input  logic [DEPTH-1:0]        forward_slot,
  output logic [BLOCK_BITS-1:0]   forward_data,

  // Allocation from the decision stage
  input  logic                    push_valid,
  input  logic                    push,
  input  logic [VERSION_BITS-1:0] push_version,
  input  logic [BLOCK_BITS-1:0]   push_data,

  // Bank that the dictionary reads in the next cycle
  input  logic                    next_read_valid,
  input  logic [1:0]              next_read_bank,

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

  // Write registers: the lowest entry, and the lowest entry of another bank
  logic                    first_valid_q;
  logic [DEPTH-1:0]        first_slot_q;
  logic [VERSION_BITS-1:0] first_version_q;
  logic [BLOCK_BITS-1:0]   first_data_q;
  logic                    other_valid_q;
  logic [DEPTH-1:0]        other_slot_q;
  logic [VERSION_BITS-1:0] other_version_q;
  logic [BLOCK_BITS-1:0]   other_data_q;
  logic                    use_other_q;

  logic [DEPTH-1:0] offered;
  logic [DEPTH-1:0] drain;
  logic [DEPTH-1:0] place;
  logic [1:0]       push_bank;

  // Forward the queued content of a version. A slot found in S3 still holds
  // the same entry in S4, because a slot is loaded only when it was free at
  // the start of a cycle.
  always_comb begin
    forward_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      forward_match[i] = valid_q[i] & (version_q[i] == forward_version);
      forward_data |= {BLOCK_BITS{forward_slot[i]}} & data_q[i];
    end
  end

  // Offer the first entry unless the dictionary reads its bank, as decided
  // in the cycle before
  assign write_valid = use_other_q ? other_valid_q : first_valid_q;
  assign write_version = use_other_q ? other_version_q : first_version_q;
  assign write_data = use_other_q ? other_data_q : first_data_q;
  assign offered = use_other_q ? other_slot_q : first_slot_q;
  assign drain = offered & {DEPTH{write_grant}};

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

  // Next write registers, from the slots that stay and the allocation of this
  // cycle. The slot offered now is left out even when the grant is refused,
  // which keeps the grant off this path. A refused slot stays valid and is
  // offered again a cycle later.
  logic [DEPTH-1:0][DEPTH-1:0] bank_differs;
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] first_pick;
  logic             first_queued;
  logic [1:0]       first_bank;
  logic [DEPTH-1:0] other_ready;
  logic [DEPTH-1:0] other_pick;
  logic             other_queued;
  logic             other_pushed;

  assign eligible = valid_q & ~offered;
  assign first_queued = |eligible;

  always_comb begin
    first_pick = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (eligible[i]) begin
        first_pick = '0;
        first_pick[i] = 1'b1;
      end
    end
  end

  always_comb begin
    first_bank = push_bank;
    for (int i = 0; i < DEPTH; i++) begin
      if (first_pick[i]) begin
        first_bank = bank_q[i];
      end
    end
  end

  // Slots of another bank than the first pick, from the slot pairs
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        bank_differs[i][j] = bank_q[i] != bank_q[j];
      end
      other_ready[i] = eligible[i] & |(first_pick & bank_differs[i]);
    end
    other_pick = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (other_ready[i]) begin
        other_pick = '0;
        other_pick[i] = 1'b1;
      end
    end
  end

  assign other_queued = |other_ready;
  assign other_pushed = first_queued & ~other_queued & (push_bank != first_bank);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      first_valid_q <= 1'b0;
      first_slot_q <= '0;
      other_valid_q <= 1'b0;
      other_slot_q <= '0;
      use_other_q <= 1'b0;
    end else begin
      use_other_q <= next_read_valid & (next_read_bank == first_bank);
      first_valid_q <= first_queued | push;
      first_slot_q <= first_queued ? first_pick : place;
      other_valid_q <= other_queued | (other_pushed & push);
      other_slot_q <= other_queued ? other_pick : (place & {DEPTH{other_pushed}});
    end
  end

  // Write register contents
  logic [VERSION_BITS-1:0] first_version;
  logic [BLOCK_BITS-1:0]   first_data;
  logic [VERSION_BITS-1:0] other_version;
  logic [BLOCK_BITS-1:0]   other_data;

  always_comb begin
    first_version = first_queued ? '0 : push_version;
    first_data = first_queued ? '0 : push_data;
    other_version = other_queued ? '0 : push_version;
    other_data = other_queued ? '0 : push_data;
    for (int i = 0; i < DEPTH; i++) begin
      first_version |= {VERSION_BITS{first_pick[i]}} & version_q[i];
      first_data |= {BLOCK_BITS{first_pick[i]}} & data_q[i];
      other_version |= {VERSION_BITS{other_pick[i]}} & version_q[i];
      other_data |= {BLOCK_BITS{other_pick[i]}} & data_q[i];
    end
  end

  logic offer_clk;

  clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (push_valid | (|valid_q)),
    .test_enable (scan_en),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    first_version_q <= first_version;
    first_data_q <= first_data;
    other_version_q <= other_version;
    other_data_q <= other_data;
  end

  assign empty = ~|valid_q;

endmodule
