diff --git a/rtl/ifc.sv b/rtl/ifc.sv
index c7d6744..53aa9fe 100644
--- a/rtl/ifc.sv
+++ b/rtl/ifc.sv
@@ -109,6 +109,7 @@ module ifc
   logic [15:0] frames_dropped;
   logic [15:0] underrun_count;
   logic [15:0] overflow_count;
+  logic        overflow_seen;
 
   // framer to transform
   logic        window_valid;
@@ -198,7 +199,8 @@ module ifc
     .frames_sent(frames_sent),
     .frames_dropped(frames_dropped),
     .underrun_count(underrun_count),
-    .overflow_count(overflow_count)
+    .overflow_count(overflow_count),
+    .overflow_seen(overflow_seen)
   );
 
   ifc_framer u_framer (
@@ -289,6 +291,7 @@ module ifc
     .record_read_valid(record_read_valid),
     .record_read_data(record_read_data),
     .overflow_count(overflow_count),
+    .overflow_seen(overflow_seen),
     .busy(spans_busy)
   );
 
diff --git a/rtl/ifc_regs.sv b/rtl/ifc_regs.sv
index 48c3229..71c6af2 100644
--- a/rtl/ifc_regs.sv
+++ b/rtl/ifc_regs.sv
@@ -35,10 +35,11 @@ module ifc_regs
   input  logic [15:0] frames_sent,
   input  logic [15:0] frames_dropped,
   input  logic [15:0] underrun_count,
-  input  logic [15:0] overflow_count
+  input  logic [15:0] overflow_count,
+  input  logic        overflow_seen
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4946_4302;
+  localparam logic [31:0] BLOCK_ID = 32'h4946_4303;
   localparam logic [6:0] THRESHOLD_PAGE = REG_THRESHOLD_BASE[15:9];
 
   // adoption after a core reset
@@ -93,7 +94,7 @@ module ifc_regs
     case (request_address)
       REG_ID: read_value = BLOCK_ID;
       REG_CONTROL: read_value[1:0] = {parity_enable, enable};
-      REG_STATUS: read_value[1:0] = {draining, datapath_clock_enable};
+      REG_STATUS: read_value[2:0] = {overflow_seen, draining, datapath_clock_enable};
       REG_STREAM_ID: read_value = stream_id;
       REG_SCALE: read_value[8:0] = scale_schedule;
       REG_DETECT: read_value = {13'd0, hysteresis, 4'd0, threshold_shift, 4'd0, smoothing};
diff --git a/rtl/ifc_spans.sv b/rtl/ifc_spans.sv
index c34c0b4..7abaaf5 100644
--- a/rtl/ifc_spans.sv
+++ b/rtl/ifc_spans.sv
@@ -22,6 +22,7 @@ module ifc_spans
   output logic        record_read_valid,
   output logic [63:0] record_read_data,
   output logic [15:0] overflow_count,
+  output logic        overflow_seen,
   output logic        busy
 );
 
@@ -404,6 +405,18 @@ module ifc_spans
     end
   end
 
+  // overflow seen since the last core reset or restart (metal change 1); a frame counted in the cycle of a
+  // restart sets it
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      overflow_seen <= 1'b0;
+    end else if (bin_valid & bin_last & bin_overflow) begin
+      overflow_seen <= 1'b1;
+    end else if (restart) begin
+      overflow_seen <= 1'b0;
+    end
+  end
+
   assign busy = scan_busy | valid_1 | valid_2 | walk_pending | walk_active | record_pending | record_finish | record_ready |
                 read_taken;
 
