diff -ru a/rtl/replay_compressor.v b/rtl/replay_compressor.v
--- a/rtl/replay_compressor.v
+++ b/rtl/replay_compressor.v
@@ -250,7 +250,7 @@
         .wake_cycles                (wake_cycles),
         .full_update                (full_update),
         .frame_abort                (frame_abort),
-        .list_rects                 (list_rects),
+        .coded_rects                (list_rects),
         .list_rate                  (list_rate),
         .list_number                (list_number),
         .list_grant                 (list_grant),
diff -ru a/rtl/scheduler_rows.v b/rtl/scheduler_rows.v
--- a/rtl/scheduler_rows.v
+++ b/rtl/scheduler_rows.v
@@ -4,6 +4,7 @@
     input  wire         reset,
     input  wire         clear,
     input  wire         frame_start,
+    input  wire         record_clear,
     input  wire         row_accept,
     input  wire [5:0]   row_index,
     input  wire [29:0]  row_mask,
@@ -46,6 +47,10 @@
 
     wire [4:0] run_c1 = run_after - 5'd1;
 
+    // A row of a late frame may be reported while the redo runs; its runs
+    // then go first and the redo waits.
+    wire runs_idle = !row_accept && work_mask == 30'd0;
+
     // ABANDONED ROWS
     reg [127:0] abandoned;   // bit 2r+h
 
@@ -91,10 +96,13 @@
     wire [4:0] redo_c0 = (match_c0 < half_lo) ? half_lo : match_c0;
     wire [4:0] redo_c1 = (match_c1 > half_hi) ? half_hi : match_c1;
 
-    // A redo only follows a frame start, which clears these bits, so they
-    // need neither the reset nor the clear.
+    // The record is kept through a late frame start for the redo that is
+    // still to come, and cleared once that redo has read it. A redo only
+    // follows a frame start, so the bits need neither the reset nor the clear.
+    wire redo_end = redo_active && redo_slot == 7'd127 && (redo_match == 8'd0 || (runs_idle && piece_free && redo_last));
+
     always @(posedge clk) begin
-        if (frame_start)
+        if (record_clear || redo_end)
             abandoned <= 128'd0;
         else begin
             if (abandon_accept_0)
@@ -136,7 +144,7 @@
                 redo_active <= 1'b1;
                 redo_slot <= 7'd0;
                 redo_done <= 8'd0;
-            end else if (redo_active) begin
+            end else if (redo_active && runs_idle) begin
                 if (redo_match == 8'd0 || (piece_free && redo_last)) begin
                     if (redo_match != 8'd0) begin
                         piece_valid <= 1'b1;
diff -ru a/rtl/scheduler_select.v b/rtl/scheduler_select.v
--- a/rtl/scheduler_select.v
+++ b/rtl/scheduler_select.v
@@ -522,7 +522,7 @@
 
                 default: begin
                     if (!piece_valid && list_idle) begin
-                        next_rate <= rate;
+                        next_rate <= (count != 4'd0) ? rate : 8'd0;
                         next_grant <= sample_grant;
                         if (count != 4'd0)
                             next_number <= next_number + 8'd1;
diff -ru a/rtl/update_scheduler.v b/rtl/update_scheduler.v
--- a/rtl/update_scheduler.v
+++ b/rtl/update_scheduler.v
@@ -34,7 +34,7 @@
     // SIGNATURES AND ACTIVE LIST
     output reg          full_update,
     output reg          frame_abort,
-    output reg  [183:0] list_rects,
+    output wire [183:0] coded_rects,
     output reg  [7:0]   list_rate,
     output reg  [7:0]   list_number,
     output reg  [15:0]  list_grant,
@@ -99,6 +99,13 @@
     wire done_accept = frame_done && in_frame && !reset_seen;
     wire abandon_window = (in_frame || phase == P_ROWS || phase == P_DRAIN) && !frame_abort && !reset_seen;
 
+    // LATE FRAME
+    // A frame that starts before the end-of-frame work is done codes nothing,
+    // but the redo still reads the list that the ended frame coded, so that
+    // list stays and only its valid bits are hidden from the encoders.
+    reg  list_silent;
+    wire frame_on_time = phase == P_IDLE && !apply_geometry;
+
     // LATE LIST
     // A frame start clears the next list once it has been taken, so a list
     // found there at the end of a frame was selected after that frame began
@@ -201,24 +208,38 @@
 
     // ACTIVE LIST
     // Rectangle fields are only read under their valid bits.
+    reg [183:0] list_rects;
+
     integer k;
     always @(posedge clk) begin
         if (reset) begin
             for (k = 0; k < 8; k = k + 1)
                 list_rects[23*k+22] <= 1'b0;
+            list_silent <= 1'b0;
             list_rate <= 8'd0;
             list_number <= 8'd0;
             list_grant <= 16'd0;
         end else if (frame_start_read) begin
-            // A frame that starts before the selection has finished codes
-            // nothing; the selection's list waits for the following frame.
-            list_rects <= (phase == P_IDLE && !apply_geometry) ? next_rects : 184'd0;
+            if (frame_on_time)
+                list_rects <= next_rects;
+            else if (apply_geometry)
+                for (k = 0; k < 8; k = k + 1)
+                    list_rects[23*k+22] <= 1'b0;
+            list_silent <= !frame_on_time && !apply_geometry;
             list_rate <= next_rate;
             list_number <= next_number;
             list_grant <= next_grant;
         end
     end
 
+    genvar slot;
+    generate
+        for (slot = 0; slot < 8; slot = slot + 1) begin : g_coded
+            assign coded_rects[23*slot+22] = list_rects[23*slot+22] && !list_silent;
+            assign coded_rects[23*slot+21 -: 22] = list_rects[23*slot+21 -: 22];
+        end
+    endgenerate
+
     // ACTIVITY
     always @(posedge clk) begin
         if (reset)
@@ -252,6 +273,7 @@
         .reset            (reset),
         .clear            (reset_seen || apply_geometry),
         .frame_start      (frame_accept),
+        .record_clear     (frame_accept && frame_on_time),
         .row_accept       (row_accept),
         .row_index        (row_index),
         .row_mask         (row_mask),
