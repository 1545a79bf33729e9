--- a/rtl/block_store.sv
+++ b/rtl/block_store.sv
@@ -19,7 +19,9 @@ module block_store
   input  logic [ENGINES-1:0]                                    fetch_older,
   output logic [ENGINES-1:0][FETCH_LANES-1:0]                   fetch_grant,
   output logic [ENGINES-1:0][FETCH_LANES-1:0]                   fill_valid,
-  output logic [ENGINES-1:0][FETCH_LANES-1:0][BLOCK_BITS-1:0]   fill_data
+  output logic [ENGINES-1:0][FETCH_LANES-1:0][BLOCK_BITS-1:0]   fill_data,
+  input  logic [ENGINES-1:0]                                    read_held_next,
+  input  logic [ENGINES-1:0]                                    read_lane_next
 );
 
   localparam int BANKS = 4;
@@ -61,6 +63,35 @@ module block_store
     end
   end
 
+  logic [PORTS-1:0] granted;
+  logic [PORTS-1:0] port_fill_valid;
+
+  // An engine's prefetch buffer counts as empty when the block of its read slot is neither held
+  // nor on its way. Blocks of later slots do not count, because the engine cannot send them
+  // first. Only the read slot's lane can return that block, since each lane fills its slots in
+  // order. The block held at the next edge and that lane's second return register are registered
+  // into a busy flag, with the lane beside it, so that the flag meets the first return registers
+  // at the arbiters.
+  logic [ENGINES-1:0] prefetch_busy;
+  logic [ENGINES-1:0] prefetch_lane;
+  logic [ENGINES-1:0] prefetch_empty;
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      prefetch_busy <= '0;
+      prefetch_lane <= '0;
+    end else begin
+      for (int e = 0; e < ENGINES; e++) begin
+        prefetch_busy[e] <= read_held_next[e] | granted[e * FETCH_LANES + 32'(read_lane_next[e])];
+        prefetch_lane[e] <= read_lane_next[e];
+      end
+    end
+  end
+
+  for (genvar e = 0; e < ENGINES; e++) begin : g_empty
+    assign prefetch_empty[e] = ~prefetch_busy[e] & ~granted[e * FETCH_LANES + 32'(prefetch_lane[e])];
+  end
+
   // Banks
   logic [BANKS-1:0][ENGINES-1:0]    bank_grant;
   logic [BANKS-1:0][PORTS-1:0]      bank_port;
@@ -73,6 +104,9 @@ module block_store
     logic                  dict_read_here;
     logic                  dict_write_here;
     logic [ENGINES-1:0]    request;
+    logic                  any_urgent;
+    logic [ENGINES-1:0]    urgent_grant;
+    logic [ENGINES-1:0]    rest_grant;
     logic                  engine_read;
     logic [7:0]            engine_address;
     logic                  enable;
@@ -104,17 +138,30 @@ module block_store
       assign bank_pick[b][LOW + 1] = bank_port[b][LOW + 1] & ~bank_pick[b][LOW];
     end
 
-    // Dictionary read, then engines, then dictionary write
+    // Dictionary read, then engines with an empty prefetch buffer, then the other engines, then
+    // dictionary write. Each engine level has a round robin of its own.
+    urgent_arbiter u_urgent (
+      .clk        (clk),
+      .core_rst_n (core_rst_n),
+      .hold       (dict_read_here),
+      .request    (request),
+      .empty      (prefetch_empty),
+      .any        (any_urgent),
+      .grant      (urgent_grant)
+    );
+
     bank_arbiter u_arbiter (
       .clk        (clk),
       .core_rst_n (core_rst_n),
       .scan_en    (scan_en),
-      .hold       (dict_read_here),
+      .hold       (dict_read_here | any_urgent),
       .again      (again),
       .request    (request),
-      .grant      (bank_grant[b])
+      .grant      (rest_grant)
     );
 
+    assign bank_grant[b] = urgent_grant | rest_grant;
+
     assign engine_read = |request;
     assign bank_write[b] = dict_write_here & ~dict_read_here & ~engine_read;
     assign enable = dict_read_here | engine_read | dict_write_here;
@@ -193,8 +240,6 @@ module block_store
 
   // Return crossbar of one path for each lane, two cycles after the grant, with the bank selects
   // held one-hot
-  logic [PORTS-1:0]            granted;
-  logic [PORTS-1:0]            port_fill_valid;
   logic [PORTS-1:0][BANKS-1:0] read_bank;
   logic [PORTS-1:0][BANKS-1:0] fill_bank;
   logic [PORTS-1:0][BLOCK_BITS-1:0] port_fill_data;
--- a/rtl/replay_out.sv
+++ b/rtl/replay_out.sv
@@ -18,6 +18,8 @@ module replay_out
   output logic                                   slot_free,
   output logic                                   next_lane,
   output logic                                   older_lane,
+  output logic                                   read_held_next,
+  output logic                                   read_lane_next,
   input  logic [FETCH_LANES-1:0]                 fill_valid,
   input  logic [FETCH_LANES-1:0][BLOCK_BITS-1:0] fill_data,
   output logic [WORD_BITS-1:0]                   core_tdata,
@@ -165,6 +167,15 @@ module replay_out
   assign held_kept = held - USED_BITS'(free);
   assign held_taken = held_kept + USED_BITS'(1);
 
+  // Block of the read slot at the next edge, and its lane
+  logic [PREFETCH_DEPTH-1:0] filled_next;
+  logic [PREFETCH_DEPTH-1:0] read_slot_next;
+
+  assign filled_next = (filled | fill_enable) & ~(read_slot & {PREFETCH_DEPTH{free}});
+  assign read_slot_next = free ? ((read_slot << 1) | (read_slot >> (PREFETCH_DEPTH - 1))) : read_slot;
+  assign read_held_next = |(filled_next & read_slot_next);
+  assign read_lane_next = |(read_slot_next & odd_slots);
+
   // Each lane's fill pointer starts at its first slot
   localparam logic [PREFETCH_DEPTH-1:0] FIRST_FILLS = (PREFETCH_DEPTH > 1) ? PREFETCH_DEPTH'(3) : PREFETCH_DEPTH'(1);
 
@@ -179,11 +190,9 @@ module replay_out
       if (slot_reserve) begin
         reserve_slot <= (reserve_slot << 1) | (reserve_slot >> (PREFETCH_DEPTH - 1));
       end
-      if (free) begin
-        read_slot <= (read_slot << 1) | (read_slot >> (PREFETCH_DEPTH - 1));
-      end
+      read_slot <= read_slot_next;
       fill_slot <= fill_slot_next;
-      filled <= (filled | fill_enable) & ~(read_slot & {PREFETCH_DEPTH{free}});
+      filled <= filled_next;
       held <= slot_reserve ? held_taken : held_kept;
     end
   end
--- a/rtl/srr.sv
+++ b/rtl/srr.sv
@@ -142,6 +142,8 @@ module srr
   logic [ENGINES-1:0][FETCH_LANES-1:0]                   fetch_grant;
   logic [ENGINES-1:0][FETCH_LANES-1:0]                   fill_valid;
   logic [ENGINES-1:0][FETCH_LANES-1:0][BLOCK_BITS-1:0]   fill_data;
+  logic [ENGINES-1:0]                                    read_held_next;
+  logic [ENGINES-1:0]                                    read_lane_next;
 
   // Engine ports of the bin writer's tables
   logic [ENGINES-1:0]                   head_read_valid;
@@ -255,7 +257,9 @@ module srr
     .fetch_older        (fetch_older),
     .fetch_grant        (fetch_grant),
     .fill_valid         (fill_valid),
-    .fill_data          (fill_data)
+    .fill_data          (fill_data),
+    .read_held_next     (read_held_next),
+    .read_lane_next     (read_lane_next)
   );
 
   bin_writer u_bin_writer (
@@ -386,6 +390,8 @@ module srr
       .slot_free    (slot_free),
       .next_lane    (next_lane),
       .older_lane   (fetch_older[engine]),
+      .read_held_next (read_held_next[engine]),
+      .read_lane_next (read_lane_next[engine]),
       .fill_valid   (fill_valid[engine]),
       .fill_data    (fill_data[engine]),
       .core_tdata   (core_tdata[engine]),
new file mode 100644
--- /dev/null
+++ b/rtl/urgent_arbiter.sv
@@ -0,0 +1,50 @@
+// Urgent bank arbiter
+
+module urgent_arbiter
+  import srr_pkg::*;
+(
+  input  logic               clk,
+  input  logic               core_rst_n,
+  input  logic               hold,
+  input  logic [ENGINES-1:0] request,
+  input  logic [ENGINES-1:0] empty,
+  output logic               any,
+  output logic [ENGINES-1:0] grant
+);
+
+  // An engine is urgent when it requests with an empty prefetch buffer
+  logic [ENGINES-1:0] urgent;
+
+  assign urgent = request & empty;
+  assign any = |urgent;
+
+  // One-hot pointer to the urgent engine served first
+  logic [ENGINES-1:0] first;
+
+  for (genvar j = 0; j < ENGINES; j++) begin : g_grant
+    logic [ENGINES-1:0] ahead;
+
+    for (genvar k = 0; k < ENGINES; k++) begin : g_other
+      logic [ENGINES-1:0] starts;
+
+      for (genvar p = 0; p < ENGINES; p++) begin : g_start
+        assign starts[p] = ((k - p + ENGINES) % ENGINES) < ((j - p + ENGINES) % ENGINES);
+      end
+
+      assign ahead[k] = |(first & starts);
+    end
+
+    assign grant[j] = ~hold & urgent[j] & ~|(urgent & ahead);
+  end
+
+  // Move the pointer past each grant. It holds by a select, because a clock gate here would be a
+  // new cell in the clock tree of the routed block.
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      first <= ENGINES'(1);
+    end else if (|grant) begin
+      first <= {grant[ENGINES-2:0], grant[ENGINES-1]};
+    end
+  end
+
+endmodule
