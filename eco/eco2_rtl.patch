diff -ru a/rtl/register_port.v b/rtl/register_port.v
--- a/rtl/register_port.v
+++ b/rtl/register_port.v
@@ -43,7 +43,7 @@
     localparam [7:0] WAKE_CYCLES   = 8'h0E;
     localparam [7:0] FRAME_COUNT   = 8'h0F;
 
-    localparam [31:0] ID_VALUE = 32'h5052_0001;
+    localparam [31:0] ID_VALUE = 32'h5052_0002;
 
     // RESET
     wire cfg_reset;
@@ -90,7 +90,7 @@
 
     // CONFIGURATION REGISTERS
     reg        full_update;
-    reg [1:0]  irq_enable;
+    reg [2:0]  irq_enable;
     reg [10:0] window_x;
     reg [10:0] window_width;
     reg [12:0] window_y;
@@ -101,7 +101,7 @@
 
     always @(posedge clk_cfg) begin
         if (cfg_reset) begin
-            irq_enable    <= 2'd0;
+            irq_enable    <= 3'd0;
             window_x      <= 11'd0;
             window_width  <= 11'd1920;
             window_y      <= 13'd0;
@@ -109,7 +109,7 @@
             grant         <= 16'd0;
         end else if (write) begin
             case (request_index)
-                IRQ_ENABLE:    irq_enable    <= request_data[1:0];
+                IRQ_ENABLE:    irq_enable    <= request_data[2:0];
                 WINDOW_X:      window_x      <= request_data[10:0];
                 WINDOW_WIDTH:  window_width  <= request_data[10:0];
                 WINDOW_Y:      window_y      <= request_data[12:0];
@@ -221,19 +221,24 @@
 
     // INTERRUPT
     // A cause that arrives in the cycle of its clear stays set.
-    reg  [1:0] irq_status;
-    wire [1:0] irq_clear  = (write && request_index == IRQ_STATUS) ? request_data[1:0] : 2'b00;
+    reg  [2:0] irq_status;
+    wire [2:0] irq_clear  = (write && request_index == IRQ_STATUS) ? request_data[2:0] : 3'b000;
     // A snapshot also raises the pending cause when it turns this side's copy
     // of list_pending from 0 to 1, which after a reset of this side is the
     // only sign of a list the core flagged before.
     wire       pending_copy_rose = status_capture && status_data[0] && !list_pending;
-    wire [1:0] irq_cause  = status_capture ? {status_data[3], status_data[2] || pending_copy_rose} : 2'b00;
-    wire [1:0] irq_status_next = (irq_status & ~irq_clear) | irq_cause;
-    wire [1:0] irq_enable_next = (write && request_index == IRQ_ENABLE) ? request_data[1:0] : irq_enable;
+    // The frame cause: a snapshot that changes this side's copy of
+    // frame_count. The count advances at most once between two snapshots, so
+    // the copy changes exactly when bit 0 of the snapshot differs from it.
+    wire       frame_copy_changed = status_capture && (status_data[90] != frame_count[0]);
+    wire [2:0] irq_cause  = status_capture
+                          ? {frame_copy_changed, status_data[3], status_data[2] || pending_copy_rose} : 3'b000;
+    wire [2:0] irq_status_next = (irq_status & ~irq_clear) | irq_cause;
+    wire [2:0] irq_enable_next = (write && request_index == IRQ_ENABLE) ? request_data[2:0] : irq_enable;
 
     always @(posedge clk_cfg) begin
         if (cfg_reset) begin
-            irq_status <= 2'b00;
+            irq_status <= 3'b000;
             cfg_irq    <= 1'b0;
         end else begin
             irq_status <= irq_status_next;
@@ -248,8 +253,8 @@
         case (request_index)
             ID:            read_value = ID_VALUE;
             STATUS:        read_value = {29'd0, !pix_needs_synced, core_configured, list_pending};
-            IRQ_STATUS:    read_value = {30'd0, irq_status};
-            IRQ_ENABLE:    read_value = {30'd0, irq_enable};
+            IRQ_STATUS:    read_value = {29'd0, irq_status};
+            IRQ_ENABLE:    read_value = {29'd0, irq_enable};
             WINDOW_X:      read_value = {21'd0, window_x};
             WINDOW_WIDTH:  read_value = {21'd0, window_width};
             WINDOW_Y:      read_value = {19'd0, window_y};
