--- tb/srr_tb.sv
+++ tb/srr_tb.sv
@@ -12,6 +12,7 @@
   localparam int READY_ALWAYS = 0;
   localparam int READY_RANDOM = 1;
   localparam int READY_LONG = 2;
+  localparam int READY_QUARTER = 3;
 
   localparam int GAPS_NONE = 0;
   localparam int GAPS_RANDOM = 1;
@@ -25,9 +26,15 @@
   localparam longint STALL_LIMIT = 20000;
   localparam int DRAIN_CYCLES = 400;
   localparam int FIRST_WORD_EDGES = 9;
-  localparam string MISSES_PATH = "tests/cases/known_misses.txt";
+  localparam string MISSES_PATH = "tests/eco/cases/known_misses.txt";
   localparam int BUSY_BINS = 64;
 
+  // Idle edges with the core ready in front of a block word: an engine whose prefetch buffer is empty
+  // buffer that is granted at once, and one that waits for the other five engines
+  localparam int URGENT_WAIT = 3;
+  localparam int ANY_WAIT = URGENT_WAIT + ENGINES - 1;
+  localparam string PRIORITY_PATH = "tests/eco/cases/bank_priority.txt";
+
   // Run options
   string  test = "basic";
   int     seed = 1;
@@ -241,6 +248,15 @@
   longint class_words[ENGINES + 1][ENGINES];
   longint class_cycles[ENGINES + 1][ENGINES];
 
+  // Block waits
+  bit     wait_check = 0;
+  int     urgent_engine = -1;
+  bit     word_seen[ENGINES] = '{default: 0};
+  bit     ready_dropped[ENGINES] = '{default: 0};
+  longint last_word_edge[ENGINES] = '{default: 0};
+  longint block_wait_max[ENGINES] = '{default: 0};
+  longint block_waits[ENGINES] = '{default: 0};
+
   // Tile latency, uncontended requests only
   bit     latency_armed[ENGINES] = '{default: 0};
   longint latency_start[ENGINES] = '{default: 0};
@@ -695,6 +711,7 @@
     end
     if (stream != STATUS && !ready) begin
       latency_armed[engine] = 0;
+      ready_dropped[engine] = 1;
     end
 
     if (!(valid && ready)) begin
@@ -814,6 +831,14 @@
       end
     end
 
+    // Idle edges with the core ready before each block word
+    if (layout.block_word && word_seen[engine] && !ready_dropped[engine]) begin
+      measure_block_wait(engine, edge_count - last_word_edge[engine] - 1);
+    end
+    word_seen[engine] = 1;
+    ready_dropped[engine] = 0;
+    last_word_edge[engine] = edge_count;
+
     // Rate window from the first block word to the last word, in which the
     // replay cases want a word in every cycle
     if (layout.block_word && !window_open[engine]) begin
@@ -834,6 +859,23 @@
     word_before[engine] = word_text;
   endfunction
 
+  function automatic void measure_block_wait(int engine, longint wait_edges);
+    block_waits[engine] += wait_edges;
+    if (wait_edges > block_wait_max[engine]) begin
+      block_wait_max[engine] = wait_edges;
+    end
+    if (!wait_check) begin
+      return;
+    end
+    if (wait_edges > ANY_WAIT) begin
+      fail($sformatf("core%0d waited %0d edges with its core ready for a block word, at most %0d expected",
+                     engine, wait_edges, ANY_WAIT));
+    end else if (engine == urgent_engine && wait_edges > URGENT_WAIT) begin
+      fail($sformatf("core%0d waited %0d edges for a block word among engines holding blocks, at most %0d expected",
+                     engine, wait_edges, URGENT_WAIT));
+    end
+  endfunction
+
   // Compaction burst after a draw's last word
 
   // A burst is the run of edges with s_axis_tready low that starts within
@@ -1033,6 +1075,9 @@
           ready_hold[stream] = random_source.range(20, 200);
         end
       end
+      READY_QUARTER: begin
+        out_ready[stream] = (edge_count % 4) == 0;
+      end
       default: begin
         out_ready[stream] = 1'b1;
       end
@@ -1750,13 +1795,36 @@
       if (index > 0) begin
         core_reset(8);
       end
+      if (case_paths[index] == PRIORITY_PATH) begin
+        start_priority_case();
+      end
       play_case(case_paths[index]);
       if (failed) begin
         return;
       end
+      if (case_paths[index] == PRIORITY_PATH) begin
+        end_priority_case();
+      end
     end
   endtask
 
+  // Hold cores 2 to 5 ready at every fourth edge, so that their engines hold blocks and still ask
+  // bank 0 for more than engine 0 leaves free, and hold engine 0 to the urgent engine's wait
+  function automatic void start_priority_case();
+    wait_check = 1;
+    urgent_engine = 0;
+    for (int stream = 2; stream < STREAMS; stream++) begin
+      ready_mode[stream] = READY_QUARTER;
+    end
+  endfunction
+
+  function automatic void end_priority_case();
+    urgent_engine = -1;
+    for (int stream = 2; stream < STREAMS; stream++) begin
+      ready_mode[stream] = READY_ALWAYS;
+    end
+  endfunction
+
   // Each partial play starts from a reset, so that its expectations hold
   // up to the trigger.
   task automatic run_reset_core();
@@ -1847,19 +1915,27 @@
 
     // Cases and driver modes by test
     case (test)
-      "workload": case_paths = {"tests/cases/workload.txt"};
-      "basic": case_paths = {"tests/cases/basic.txt"};
-      "hand": case_paths = {"tests/cases/hand_basic.txt", "tests/cases/hand_errors.txt", "tests/cases/hand_boundary.txt"};
+      "workload": begin
+        case_paths = {"tests/cases/workload.txt"};
+        wait_check = 1;
+      end
+      "basic": case_paths = {"tests/cases/basic.txt", PRIORITY_PATH, "tests/eco/cases/bank_pairs.txt"};
+      "hand": case_paths = {"tests/cases/hand_basic.txt", "tests/cases/hand_errors.txt", "tests/cases/hand_boundary.txt",
+                            "tests/eco/cases/stale_versions.txt", "tests/eco/cases/stale_reset.txt"};
       "review": begin
         case_paths = {"tests/cases/review.txt", "tests/cases/queues.txt", "tests/cases/tables.txt", "tests/cases/binrate.txt",
                       "tests/cases/lone_ends.txt", "tests/cases/engines.txt", "tests/cases/slots.txt",
-                      "tests/cases/tails.txt"};
+                      "tests/cases/tails.txt", "tests/eco/cases/one_bank.txt"};
         ready_mode[STATUS] = READY_RANDOM;
         ready_percent[STATUS] = 60;
+        wait_check = 1;
       end
       "config_errors": case_paths = {"tests/cases/config_errors.txt"};
       "overflow": case_paths = {"tests/cases/overflow_draws.txt", "tests/cases/overflow_links.txt", "tests/cases/overflow_versions.txt"};
-      "samebank": case_paths = {"tests/cases/samebank.txt"};
+      "samebank": begin
+        case_paths = {"tests/cases/samebank.txt"};
+        wait_check = 1;
+      end
       "random": begin
         case_paths = {"tests/cases/random_1.txt", "tests/cases/random_2.txt", "tests/cases/random_3.txt"};
         input_gaps = GAPS_RANDOM;
@@ -1884,6 +1960,12 @@
         case_paths = {"tests/cases/basic.txt"};
         l2_phases = 1;
       end
+      "stale_versions": case_paths = {"tests/eco/cases/stale_versions.txt", "tests/eco/cases/stale_reset.txt"};
+      "bank_priority": case_paths = {PRIORITY_PATH};
+      "one_bank": begin
+        case_paths = {"tests/eco/cases/one_bank.txt"};
+        wait_check = 1;
+      end
       default: begin
         fail($sformatf("unknown test '%s'", test));
       end
@@ -1927,6 +2009,11 @@
 
     if (!failed) begin
       $display("%0d pass-through beats checked, %0d core resets, %0d fabric resets", beats_passed, core_resets, fabric_resets);
+      if (wait_check) begin
+        for (int engine = 0; engine < ENGINES; engine++) begin
+          $display("core%0d: longest wait for a block word %0d edges, %0d in all", engine, block_wait_max[engine], block_waits[engine]);
+        end
+      end
       case (test)
         "workload": report_workload();
         "samebank": report_samebank();
