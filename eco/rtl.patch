--- a/dlc_regs.v
+++ b/dlc_regs.v
@@ -56,7 +56,10 @@
     localparam [9:0] ADDRESS_SYMBOLS     = 10'h017;
 
     // RESET VALUES
-    localparam [31:0] IDENTIFIER        = 32'h444C4302;
+    localparam [23:0] BLOCK_IDENTIFIER  = 24'h444C43;  // "DLC"
+    localparam [3:0]  METAL_REVISION    = 4'd1;
+    localparam [3:0]  BASE_VERSION      = 4'd2;
+    localparam [31:0] IDENTIFIER        = {BLOCK_IDENTIFIER, METAL_REVISION, BASE_VERSION};
     localparam [3:0]  RESET_SIZE        = 4'd11;
     localparam [8:0]  RESET_PREFIX      = 9'd144;
     localparam [10:0] RESET_SCALING     = 11'h7FF;
