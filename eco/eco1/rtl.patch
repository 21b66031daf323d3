diff -ru a/rtl/acq_capture.sv b/rtl/acq_capture.sv
--- a/rtl/acq_capture.sv
+++ b/rtl/acq_capture.sv
@@ -19,6 +19,7 @@
   input  logic [23:0] doppler_step,
   input  logic [5:0]  last_bin,
   input  logic [15:0] threshold,
+  input  logic [1:0]  records,
 
   input  logic        drop_pending,
   output logic        drop_valid,
@@ -35,7 +36,8 @@
   input  logic        take,
   input  logic        release_bank,
   input  logic        search_bank,
-  output snapshot_t   snapshot [2]
+  output snapshot_t   snapshot [2],
+  output logic [1:0]  snapshot_records [2]
 );
 
   typedef enum logic [1:0] {
@@ -186,13 +188,16 @@
       .gated_clk   (snapshot_clk)
     );
 
-    snapshot_t kept;
+    snapshot_t  kept;
+    logic [1:0] kept_records;
 
     always_ff @(posedge snapshot_clk) begin
       kept <= current;
+      kept_records <= records;
     end
 
     assign snapshot[bank] = kept;
+    assign snapshot_records[bank] = kept_records;
   end
 
   // Invariants
diff -ru a/rtl/acq_config.sv b/rtl/acq_config.sv
--- a/rtl/acq_config.sv
+++ b/rtl/acq_config.sv
@@ -20,7 +20,8 @@
   output logic [23:0] doppler_start,
   output logic [23:0] doppler_step,
   output logic [5:0]  last_bin,
-  output logic [15:0] threshold
+  output logic [15:0] threshold,
+  output logic [1:0]  records
 );
 
   localparam logic [47:0] HEADER = 48'h8080_8080_8080;
@@ -148,8 +149,10 @@
   always_ff @(posedge threshold_clk) begin
     if (rst) begin
       threshold <= 16'h0800;
+      records <= 2'd0;
     end else begin
       threshold <= word[15:0];
+      records <= word[17:16];
     end
   end
 
diff -ru a/rtl/acq_handoff.sv b/rtl/acq_handoff.sv
--- a/rtl/acq_handoff.sv
+++ b/rtl/acq_handoff.sv
@@ -99,6 +99,21 @@
     end
   end
 
+  // Ready seen
+  // A dropped record leaves its slot only after tracking has been ready for
+  // a cycle, so that drops during a stall are counted into it instead of
+  // starting records of their own. The register keeps hof_ready, which
+  // arrives late, off the slot's logic.
+  logic ready_seen;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      ready_seen <= 1'b0;
+    end else begin
+      ready_seen <= hof_ready;
+    end
+  end
+
   // Next record for the output
   logic        skid_valid;
   logic [63:0] skid_data;
@@ -109,7 +124,7 @@
   assign dropped_record = {slot_tag, 2'd0, 1'b0, 1'b1, 1'b1, 8'd0, 11'd0, 2'd0, 6'd0,
                            16'd0, slot_count};
 
-  assign forward_valid = ~skid_valid & (slot_valid | (queue_count != 3'd0));
+  assign forward_valid = ~skid_valid & (slot_valid ? ready_seen : (queue_count != 3'd0));
   assign forward_data  = slot_valid ? dropped_record : queue_data[queue_head];
   assign slot_unload   = forward_valid & slot_valid;
   assign queue_pop     = forward_valid & ~slot_valid;
diff -ru a/rtl/acq_search_control.sv b/rtl/acq_search_control.sv
--- a/rtl/acq_search_control.sv
+++ b/rtl/acq_search_control.sv
@@ -15,6 +15,7 @@
   output logic        release_bank,
   output logic        search_bank,
   input  snapshot_t   snapshot [2],
+  input  logic [1:0]  snapshot_records [2],
 
   output logic        preload_start,
   output logic [12:0] preload_seed_a,
@@ -37,6 +38,7 @@
 
   output logic [7:0]  search_tag,
   output logic [15:0] search_threshold,
+  output logic [1:0]  search_records,
   input  logic        scan_done
 );
 
@@ -109,6 +111,7 @@
       search_bank <= ready_bank;
       search_tag <= snapshot[ready_bank].tag;
       search_threshold <= snapshot[ready_bank].threshold;
+      search_records <= snapshot_records[ready_bank];
     end
   end
 
diff -ru a/rtl/acq_threshold.sv b/rtl/acq_threshold.sv
--- a/rtl/acq_threshold.sv
+++ b/rtl/acq_threshold.sv
@@ -1,8 +1,9 @@
 // Threshold unit. After a search we read the tally once, one phase per cycle
 // from 0 to 2047, adding up every energy and keeping the four largest local
 // maxima in rank order. The mean then gives the bar, threshold times mean
-// over 256, and every kept maximum above it leaves as a hand-off record, best
-// first. If even the best one misses, it leaves alone with detection clear.
+// over 256, and every kept maximum above it, up to the search's RECORDS,
+// leaves as a hand-off record, best first. If even the best one misses, it
+// leaves alone with detection clear.
 module acq_threshold (
   input  logic        clk,
   input  logic        rst,
@@ -10,6 +11,7 @@
   input  logic        scan_start,
   input  logic [7:0]  search_tag,
   input  logic [15:0] search_threshold,
+  input  logic [1:0]  search_records,
 
   output logic        scan_read,
   output logic [10:0] scan_phase,
@@ -381,6 +383,7 @@
   logic        bar_reachable;
   logic [23:0] bar;
   logic [3:0]  detect;
+  logic [3:0]  allowed;
 
   always_ff @(posedge clk) begin
     if (state == BAR) begin
@@ -389,10 +392,17 @@
     end
   end
 
+  // RECORDS of 0 allows all four ranks.
+  always_comb begin
+    for (int k = 0; k < 4; k++) begin
+      allowed[k] = (search_records == 2'd0) | (3'(k) < {1'b0, search_records});
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (state == JUDGE) begin
       for (int k = 0; k < 4; k++) begin
-        detect[k] <= slot_valid[k] & bar_reachable & (slot_energy[k] > bar);
+        detect[k] <= slot_valid[k] & bar_reachable & (slot_energy[k] > bar) & allowed[k];
       end
     end
   end
diff -ru a/rtl/acq_top.sv b/rtl/acq_top.sv
--- a/rtl/acq_top.sv
+++ b/rtl/acq_top.sv
@@ -59,6 +59,7 @@
   logic [23:0] doppler_step;
   logic [5:0]  last_bin;
   logic [15:0] threshold;
+  logic [1:0]  records;
 
   acq_config u_config (
     .clk           (clk),
@@ -74,7 +75,8 @@
     .doppler_start (doppler_start),
     .doppler_step  (doppler_step),
     .last_bin      (last_bin),
-    .threshold     (threshold)
+    .threshold     (threshold),
+    .records       (records)
   );
 
   // Capture
@@ -92,6 +94,7 @@
   logic        release_bank;
   logic        search_bank;
   snapshot_t   snapshot [2];
+  logic [1:0]  snapshot_records [2];
 
   acq_capture u_capture (
     .clk           (clk),
@@ -106,6 +109,7 @@
     .doppler_step  (doppler_step),
     .last_bin      (last_bin),
     .threshold     (threshold),
+    .records       (records),
     .drop_pending  (drop_pending),
     .drop_valid    (drop_valid),
     .drop_tag      (drop_tag),
@@ -119,7 +123,8 @@
     .take          (take),
     .release_bank  (release_bank),
     .search_bank   (search_bank),
-    .snapshot      (snapshot)
+    .snapshot      (snapshot),
+    .snapshot_records (snapshot_records)
   );
 
   // Search control
@@ -141,6 +146,7 @@
   logic        collect_last;
   logic [7:0]  search_tag;
   logic [15:0] search_threshold;
+  logic [1:0]  search_records;
   logic        scan_done;
 
   acq_search_control u_search_control (
@@ -152,6 +158,7 @@
     .release_bank      (release_bank),
     .search_bank       (search_bank),
     .snapshot          (snapshot),
+    .snapshot_records  (snapshot_records),
     .preload_start     (preload_start),
     .preload_seed_a    (preload_seed_a),
     .preload_seed_b    (preload_seed_b),
@@ -170,6 +177,7 @@
     .collect_last      (collect_last),
     .search_tag        (search_tag),
     .search_threshold  (search_threshold),
+    .search_records    (search_records),
     .scan_done         (scan_done)
   );
 
@@ -471,6 +479,7 @@
     .scan_start       (scan_start),
     .search_tag       (search_tag),
     .search_threshold (search_threshold),
+    .search_records   (search_records),
     .scan_read        (scan_read),
     .scan_phase       (scan_phase),
     .scan_data_valid  (scan_data_valid),
