--- a/model/gfu_model.py
+++ b/model/gfu_model.py
@@ -64,7 +64,8 @@
 ADDR_POLY = 0x0100
 ADDR_PROFILE = 0x1000
 ADDR_PATTERN = 0x4000
-ID_VALUE = 0x47465502
+ID_VALUE = 0x47465503
+POLY0_RESET = 0x001D100B
 
 
 # FIELD AND BIT FUNCTIONS
@@ -214,7 +215,7 @@
     # RESETS
 
     def reset_core(self):
-        self.poly = [0] * 8
+        self.poly = [POLY0_RESET] + [0] * 7
         self.context = [None] * 64
         # One state per stream, since the two copies and their live-value table cannot be seen at any port.
         self.stream = [None] * 256
--- a/model/test_gfu_model.py
+++ b/model/test_gfu_model.py
@@ -372,9 +372,11 @@
         self.assertEqual(model.op(gfu.GF16_MUL, a=0x8000, b=0x0002, poly_sel=1), 0x100B)
 
     def test_zero_polynomial_keeps_low_product(self):
-        # After reset every polynomial is 0, so the modulus is x^16 alone.
+        # After reset POLY 1 to 7 are 0, so the modulus is x^16 alone.
         model = GfuModel()
-        self.assertEqual(model.op(gfu.GF16_MUL, a=0x8001, b=0x0003), 0x8003)
+        self.assertEqual(model.op(gfu.GF16_MUL, a=0x8001, b=0x0003, poly_sel=1), 0x8003)
+        model.axi_write(0x0100, 0)
+        self.assertEqual(model.op(gfu.GF16_MUL, a=0x8001, b=0x0003, poly_sel=0), 0x8003)
 
     def test_profile_forms(self):
         powers, logs = power_table(16, 0x100B)
@@ -410,10 +412,11 @@
 # SYNDROME
 
 class SyndromeTest(unittest.TestCase):
-    def run_codeword(self, width, poly_low, start, step):
+    def run_codeword(self, width, poly_low, start, step, load_poly=True):
         powers, logs = power_table(width, poly_low)
         model = GfuModel()
-        model.axi_write(0x0100, poly_low if width == 16 else poly_low << 16)
+        if load_poly:
+            model.axi_write(0x0100, poly_low if width == 16 else poly_low << 16)
         generator = random.Random(width)
         symbols_per_lane = 1 if width == 16 else 2
         roots = [powers[lane + 1] for lane in range(16 * symbols_per_lane)]
@@ -447,6 +450,10 @@
     def test_horner_gf8(self):
         self.run_codeword(8, 0x1D, gfu.GF8_SYN_START, gfu.GF8_SYN)
 
+    def test_horner_on_poly0_reset_value(self):
+        self.run_codeword(16, 0x100B, gfu.GF16_SYN_START, gfu.GF16_SYN, load_poly=False)
+        self.run_codeword(8, 0x1D, gfu.GF8_SYN_START, gfu.GF8_SYN, load_poly=False)
+
     def test_start_writes_context(self):
         model = GfuModel()
         load_profile(model, 0, [1] * 16)
@@ -560,7 +567,7 @@
 class AxiTest(unittest.TestCase):
     def test_id_and_status(self):
         model = GfuModel()
-        self.assertEqual(model.axi_read(0x0000), (0x47465502, OKAY))
+        self.assertEqual(model.axi_read(0x0000), (0x47465503, OKAY))
         self.assertEqual(model.axi_read(0x0004), (16, OKAY))
 
     def test_poly_strobes(self):
@@ -578,7 +585,7 @@
             self.assertEqual(model.axi_read(address), (0, SLVERR), hex(address))
             self.assertEqual(model.axi_write(address, 1), SLVERR, hex(address))
         self.assertEqual(model.axi_write(0x0000, 0), SLVERR)
-        self.assertEqual(model.axi_read(0x0000), (0x47465502, OKAY))
+        self.assertEqual(model.axi_read(0x0000), (0x47465503, OKAY))
 
     def test_profile_commit_on_odd_piece(self):
         model = GfuModel()
@@ -661,7 +668,7 @@
         model = GfuModel()
         model.axi_write(0x0103, 0x55)
         self.assertEqual(model.axi_read(0x0101), (0x55, OKAY))
-        self.assertEqual(model.axi_read(0x0003), (0x47465502, OKAY))
+        self.assertEqual(model.axi_read(0x0003), (0x47465503, OKAY))
         self.assertEqual(model.axi_read(0x0006), (16, OKAY))
 
 
@@ -712,7 +719,7 @@
         model = GfuModel()
         self.time_out(model, 1)
         self.assertEqual(model.axi_write(0x0000, 0, 0xF), SLVERR)
-        self.assertEqual(model.axi_read(0x0000), (0x47465502, OKAY))
+        self.assertEqual(model.axi_read(0x0000), (0x47465503, OKAY))
         self.assertEqual(model.axi_read(0x0004), (16 | (1 << 8), OKAY))
 
     def test_other_state_unchanged(self):
@@ -735,6 +742,73 @@
         self.assertEqual(model.axi_read(0x0004), (16, OKAY))
 
 
+class Poly0ResetTest(unittest.TestCase):
+    def test_values_after_core_reset(self):
+        model = GfuModel()
+        self.assertEqual(model.axi_read(0x0100), (0x001D100B, OKAY))
+        for index in range(1, 8):
+            self.assertEqual(model.axi_read(0x0100 + 4 * index), (0, OKAY), index)
+
+    def test_reset_value_fields(self):
+        powers16, logs16 = power_table(16, 0x100B)
+        powers8, logs8 = power_table(8, 0x1D)
+        model = GfuModel()
+        self.assertEqual(model.op(gfu.GF16_MUL, a=0x8000, b=0x0002), 0x100B)
+        self.assertEqual(model.op(gfu.GF8_MUL, a=0x80, b=0x02), 0x1D)
+        generator = random.Random(2)
+        a = generator.getrandbits(256)
+        b = generator.getrandbits(256)
+        lanes = [table_mul(x, y, powers16, logs16) for x, y in zip(lanes_of(a), lanes_of(b))]
+        self.assertEqual(model.op(gfu.GF16_MUL, a=a, b=b), from_lanes(lanes))
+        result = model.op(gfu.GF8_MUL, a=a, b=b)
+        for byte in range(32):
+            x = (a >> (8 * byte)) & 0xFF
+            y = (b >> (8 * byte)) & 0xFF
+            self.assertEqual((result >> (8 * byte)) & 0xFF, table_mul(x, y, powers8, logs8), byte)
+
+    def test_core_reset_restores_defaults(self):
+        model = GfuModel()
+        model.axi_write(0x0100, 0x001B002B)
+        model.axi_write(0x0104, 0x00FFFFFF)
+        self.assertEqual(model.axi_read(0x0100), (0x001B002B, OKAY))
+        self.assertEqual(model.op(gfu.GF16_MUL, a=0x8000, b=0x0002), 0x002B)
+        model.reset_core()
+        self.assertEqual(model.axi_read(0x0100), (0x001D100B, OKAY))
+        self.assertEqual(model.axi_read(0x0104), (0, OKAY))
+        self.assertEqual(model.op(gfu.GF16_MUL, a=0x8000, b=0x0002), 0x100B)
+
+    def test_axi_reset_keeps_written_poly0(self):
+        model = GfuModel()
+        model.reset_axi()
+        self.assertEqual(model.axi_read(0x0100), (0x001D100B, OKAY))
+        model.axi_write(0x0100, 0x00C0FFEE)
+        model.reset_axi()
+        self.assertEqual(model.axi_read(0x0100), (0x00C0FFEE, OKAY))
+        self.assertEqual(model.op(gfu.GF8_MUL, a=0x80, b=0x02), 0xC0)
+
+    def test_strobed_write_merges_with_reset_value(self):
+        model = GfuModel()
+        model.axi_write(0x0100, 0x00FFFFFF)
+        model.reset_core()
+        self.assertEqual(model.axi_write(0x0100, 0xAABBCCDD, 0x2), OKAY)
+        self.assertEqual(model.axi_read(0x0100), (0x001DCC0B, OKAY))
+        model.reset_core()
+        model.axi_write(0x0100, 0xAABBCCDD, 0x5)
+        self.assertEqual(model.axi_read(0x0100), (0x00BB10DD, OKAY))
+        model.reset_core()
+        model.axi_write(0x0100, 0xAABBCCDD, 0x8)
+        self.assertEqual(model.axi_read(0x0100), (0x001D100B, OKAY))
+        model.axi_write(0x0100, 0xAABBCCDD, 0x0)
+        self.assertEqual(model.axi_read(0x0100), (0x001D100B, OKAY))
+
+    def test_id(self):
+        model = GfuModel()
+        self.assertEqual(model.axi_read(0x0000), (0x47465503, OKAY))
+        model.reset_core()
+        model.reset_axi()
+        self.assertEqual(model.axi_read(0x0002), (0x47465503, OKAY))
+
+
 # RESETS
 
 class ResetTest(unittest.TestCase):
--- a/tb/gfu_model_pkg.sv
+++ b/tb/gfu_model_pkg.sv
@@ -29,7 +29,8 @@
   localparam logic [5:0] OP_GOLD_CONT      = 6'h25;
 
   // REGISTER MAP
-  localparam logic [31:0] ID_VALUE     = 32'h4746_5502;
+  localparam logic [31:0] ID_VALUE     = 32'h4746_5503;
+  localparam logic [23:0] POLY0_RESET  = 24'h1D_100B;
   localparam logic [15:0] ADDR_ID      = 16'h0000;
   localparam logic [15:0] ADDR_STATUS  = 16'h0004;
   localparam logic [15:0] ADDR_POLY    = 16'h0100;
@@ -279,7 +280,8 @@
     int            timeouts;
 
     function new();
-      for (int i = 0; i < 8; i++)
+      poly[0] = POLY0_RESET;
+      for (int i = 1; i < 8; i++)
         poly[i] = '0;
       for (int i = 0; i < 256; i++) begin
         profile[i] = '0;
@@ -299,7 +301,8 @@
     endfunction
 
     function void core_reset();
-      for (int i = 0; i < 8; i++)
+      poly[0] = POLY0_RESET;
+      for (int i = 1; i < 8; i++)
         poly[i] = '0;
       for (int i = 0; i < 64; i++)
         syndrome_known[i] = 0;
