// Dictionary index write queue

module dictionary_index_queue
  import srr_pkg::*;
#(
  parameter int DEPTH = BLOCKS
) (
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,

  // Forwarding to the lookup in S1
  input  logic [BUCKET_BITS-1:0]  forward_bucket,
  output logic                    forward_hit,
  output logic [VERSION_BITS-1:0] forward_version,

  // Allocation, registered after the decision
  input  logic                    push,
  input  logic [BUCKET_BITS-1:0]  push_bucket,
  input  logic [VERSION_BITS-1:0] push_version,

  // Index read of the lookup in S1
  input  logic                    read_valid,
  input  logic [1:0]              read_macro,

  // Index macro write
  output logic                    write_valid,
  output logic [BUCKET_BITS-1:0]  write_bucket,
  output logic [VERSION_BITS-1:0] write_version,
  output logic                    empty
);

  logic [DEPTH-1:0]                   valid_q;
  logic [DEPTH-1:0][BUCKET_BITS-1:0]  bucket_q;
  logic [DEPTH-1:0][VERSION_BITS-1:0] version_q;
  logic [DEPTH-1:0]                   pointer_q;
  logic                               pointer_valid_q;

  logic [DEPTH-1:0] drain;
  logic [DEPTH-1:0] forward_match;
  logic [DEPTH-1:0] merge_match;
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] place;
  logic [DEPTH-1:0] waiting;
  logic [DEPTH-1:0] next_pointer;
  logic [DEPTH-1:0] load;
  logic             merge;

  // Forward the queued version of a bucket
  always_comb begin
    forward_version = '0;
    for (int i = 0; i < DEPTH; i++) begin
      forward_match[i] = valid_q[i] & (bucket_q[i] == forward_bucket);
      forward_version |= {VERSION_BITS{forward_match[i]}} & version_q[i];
    end
  end

  assign forward_hit = |forward_match;

  // Write the pointed slot unless its macro is being read
  always_comb begin
    write_bucket = '0;
    write_version = '0;
    for (int i = 0; i < DEPTH; i++) begin
      write_bucket |= {BUCKET_BITS{pointer_q[i]}} & bucket_q[i];
      write_version |= {VERSION_BITS{pointer_q[i]}} & version_q[i];
    end
  end

  assign write_valid = pointer_valid_q & ~(read_valid & (write_bucket[1:0] == read_macro));
  assign drain = pointer_q & {DEPTH{write_valid}};

  // Merge into a queued write of the same bucket, else take the lowest free slot.
  // A slot written in this cycle is free at the same edge.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      merge_match[i] = valid_q[i] & ~drain[i] & (bucket_q[i] == push_bucket);
      free[i] = ~valid_q[i] | drain[i];
    end
  end

  assign merge = |merge_match;

  always_comb begin
    place = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (free[i]) begin
        place = '0;
        place[i] = 1'b1;
      end
    end
  end

  // Choose the next slot to write among those left after this cycle
  assign waiting = valid_q & ~drain;

  always_comb begin
    next_pointer = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (waiting[i]) begin
        next_pointer = '0;
        next_pointer[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid_q <= '0;
      pointer_valid_q <= 1'b0;
      pointer_q <= '0;
    end else begin
      valid_q <= (valid_q & ~drain) | (place & {DEPTH{push & ~merge}});
      if (!pointer_valid_q || write_valid) begin
        pointer_valid_q <= |waiting;
        pointer_q <= next_pointer;
      end
    end
  end

  // Slots
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic gated_clk;

    assign load[i] = push & (merge_match[i] | (place[i] & ~merge));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [BUCKET_BITS-1:0]  bucket;
    logic [VERSION_BITS-1:0] version;

    always_ff @(posedge gated_clk) begin
      bucket <= push_bucket;
      version <= push_version;
    end

    assign bucket_q[i] = bucket;
    assign version_q[i] = version;
  end

  assign empty = ~|valid_q;

endmodule
