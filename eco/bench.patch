--- a/model/dlc_model.py
+++ b/model/dlc_model.py
@@ -174,7 +174,7 @@
 
 # REGISTERS
 
-ID_VALUE = 0x444C4302
+ID_VALUE = 0x444C4312
 
 ADDRESS = {
     "ID": 0x000,
--- a/tb/dlc_tb.sv
+++ b/tb/dlc_tb.sv
@@ -44,7 +44,7 @@
     localparam [11:0] ADDRESS_READ_PUSHES = 12'h058;
     localparam [11:0] ADDRESS_SYMBOLS     = 12'h05C;
 
-    localparam [31:0] IDENTIFIER    = 32'h444C4302;
+    localparam [31:0] IDENTIFIER    = 32'h444C4312;
     localparam [31:0] RESET_BAND    = 32'h0005846A;
     localparam [31:0] RESET_RELEASE = 32'd67456;
 
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -444,7 +444,7 @@
 
 def test_register_reset_values_and_widths():
     block = model.Block()
-    assert block.read(model.ADDRESS["ID"], 0, False) == 0x444C4302
+    assert block.read(model.ADDRESS["ID"], 0, False) == 0x444C4312
     assert block.read(model.ADDRESS["RELEASE"], 0, False) == 67456
     assert block.read(model.ADDRESS["PREFIX_LONG"], 0, False) == 176
     block.write(model.ADDRESS["RELEASE"], 0xFFFFFFFF)
--- a/tests/unit/control/tb_control.sv
+++ b/tests/unit/control/tb_control.sv
@@ -220,7 +220,7 @@
                 model_closed_before = 1'b1;
                 model_closed_number = model_filling;
                 word_prefix = model_filling_long ? model_active[122:114] : model_active[12:4];
-                word = {model_active[81:42], model_phase1, model_phase0, model_active[23:13], word_prefix, model_active[3:0]};
+                word = {model_active[81:42], model_phase1, model_phase0, model_active[23:13], word_prefix, model_active[3:1], model_active[0] | ~|model_active[3:1]};
                 if (model_filling_long)
                     long_closes = long_closes + 1;
                 expected_word[(queue_head + queue_count) % QUEUE_DEPTH] = word;
--- a/tests/unit/infra/tb_infra.sv
+++ b/tests/unit/infra/tb_infra.sv
@@ -338,7 +338,7 @@
         s_axil_rready = 1'b0;
 
         // RESET VALUES
-        check_register(12'h000, 32'h444C4302, "ID");
+        check_register(12'h000, 32'h444C4312, "ID");
         check_register(12'h004, 32'd0, "COMMIT reset");
         check_register(12'h010, 32'd11, "SIZE reset");
         check_register(12'h014, 32'd144, "PREFIX reset");
@@ -403,7 +403,7 @@
         axi_write(12'h03C, 32'hFFFF_FFFF, 4'b1111);
         check_register(12'h03C, 32'd0, "unlisted write ignored");
         axi_write(12'h000, 32'hFFFF_FFFF, 4'b1111);
-        check_register(12'h000, 32'h444C4302, "ID write ignored");
+        check_register(12'h000, 32'h444C4312, "ID write ignored");
         axi_write(12'h004, 32'h0000_0001, 4'b0010);
         check_register(12'h004, 32'd0, "COMMIT needs byte 0");
 
