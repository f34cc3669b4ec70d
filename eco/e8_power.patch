--- a/rtl/mlse_acs.sv
+++ b/rtl/mlse_acs.sv
@@ -58,12 +58,18 @@
   path_t [BURSTS-1:0][STATES-1:0] path_metric_q;
   path_t [BURSTS-1:0]             path_minimum_q;
   path_t [STATES-1:0]             old_metric_q;
+  logic                           load_clk;
 
-  always_ff @(posedge clk) begin
-    if (load_q) begin
-      for (int s = 0; s < STATES; s++) begin
-        old_metric_q[s] <= desc_b.first ? '0 : path_metric_q[desc_b.tag][s] - path_minimum_q[desc_b.tag];
-      end
+  mlse_clock_gate u_load_gate (
+    .clk         (clk),
+    .enable      (load_q),
+    .test_enable (scan_en),
+    .gated_clk   (load_clk)
+  );
+
+  always_ff @(posedge load_clk) begin
+    for (int s = 0; s < STATES; s++) begin
+      old_metric_q[s] <= desc_b.first ? '0 : path_metric_q[desc_b.tag][s] - path_minimum_q[desc_b.tag];
     end
   end
 
@@ -225,15 +231,46 @@
   end
 
   // store
-  always_ff @(posedge clk) begin
-    for (int j = 0; j < STATES; j++) begin
-      if (select_q[j]) begin
-        path_metric_q[desc_b.tag][j] <= selected_metric;
+  // Each metric is written once in four slots, so each has a gate of its own,
+  // and the stores see the selected metric only in the select cycles.
+  path_t store_metric;
+
+  assign store_metric = (|select_q) ? selected_metric : '0;
+
+  for (genvar t = 0; t < BURSTS; t++) begin : g_store
+    logic  minimum_clk;
+    path_t stored_minimum_q;
+
+    for (genvar j = 0; j < STATES; j++) begin : g_state
+      logic  store_clk;
+      path_t stored_metric_q;
+
+      mlse_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (select_q[j] && desc_b.tag == 2'(t)),
+        .test_enable (scan_en),
+        .gated_clk   (store_clk)
+      );
+
+      always_ff @(posedge store_clk) begin
+        stored_metric_q <= store_metric;
       end
+
+      assign path_metric_q[t][j] = stored_metric_q;
     end
-    if (close_q) begin
-      path_minimum_q[desc_b.tag] <= minimum_q;
+
+    mlse_clock_gate u_minimum_gate (
+      .clk         (clk),
+      .enable      (close_q && desc_b.tag == 2'(t)),
+      .test_enable (scan_en),
+      .gated_clk   (minimum_clk)
+    );
+
+    always_ff @(posedge minimum_clk) begin
+      stored_minimum_q <= minimum_q;
     end
+
+    assign path_minimum_q[t] = stored_minimum_q;
   end
 
   // symbol record
--- a/rtl/mlse_cmac.sv
+++ b/rtl/mlse_cmac.sv
@@ -299,6 +299,20 @@
     scalar_im_q <= sum_im;
   end
 
+  // The sum changes in nearly every cycle. Each half of the accumulators
+  // takes it only while one of its four is written, so that the idle ones'
+  // master latches stay still.
+  acc_t half_sum_re [2];
+  acc_t half_sum_im [2];
+
+  for (genvar h = 0; h < 2; h++) begin : g_half
+    logic write_half;
+
+    assign write_half     = write_indexed && control_3_q.index[2] == 1'(h);
+    assign half_sum_re[h] = write_half ? sum_re : '0;
+    assign half_sum_im[h] = write_half ? sum_im : '0;
+  end
+
   for (genvar i = 0; i < 8; i++) begin : g_accumulator
     acc_t value_re_q;
     acc_t value_im_q;
@@ -311,8 +325,8 @@
     );
 
     always_ff @(posedge indexed_clk[i]) begin
-      value_re_q <= sum_re;
-      value_im_q <= sum_im;
+      value_re_q <= half_sum_re[i/4];
+      value_im_q <= half_sum_im[i/4];
     end
 
     assign indexed_re[i] = value_re_q;
--- a/rtl/mlse_engine.sv
+++ b/rtl/mlse_engine.sv
@@ -379,14 +379,37 @@
   logic [ENGINE_SURVIVORS-1:0][HISTORY_BITS-1:0] history_own_q;
   logic [2:0]                                    index_own_q;
 
+  // The winners and the history of u are written once a slot from stable
+  // registers, so each write has its own gate. The history of b and the own
+  // history come from the read bus, which moves in most cycles, and keep
+  // their load enables.
+  logic winner_clk;
+  logic shift_clk;
+
+  mlse_clock_gate u_winner_gate (
+    .clk         (engine_clk),
+    .enable      (issue_q == 9'(PI_FIRST - 2)),
+    .test_enable (scan_en),
+    .gated_clk   (winner_clk)
+  );
+
+  always_ff @(posedge winner_clk) begin
+    winner_b_q <= winner;
+  end
+
+  mlse_clock_gate u_shift_gate (
+    .clk         (engine_clk),
+    .enable      (issue_q == 9'd0),
+    .test_enable (scan_en),
+    .gated_clk   (shift_clk)
+  );
+
+  always_ff @(posedge shift_clk) begin
+    winner_u_q  <= winner_b_q;
+    history_u_q <= history_b_q;
+  end
+
   always_ff @(posedge engine_clk) begin
-    if (issue_q == 9'(PI_FIRST - 2)) begin
-      winner_b_q <= winner;
-    end
-    if (issue_q == 9'd0) begin
-      winner_u_q  <= winner_b_q;
-      history_u_q <= history_b_q;
-    end
     if (arrival_history) begin
       history_b_q[bus_b_second] <= bus_word[HISTORY_BITS-1:0];
     end
@@ -488,6 +511,12 @@
     logic [7:0][47:0] pi_u_q;
 
     if (k == LAST) begin : g_last
+      logic [47:0] copy_word;
+
+      // the accumulator port moves in every pi and d cycle, so the eight
+      // words see it only while they copy
+      assign copy_word = copy_pi ? {acc_word_im, acc_word_re} : '0;
+
       for (genvar i = 0; i < 8; i++) begin : g_word
         logic        copy_clk;
         logic [47:0] word_q;
@@ -500,7 +529,7 @@
         );
 
         always_ff @(posedge copy_clk) begin
-          word_q <= {acc_word_im, acc_word_re};
+          word_q <= copy_word;
         end
 
         assign pi_u_q[i] = word_q;
