--- a/rtl/gfu_poly.sv
+++ b/rtl/gfu_poly.sv
@@ -21,11 +21,17 @@
 
   // POLYNOMIAL REGISTERS
 
+  // POLY 0 starts as the usual Reed-Solomon fields, x^8+x^4+x^3+x^2+1 in
+  // [23:16] and x^16+x^12+x^3+x+1 in [15:0], so that boot code can decode
+  // before the driver loads the polynomials.
+  localparam logic [23:0] POLY0_RESET = 24'h1D100B;
+
   logic [23:0] poly [8];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      for (int p = 0; p < 8; p++) begin
+      poly[0] <= POLY0_RESET;
+      for (int p = 1; p < 8; p++) begin
         poly[p] <= '0;
       end
     end else if (poly_we) begin
--- a/rtl/gfu_regs.sv
+++ b/rtl/gfu_regs.sv
@@ -36,7 +36,7 @@
   input  logic [31:0]  pattern_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h47465502;
+  localparam logic [31:0] ID_VALUE = 32'h47465503;
   localparam logic [4:0]  LANE_COUNT = 5'd16;
   localparam logic [5:0]  WAIT_LIMIT = 6'd63;
 
