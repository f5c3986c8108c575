diff --git a/rtl/ifc_regs.sv b/rtl/ifc_regs.sv
index 1c524cd..0cac20f 100644
--- a/rtl/ifc_regs.sv
+++ b/rtl/ifc_regs.sv
@@ -40,7 +40,7 @@ module ifc_regs
   input  logic        overflow_seen
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4946_4305;
+  localparam logic [31:0] BLOCK_ID = 32'h4946_4306;
   localparam logic [6:0] THRESHOLD_PAGE = REG_THRESHOLD_BASE[15:9];
 
   // adoption after a core reset
diff --git a/tb/ifc_tb_pkg.sv b/tb/ifc_tb_pkg.sv
index 8eb3b15..45cf68b 100644
--- a/tb/ifc_tb_pkg.sv
+++ b/tb/ifc_tb_pkg.sv
@@ -22,7 +22,7 @@ package ifc_tb_pkg;
   localparam logic [15:0] ADDRESS_OVERFLOWS = 16'h0009;
   localparam logic [15:0] ADDRESS_THRESHOLD = 16'h1000;
 
-  localparam logic [31:0] ID_VALUE = 32'h49464305;
+  localparam logic [31:0] ID_VALUE = 32'h49464306;
   localparam logic [8:0] SCALE_RESET = 9'h1ff;
   localparam logic [31:0] DETECT_RESET = 32'h00010004;
   localparam logic [31:0] DETECT_MASK = 32'h00070f0f;
