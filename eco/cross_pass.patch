--- a/rtl/dictionary.sv
+++ b/rtl/dictionary.sv
@@ -136,6 +136,8 @@
   // Allocation and draw state
   version_t            next_q;
   version_t            next_plus_q;
+  version_t            live_span_q;
+  version_t            next_span;
   logic                restart_q;
   logic                draw_failed_q;
   logic                marker_held_q;
@@ -313,6 +315,24 @@
   // parts, ANDed in S5
   logic s5_clk;
 
+  // A candidate is live from the pass's base up to the next version. The span
+  // lags next_q by a cycle, so the version that the lookup two ahead has just
+  // allocated is taken from the history here, and the one that the lookup
+  // ahead allocates now is taken in S5.
+  logic candidate_in_window;
+  logic candidate_live;
+
+  version_window u_window (
+    .base      (pass_base_version),
+    .next      (next_q),
+    .candidate (s4_candidate_q),
+    .span      (live_span_q),
+    .next_span (next_span),
+    .in_window (candidate_in_window)
+  );
+
+  assign candidate_live = candidate_in_window | (recent_allocated_q[1] & s4_version_match_q);
+
   clock_gate u_s5_gate (
     .clk         (clk),
     .enable      (s4_valid_q),
@@ -326,7 +346,7 @@
     s5_bucket_q <= s4_bucket_q;
     s5_same_bucket_q <= s4_same_bucket_q;
     s5_same_data_q <= s4_same_data_q;
-    s5_candidate_valid_q <= s4_candidate_valid_q;
+    s5_candidate_valid_q <= s4_candidate_valid_q & candidate_live;
     s5_candidate_q <= s4_candidate_q;
     for (int part = 0; part < PARTS; part++) begin
       s5_equal_q[part] <= s4_candidate_valid_q & (s4_forwarded_q
@@ -341,7 +361,7 @@
   // saw miss the allocations of the three lookups ahead, so those are taken
   // from the decision history, the newest first.
   always_comb begin
-    decide_candidate_valid = s5_candidate_valid_q;
+    decide_candidate_valid = s5_candidate_valid_q | (recent_allocated_q[1] & s5_version_match_q[1]);
     decide_candidate = s5_candidate_q;
     decide_equal = &s5_equal_q;
     for (int age = 2; age >= 1; age--) begin
@@ -383,6 +403,15 @@
     end
   end
 
+  // Versions allocated since the base, one allocation behind
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      live_span_q <= '0;
+    end else begin
+      live_span_q <= next_span;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       index_push_q <= 1'b0;
--- /dev/null
+++ b/rtl/version_window.sv
@@ -0,0 +1,21 @@
+// Version window
+
+module version_window
+  import srr_pkg::*;
+(
+  input  logic [VERSION_BITS-1:0] base,
+  input  logic [VERSION_BITS-1:0] next,
+  input  logic [VERSION_BITS-1:0] candidate,
+  input  logic [VERSION_BITS-1:0] span,
+  output logic [VERSION_BITS-1:0] next_span,
+  output logic                    in_window
+);
+
+  // Distances from the base around the ring of versions
+  logic [VERSION_BITS-1:0] candidate_offset;
+
+  assign next_span = next - base;
+  assign candidate_offset = candidate - base;
+  assign in_window = candidate_offset < span;
+
+endmodule
