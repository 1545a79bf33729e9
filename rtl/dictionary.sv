// Block dictionary

module dictionary
  import srr_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,

  // Pass control
  input  logic                    pass_start,
  input  logic                    pass_restart,
  input  logic [VERSION_BITS-1:0] pass_base_version,
  input  logic                    sweep,
  input  logic                    sweep_index,
  input  logic [7:0]              sweep_address,

  // Lookups and draw markers from capture
  input  logic                    lookup_valid,
  input  logic [4:0]              lookup_block,
  input  logic [BLOCK_BITS-1:0]   lookup_data,
  input  logic                    draw_valid,
  output logic                    draw_ready,
  input  logic [DRAW_BITS-1:0]    draw_number,
  input  logic [15:0]             draw_rect,
  output logic                    draw_done,
  output logic                    draw_dropped,

  // Block store ports
  output logic                    read_valid,
  output logic [VERSION_BITS-1:0] read_version,
  input  logic                    read_grant,
  input  logic [BLOCK_BITS-1:0]   read_data,
  output logic                    write_valid,
  output logic [VERSION_BITS-1:0] write_version,
  output logic [BLOCK_BITS-1:0]   write_data,
  input  logic                    write_grant,

  // Hand-off to the bin writer
  output logic                    bin_valid,
  input  logic                    bin_ready,
  output logic [DRAW_BITS-1:0]    bin_draw,
  output logic [15:0]             bin_rect,
  output logic [REFVEC_BITS-1:0]  bin_refvec,

  // State and pass figures
  output logic                    idle,
  output logic [10:0]             pass_versions,
  output logic [15:0]             pass_hits,
  output logic [VERSION_BITS-1:0] versions_free
);

  // A draw of 32 misses fills the index queue, and the block store queue
  // holds the worst case of 9 misses waiting on a bank read by every lookup
  // of the draw, plus the slot that a push needs before a write frees one.
  localparam int INDEX_QUEUE_DEPTH = BLOCKS;
  localparam int STORE_QUEUE_DEPTH = 10;
  localparam int WINDOW = 3;
  localparam int PARTS = 32;
  localparam int PART_BITS = BLOCK_BITS / PARTS;

  typedef logic [BUCKET_BITS-1:0] bucket_t;
  typedef logic [VERSION_BITS-1:0] version_t;
  typedef logic [BLOCK_BITS-1:0] block_t;

  function automatic bucket_t bucket_of(input block_t data);
    bucket_t bucket;
    bucket = {4'b0, data[255:250]};
    for (int field = 0; field < 25; field++) begin
      bucket ^= data[field*BUCKET_BITS +: BUCKET_BITS];
    end
    return bucket;
  endfunction

  function automatic logic [1:0] bank_of(input version_t version);
    return version[1:0] ^ version[3:2] ^ version[5:4] ^ version[7:6] ^ version[9:8];
  endfunction

  // Stage valid bits
  logic s1_valid_q;
  logic s2_valid_q;
  logic s3_valid_q;
  logic s4_valid_q;
  logic s5_valid_q;
  logic s6_valid_q;

  // Stage contents
  logic [4:0]          s1_block_q;
  block_t              s1_data_q;
  bucket_t             s1_bucket_q;
  logic [4:0]          s2_block_q;
  block_t              s2_data_q;
  bucket_t             s2_bucket_q;
  logic [WINDOW:1]     s2_same_bucket_q;
  logic [WINDOW:1]     s2_same_data_q;
  logic                s2_forward_hit_q;
  version_t            s2_forward_version_q;
  logic [4:0]          s3_block_q;
  block_t              s3_data_q;
  bucket_t             s3_bucket_q;
  logic [WINDOW:1]     s3_same_bucket_q;
  logic [WINDOW:1]     s3_same_data_q;
  logic                s3_candidate_valid_q;
  version_t            s3_candidate_q;
  logic [4:0]          s4_block_q;
  block_t              s4_data_q;
  bucket_t             s4_bucket_q;
  logic [WINDOW:1]     s4_same_bucket_q;
  logic [WINDOW:1]     s4_same_data_q;
  logic                s4_candidate_valid_q;
  version_t            s4_candidate_q;
  logic                s4_forwarded_q;
  logic [STORE_QUEUE_DEPTH-1:0] s4_forward_slot_q;
  logic                s4_version_match_q;
  logic [4:0]          s5_block_q;
  block_t              s5_data_q;
  bucket_t             s5_bucket_q;
  logic [WINDOW:1]     s5_same_bucket_q;
  logic [WINDOW:1]     s5_same_data_q;
  logic                s5_candidate_valid_q;
  version_t            s5_candidate_q;
  logic [PARTS-1:0]    s5_equal_q;
  logic [2:1]          s5_version_match_q;

  // Decisions of the last three cycles, age 1 the newest
  logic [WINDOW:1]     recent_allocated_q;
  version_t            recent_version_q [WINDOW:1];

  // Reference vector update
  logic                s6_write_q;
  logic                s6_hit_q;
  logic                s6_allocate_q;
  logic [4:0]          s6_block_q;
  version_t            s6_version_q;

  // Allocation and draw state
  version_t            next_q;
  version_t            next_plus_q;
  logic                restart_q;
  logic                draw_failed_q;
  logic                marker_held_q;
  logic [DRAW_BITS-1:0] marker_draw_q;
  logic [15:0]         marker_rect_q;
  logic                bin_valid_q;
  logic                bin_port_q;
  logic                draw_done_q;
  logic                draw_dropped_q;
  logic [10:0]         versions_q;
  logic [13:0]         hits_q;

  // Index macros
  logic [3:0]          index_enable;
  logic [3:0]          index_write;
  logic [3:0][7:0]     index_address;
  logic [31:0]         index_write_data;
  logic [3:0][31:0]    index_read_data;
  logic                index_hit;
  version_t            index_version;

  // Index write of the last allocation, queued one cycle after the decision
  // to keep the queue's 32 slots off the hit decision path
  logic                index_push_q;
  bucket_t             index_push_bucket_q;
  version_t            index_push_version_q;

  // Queues
  logic                index_forward_hit;
  version_t            index_forward_version;
  logic                index_queue_write;
  bucket_t             index_queue_bucket;
  version_t            index_queue_version;
  logic                index_queue_empty;
  logic [STORE_QUEUE_DEPTH-1:0] store_forward_match;
  block_t              store_forward_data;
  logic                store_queue_empty;

  // Decision
  logic                decide_candidate_valid;
  version_t            decide_candidate;
  logic                decide_equal;
  logic                hit;
  logic                room;
  logic                allocate;
  logic                pipeline_empty;
  logic                resolve;
  logic                bin_taken;
  logic                bin_valid_next;

  // S1: lookup and its bucket
  logic s1_clk;

  clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_block_q <= lookup_block;
    s1_data_q <= lookup_data;
    s1_bucket_q <= bucket_of(lookup_data);
  end

  // S1 to S2: index read issued, compare with the three lookups ahead, and
  // the queued index write of the bucket taken now. The queue never writes
  // the macro that S1 reads, so the bucket's queued entry in S2 is the one
  // found here or the allocation registered now.
  logic s2_clk;
  logic s1_pushed_hit;

  assign s1_pushed_hit = index_push_q & (index_push_bucket_q == s1_bucket_q);

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid_q),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_block_q <= s1_block_q;
    s2_data_q <= s1_data_q;
    s2_bucket_q <= s1_bucket_q;
    s2_same_bucket_q[1] <= s2_valid_q & (s2_bucket_q == s1_bucket_q);
    s2_same_bucket_q[2] <= s3_valid_q & (s3_bucket_q == s1_bucket_q);
    s2_same_bucket_q[3] <= s4_valid_q & (s4_bucket_q == s1_bucket_q);
    s2_same_data_q[1] <= s2_valid_q & (s2_data_q == s1_data_q);
    s2_same_data_q[2] <= s3_valid_q & (s3_data_q == s1_data_q);
    s2_same_data_q[3] <= s4_valid_q & (s4_data_q == s1_data_q);
    s2_forward_hit_q <= s1_pushed_hit | index_forward_hit;
    s2_forward_version_q <= s1_pushed_hit ? index_push_version_q : index_forward_version;
  end

  // S2 to S3: candidate from the index word or the queued index write
  logic s3_clk;
  logic pushed_hit;
  logic candidate_valid;
  version_t candidate;

  assign index_hit = index_read_data[s2_bucket_q[1:0]][31];
  assign index_version = index_read_data[s2_bucket_q[1:0]][VERSION_BITS-1:0];
  assign pushed_hit = index_push_q & (index_push_bucket_q == s2_bucket_q);
  assign candidate_valid = pushed_hit | s2_forward_hit_q | index_hit;

  always_comb begin
    if (pushed_hit) begin
      candidate = index_push_version_q;
    end else if (s2_forward_hit_q) begin
      candidate = s2_forward_version_q;
    end else begin
      candidate = index_version;
    end
  end

  // Bank of the next block store read, from each source before the pick
  logic [1:0] next_read_bank;

  always_comb begin
    if (pushed_hit) begin
      next_read_bank = bank_of(index_push_version_q);
    end else if (s2_forward_hit_q) begin
      next_read_bank = bank_of(s2_forward_version_q);
    end else begin
      next_read_bank = bank_of(index_version);
    end
  end

  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid_q),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_block_q <= s2_block_q;
    s3_data_q <= s2_data_q;
    s3_bucket_q <= s2_bucket_q;
    s3_same_bucket_q <= s2_same_bucket_q;
    s3_same_data_q <= s2_same_data_q;
    s3_candidate_valid_q <= candidate_valid;
    s3_candidate_q <= candidate;
  end

  // S3 to S4: block store read, or the candidate's queued content
  logic s4_clk;

  assign read_valid = s3_valid_q & s3_candidate_valid_q;
  assign read_version = s3_candidate_q;

  clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid_q),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_block_q <= s3_block_q;
    s4_data_q <= s3_data_q;
    s4_bucket_q <= s3_bucket_q;
    s4_same_bucket_q <= s3_same_bucket_q;
    s4_same_data_q <= s3_same_data_q;
    s4_candidate_valid_q <= s3_candidate_valid_q;
    s4_candidate_q <= s3_candidate_q;
    s4_forwarded_q <= |store_forward_match;
    s4_forward_slot_q <= store_forward_match;
    s4_version_match_q <= s3_candidate_valid_q & (s3_candidate_q == next_q);
  end

  // S4 to S5: compare with the stored block or the queued content in 32
  // parts, ANDed in S5
  logic s5_clk;

  clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_valid_q),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_block_q <= s4_block_q;
    s5_data_q <= s4_data_q;
    s5_bucket_q <= s4_bucket_q;
    s5_same_bucket_q <= s4_same_bucket_q;
    s5_same_data_q <= s4_same_data_q;
    s5_candidate_valid_q <= s4_candidate_valid_q;
    s5_candidate_q <= s4_candidate_q;
    for (int part = 0; part < PARTS; part++) begin
      s5_equal_q[part] <= s4_candidate_valid_q & (s4_forwarded_q
                        ? (store_forward_data[part*PART_BITS +: PART_BITS] == s4_data_q[part*PART_BITS +: PART_BITS])
                        : (read_data[part*PART_BITS +: PART_BITS] == s4_data_q[part*PART_BITS +: PART_BITS]));
    end
    s5_version_match_q[2] <= s4_version_match_q;
    s5_version_match_q[1] <= s4_candidate_valid_q & (s4_candidate_q == next_q);
  end

  // S5: hit decision. The index entry and the stored content that S2 and S3
  // saw miss the allocations of the three lookups ahead, so those are taken
  // from the decision history, the newest first.
  always_comb begin
    decide_candidate_valid = s5_candidate_valid_q;
    decide_candidate = s5_candidate_q;
    decide_equal = &s5_equal_q;
    for (int age = 2; age >= 1; age--) begin
      if (recent_allocated_q[age] & s5_version_match_q[age]) begin
        decide_equal = s5_same_data_q[age];
      end
    end
    for (int age = WINDOW; age >= 1; age--) begin
      if (recent_allocated_q[age] & s5_same_bucket_q[age]) begin
        decide_candidate_valid = 1'b1;
        decide_candidate = recent_version_q[age];
        decide_equal = s5_same_data_q[age];
      end
    end
  end

  assign hit = s5_valid_q & decide_candidate_valid & decide_equal;
  assign room = next_plus_q != pass_base_version;
  assign allocate = s5_valid_q & ~hit & room;

  // Decision history and next version. The version after next is kept in a
  // register to keep the increment off the hit decision.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      recent_allocated_q <= '0;
      next_q <= '0;
      next_plus_q <= 10'd1;
      restart_q <= 1'b0;
    end else begin
      recent_allocated_q <= {recent_allocated_q[WINDOW-1:1], allocate};
      restart_q <= pass_start & pass_restart;
      if (restart_q) begin
        next_q <= pass_base_version;
        next_plus_q <= pass_base_version + 1'b1;
      end else if (allocate) begin
        next_q <= next_plus_q;
        next_plus_q <= next_plus_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      index_push_q <= 1'b0;
    end else begin
      index_push_q <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    index_push_bucket_q <= s5_bucket_q;
    index_push_version_q <= next_q;
  end

  always_ff @(posedge clk) begin
    recent_version_q[1] <= next_q;
    for (int age = 2; age <= WINDOW; age++) begin
      recent_version_q[age] <= recent_version_q[age-1];
    end
  end

  // S6: reference vector and pass figures
  always_ff @(posedge clk) begin
    s6_block_q <= s5_block_q;
    s6_version_q <= hit ? decide_candidate : next_q;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s6_write_q <= 1'b0;
      s6_hit_q <= 1'b0;
      s6_allocate_q <= 1'b0;
    end else begin
      s6_write_q <= hit | allocate;
      s6_hit_q <= hit;
      s6_allocate_q <= allocate;
    end
  end

  for (genvar block = 0; block < BLOCKS; block++) begin : g_refvec
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (s6_write_q & (s6_block_q == block)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    version_t version;

    always_ff @(posedge gated_clk) begin
      version <= s6_version_q;
    end

    assign bin_refvec[block*VERSION_BITS +: VERSION_BITS] = version;
  end

  // Pass counters; at most 257 draws of 32 lookups each, so 14 bits of hits never wrap
  always_ff @(posedge clk) begin
    if (!core_rst_n || pass_start) begin
      versions_q <= '0;
      hits_q <= '0;
    end else begin
      versions_q <= versions_q + {10'b0, s6_allocate_q};
      hits_q <= hits_q + {13'b0, s6_hit_q};
    end
  end

  assign pass_versions = versions_q;
  assign pass_hits = {2'b0, hits_q};
  assign versions_free = pass_base_version - next_plus_q;

  // Stage valid bits
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s4_valid_q <= 1'b0;
      s5_valid_q <= 1'b0;
      s6_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= lookup_valid;
      s2_valid_q <= s1_valid_q;
      s3_valid_q <= s2_valid_q;
      s4_valid_q <= s3_valid_q;
      s5_valid_q <= s4_valid_q;
      s6_valid_q <= s5_valid_q;
    end
  end

  // Index macros: sweep clear, S1 read, queued write
  dictionary_index_queue #(
    .DEPTH (INDEX_QUEUE_DEPTH)
  ) u_index_queue (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .forward_bucket  (s1_bucket_q),
    .forward_hit     (index_forward_hit),
    .forward_version (index_forward_version),
    .push            (index_push_q),
    .push_bucket     (index_push_bucket_q),
    .push_version    (index_push_version_q),
    .read_valid      (s1_valid_q),
    .read_macro      (s1_bucket_q[1:0]),
    .write_valid     (index_queue_write),
    .write_bucket    (index_queue_bucket),
    .write_version   (index_queue_version),
    .empty           (index_queue_empty)
  );

  assign index_write_data = (sweep & sweep_index) ? 32'b0 : {1'b1, 21'b0, index_queue_version};

  for (genvar i = 0; i < 4; i++) begin : g_index
    logic read;
    logic write;
    logic clear;

    assign clear = sweep & sweep_index;
    assign read = s1_valid_q & (s1_bucket_q[1:0] == i);
    assign write = index_queue_write & (index_queue_bucket[1:0] == i);
    assign index_enable[i] = clear | read | write;
    assign index_write[i] = clear | write;
    assign index_address[i] = clear ? sweep_address : (write ? index_queue_bucket[9:2] : s1_bucket_q[9:2]);

    sram_256x32 u_sram (
      .clk        (clk),
      .enable     (index_enable[i]),
      .write      (index_write[i]),
      .address    (index_address[i]),
      .write_data (index_write_data),
      .read_data  (index_read_data[i])
    );
  end

  // Block store write queue
  dictionary_store_queue #(
    .DEPTH (STORE_QUEUE_DEPTH)
  ) u_store_queue (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .forward_version (s3_candidate_q),
    .forward_match   (store_forward_match),
    .forward_slot    (s4_forward_slot_q),
    .forward_data    (store_forward_data),
    .push_valid      (s5_valid_q),
    .push            (allocate),
    .push_version    (next_q),
    .push_data       (s5_data_q),
    .next_read_valid (s2_valid_q & candidate_valid),
    .next_read_bank  (next_read_bank),
    .write_valid     (write_valid),
    .write_version   (write_version),
    .write_data      (write_data),
    .write_grant     (write_grant),
    .empty           (store_queue_empty)
  );

  // Draw marker, resolved once its lookups are decided and the queues drained.
  // Waiting for empty queues keeps every draw within the queue depths.
  assign pipeline_empty = ~(s1_valid_q | s2_valid_q | s3_valid_q | s4_valid_q | s5_valid_q | s6_valid_q);
  assign resolve = marker_held_q & ~bin_valid_q & pipeline_empty
                 & ~index_push_q & index_queue_empty & store_queue_empty;
  assign bin_taken = bin_valid_q & bin_ready;
  assign bin_valid_next = (resolve & ~draw_failed_q) | (bin_valid_q & ~bin_ready);
  assign draw_ready = ~marker_held_q;

  logic marker_clk;

  clock_gate u_marker_gate (
    .clk         (clk),
    .enable      (draw_valid & draw_ready),
    .test_enable (scan_en),
    .gated_clk   (marker_clk)
  );

  always_ff @(posedge marker_clk) begin
    marker_draw_q <= draw_number;
    marker_rect_q <= draw_rect;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      marker_held_q <= 1'b0;
      draw_failed_q <= 1'b0;
      bin_valid_q <= 1'b0;
      bin_port_q <= 1'b0;
      draw_done_q <= 1'b0;
      draw_dropped_q <= 1'b0;
    end else begin
      draw_done_q <= bin_taken | (resolve & draw_failed_q);
      draw_dropped_q <= resolve & draw_failed_q;
      if (draw_valid && draw_ready) begin
        marker_held_q <= 1'b1;
      end else if (bin_taken || (resolve && draw_failed_q)) begin
        marker_held_q <= 1'b0;
      end
      if (resolve) begin
        draw_failed_q <= 1'b0;
      end else if (s5_valid_q && !hit && !room) begin
        draw_failed_q <= 1'b1;
      end
      bin_valid_q <= bin_valid_next;
      bin_port_q <= bin_valid_next;
    end
  end

  assign draw_done = draw_done_q;
  assign draw_dropped = draw_dropped_q;
  // The bin writer enables its reference store from bin_valid, so the port
  // has a register of its own that placement can put beside those macros.
  assign bin_valid = bin_port_q;
  assign bin_draw = marker_draw_q;
  assign bin_rect = marker_rect_q;

  assign idle = ~marker_held_q & pipeline_empty & ~index_push_q & index_queue_empty & store_queue_empty;

  // Dictionary reads have the highest priority in every bank
  always_ff @(posedge clk) begin
    if (core_rst_n && read_valid) begin
      assert (read_grant);
    end
  end

endmodule
