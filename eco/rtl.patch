--- a/dlc_control.v
+++ b/dlc_control.v
@@ -104,7 +104,8 @@
 
     wire [154:0] in_force = load ? bank_sampled : active;
 
-    wire [3:0]  log2_size      = in_force[3:0];
+    // SIZE 0 is taken as 1, so that every symbol has a last pair at the egress.
+    wire [3:0]  log2_size      = {in_force[3:1], in_force[0] | ~|in_force[3:1]};
     wire [8:0]  prefix         = in_force[12:4];
     wire [10:0] scaling        = in_force[23:13];
     wire [17:0] release_cycles = in_force[41:24];
--- a/dlc_egress.v
+++ b/dlc_egress.v
@@ -189,6 +189,11 @@
 
     assign fifo_write = enable & in_valid;
 
+    // A prefix of N samples or more is not complete at the symbol's last
+    // sample, so that symbol ends without a replay. Its replay would wait
+    // for prefix words that are never written.
+    wire        replay_ready = has_prefix & (~pair_prefix | (pair_index[7:0] == prefix_last));
+
     // Drops do not wait for the port, so the read side also runs while no
     // replay is being sent.
     dlc_clock_gate u_fifo_gate (
@@ -206,7 +211,7 @@
         .gate_test        (gate_test),
         .write            (fifo_write),
         .write_data       (in_data),
-        .write_tag        ({sample_last & has_prefix, sample_last & ~has_prefix, in_first, in_axc, in_first & input_late}),
+        .write_tag        ({sample_last & replay_ready, sample_last & ~replay_ready, in_first, in_axc, in_first & input_late}),
         .read             (fifo_pop),
         .read_data        (head_data),
         .read_tag         (fifo_head_tag),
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
