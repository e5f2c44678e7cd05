--- a/rtl/gfu_regs.sv
+++ b/rtl/gfu_regs.sv
@@ -36,7 +36,7 @@
   input  logic [31:0]  pattern_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h47465501;
+  localparam logic [31:0] ID_VALUE = 32'h47465502;
   localparam logic [4:0]  LANE_COUNT = 5'd16;
   localparam logic [5:0]  WAIT_LIMIT = 6'd63;
 
@@ -179,11 +179,13 @@
   // a table access abandoned by it is not counted as a time-out.
   logic clear;
   logic register_read;
+  logic status_write;
   logic timeout;
 
   assign clear = !rst_n || core_reset_seen || axi_reset_seen;
   assign ack = state == DONE;
   assign register_read = (is_id || is_status || is_poly) && !request_write;
+  assign status_write = is_status && request_write;
   assign timeout = state == TABLE && !table_grant && wait_count == WAIT_LIMIT && !axi_reset_seen;
 
   // REQUEST writes a polynomial, loads a register response, or starts a
@@ -266,7 +268,7 @@
       ack_error <= 1'b1;
       ack_rdata <= '0;
     end else begin
-      ack_error <= !(is_table || (is_poly && request_write) || register_read);
+      ack_error <= !(is_table || (is_poly && request_write) || status_write || register_read);
       ack_rdata <= register_read ? register_word : '0;
     end
   end
@@ -274,8 +276,12 @@
   // TIME-OUT COUNT
 
   // The count follows the time-out by one cycle, which keeps the table grant
-  // and the reset pins off the incrementer.
+  // and the reset pins off the incrementer. A STATUS write with byte 1
+  // strobed clears it in REQUEST, as a POLY write lands.
   logic timeout_seen;
+  logic count_clear;
+
+  assign count_clear = state == REQUEST && status_write && request_strobes[1];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -283,10 +289,21 @@
       timeouts <= '0;
     end else begin
       timeout_seen <= timeout;
-      if (timeout_seen && timeouts != 8'hFF) begin
+      if (count_clear) begin
+        timeouts <= '0;
+      end else if (timeout_seen && timeouts != 8'hFF) begin
         timeouts <= timeouts + 8'd1;
       end
     end
   end
 
+  // A time-out ends its own transaction one cycle before the increment, and
+  // a clear needs a later transaction to reach REQUEST, so the two never
+  // share an edge. The clear's priority above is never exercised.
+  always_ff @(posedge clk) begin
+    if (rst_n) begin
+      assert (!(count_clear && timeout_seen)) else $error("time-out count cleared and incremented at one edge");
+    end
+  end
+
 endmodule
