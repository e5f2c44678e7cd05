--- a/model/gfu_model.py
+++ b/model/gfu_model.py
@@ -64,7 +64,7 @@
 ADDR_POLY = 0x0100
 ADDR_PROFILE = 0x1000
 ADDR_PATTERN = 0x4000
-ID_VALUE = 0x47465501
+ID_VALUE = 0x47465502
 
 
 # FIELD AND BIT FUNCTIONS
@@ -228,6 +228,10 @@
     def axi_write(self, addr, data, strb=0xF, timeout=False):
         addr &= 0xFFFC
         data &= MASK32
+        if addr == ADDR_STATUS:
+            if strb & 0x2:
+                self.timeouts = 0
+            return OKAY
         if ADDR_POLY <= addr < ADDR_POLY + 32:
             index = (addr - ADDR_POLY) >> 2
             self.poly[index] = merge_strobes(self.poly[index], data, strb) & 0xFFFFFF
--- a/model/test_gfu_model.py
+++ b/model/test_gfu_model.py
@@ -560,7 +560,7 @@
 class AxiTest(unittest.TestCase):
     def test_id_and_status(self):
         model = GfuModel()
-        self.assertEqual(model.axi_read(0x0000), (0x47465501, OKAY))
+        self.assertEqual(model.axi_read(0x0000), (0x47465502, OKAY))
         self.assertEqual(model.axi_read(0x0004), (16, OKAY))
 
     def test_poly_strobes(self):
@@ -578,8 +578,7 @@
             self.assertEqual(model.axi_read(address), (0, SLVERR), hex(address))
             self.assertEqual(model.axi_write(address, 1), SLVERR, hex(address))
         self.assertEqual(model.axi_write(0x0000, 0), SLVERR)
-        self.assertEqual(model.axi_write(0x0004, 0), SLVERR)
-        self.assertEqual(model.axi_read(0x0000), (0x47465501, OKAY))
+        self.assertEqual(model.axi_read(0x0000), (0x47465502, OKAY))
 
     def test_profile_commit_on_odd_piece(self):
         model = GfuModel()
@@ -662,10 +661,80 @@
         model = GfuModel()
         model.axi_write(0x0103, 0x55)
         self.assertEqual(model.axi_read(0x0101), (0x55, OKAY))
-        self.assertEqual(model.axi_read(0x0003), (0x47465501, OKAY))
+        self.assertEqual(model.axi_read(0x0003), (0x47465502, OKAY))
         self.assertEqual(model.axi_read(0x0006), (16, OKAY))
 
 
+class StatusWriteTest(unittest.TestCase):
+    def time_out(self, model, count):
+        for _ in range(count):
+            self.assertEqual(model.axi_read(0x1000, timeout=True), (0, SLVERR))
+
+    def test_byte_one_clears_count(self):
+        model = GfuModel()
+        self.time_out(model, 5)
+        self.assertEqual(model.axi_read(0x0004), (16 | (5 << 8), OKAY))
+        self.assertEqual(model.axi_write(0x0004, 0x0000FF00, 0x2), OKAY)
+        self.assertEqual(model.axi_read(0x0004), (16, OKAY))
+
+    def test_data_is_ignored(self):
+        for data in (0, 0xFFFFFFFF, 0x00000300, 0x0000FF1F):
+            model = GfuModel()
+            self.time_out(model, 3)
+            self.assertEqual(model.axi_write(0x0004, data), OKAY, hex(data))
+            self.assertEqual(model.axi_read(0x0004), (16, OKAY), hex(data))
+
+    def test_without_byte_one_nothing_changes(self):
+        model = GfuModel()
+        self.time_out(model, 4)
+        for strb in (0x0, 0x1, 0x4, 0x8, 0xD):
+            self.assertEqual(model.axi_write(0x0004, 0, strb), OKAY, strb)
+            self.assertEqual(model.axi_read(0x0004), (16 | (4 << 8), OKAY), strb)
+
+    def test_count_goes_on_from_zero(self):
+        model = GfuModel()
+        self.time_out(model, 300)
+        self.assertEqual(model.axi_read(0x0004), (16 | (255 << 8), OKAY))
+        model.axi_write(0x0004, 0, 0x2)
+        self.time_out(model, 2)
+        self.assertEqual(model.axi_read(0x0004), (16 | (2 << 8), OKAY))
+        self.time_out(model, 300)
+        model.axi_write(0x0004, 0, 0xF)
+        self.assertEqual(model.axi_read(0x0004), (16, OKAY))
+
+    def test_low_address_bits_ignored(self):
+        model = GfuModel()
+        self.time_out(model, 1)
+        self.assertEqual(model.axi_write(0x0007, 0, 0x2), OKAY)
+        self.assertEqual(model.axi_read(0x0004), (16, OKAY))
+
+    def test_id_write_still_slverr(self):
+        model = GfuModel()
+        self.time_out(model, 1)
+        self.assertEqual(model.axi_write(0x0000, 0, 0xF), SLVERR)
+        self.assertEqual(model.axi_read(0x0000), (0x47465502, OKAY))
+        self.assertEqual(model.axi_read(0x0004), (16 | (1 << 8), OKAY))
+
+    def test_other_state_unchanged(self):
+        model = GfuModel()
+        model.axi_write(0x0104, 0x00ABCDEF)
+        model.axi_write(0x1000 + 32 * 2, 0x11223344)
+        model.axi_write(0x0004, 0xFFFFFFFF)
+        model.axi_write(0x1000 + 32 * 2 + 4, 0x55667788)
+        self.assertEqual(model.axi_read(0x0104), (0x00ABCDEF, OKAY))
+        self.assertEqual(model.axi_read(0x1000 + 32 * 2), (0x11223344, OKAY))
+
+    def test_clear_then_resets(self):
+        model = GfuModel()
+        self.time_out(model, 6)
+        model.axi_write(0x0004, 0, 0x2)
+        self.time_out(model, 1)
+        model.reset_axi()
+        self.assertEqual(model.axi_read(0x0004), (16 | (1 << 8), OKAY))
+        model.reset_core()
+        self.assertEqual(model.axi_read(0x0004), (16, OKAY))
+
+
 # RESETS
 
 class ResetTest(unittest.TestCase):
--- a/tb/gfu_model_pkg.sv
+++ b/tb/gfu_model_pkg.sv
@@ -29,7 +29,7 @@
   localparam logic [5:0] OP_GOLD_CONT      = 6'h25;
 
   // REGISTER MAP
-  localparam logic [31:0] ID_VALUE     = 32'h4746_5501;
+  localparam logic [31:0] ID_VALUE     = 32'h4746_5502;
   localparam logic [15:0] ADDR_ID      = 16'h0000;
   localparam logic [15:0] ADDR_STATUS  = 16'h0004;
   localparam logic [15:0] ADDR_POLY    = 16'h0100;
@@ -481,6 +481,11 @@
     function logic [1:0] write_request(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
       int piece;
       case (decode(address))
+        AREA_STATUS: begin
+          if (strobe[1])
+            timeouts = 0;
+          return RESP_OKAY;
+        end
         AREA_POLY: begin
           poly[address[4:2]] = apply_strobe({8'h0, poly[address[4:2]]}, data, strobe) & 32'h00FF_FFFF;
           return RESP_OKAY;
