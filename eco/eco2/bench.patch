--- a/tb/arras_gfu_tb.sv
+++ b/tb/arras_gfu_tb.sv
@@ -1868,7 +1868,7 @@
     wait_drained();
     read_checked(profile_address(40, 2));
 
-    // Staging survives rst_n, which clears the POLY registers and the time-out count
+    // Staging survives rst_n, which resets the POLY registers and clears the time-out count
     core_reset(2);
     read_checked(ADDR_STATUS);
     read_checked(poly_address(0));
@@ -3167,6 +3167,252 @@
     read_checked(ADDR_ID);
   endtask
 
+  // TEST: POLY 0 RESET VALUE
+  // A register read held to a fixed value, which the model must give too
+  task automatic expect_register(logic [15:0] address, logic [31:0] value, string where);
+    logic [31:0] modelled;
+    logic [1:0]  response;
+    bit          known;
+    modelled = model.read_value(address, response, known);
+    if (modelled !== value)
+      fail($sformatf("bench: the model gives %h at 0x%04h %s, not %h", modelled, address, where, value));
+    post_read(unchecked(request(address)));
+    wait_axi();
+    if (!read_result.done || read_result.response !== RESP_OKAY || read_result.data !== value)
+      fail($sformatf("read of 0x%04h %s gave %s %h, not %h", address, where, response_name(read_result.response),
+                     read_result.data, value));
+  endtask
+
+  // x^15 times x in GF(2^16), or x^7 times x in GF(2^8), on POLY 0 gives the low terms of its polynomial
+  function automatic op_t poly0_probe(bit byte_mode);
+    if (byte_mode)
+      return gf_op(OP_GF8_MUL, {32{8'h80}}, {32{8'h02}}, 0);
+    return gf_op(OP_GF16_MUL, {16{16'h8000}}, {16{16'h0002}}, 0);
+  endfunction
+
+  function automatic logic [255:0] probe_result(logic [31:0] poly, bit byte_mode);
+    return byte_mode ? {32{poly[23:16]}} : {16{poly[15:0]}};
+  endfunction
+
+  task automatic check_probe(logic [31:0] poly, bit byte_mode, string where);
+    if (last_rf_result !== probe_result(poly, byte_mode))
+      fail($sformatf("GF%0d product x^%0d * x on POLY 0 %s is %h, not the low terms of %h", byte_mode ? 8 : 16,
+                     byte_mode ? 7 : 15, where, byte_mode ? {8'h0, last_rf_result[7:0]} : last_rf_result[15:0],
+                     poly));
+  endtask
+
+  // A multiply, a multiply-accumulate or a syndrome step on POLY 0, the context started before
+  function automatic op_t poly0_user(int context_index);
+    case (random_below(4))
+      0:       return gf_op(OP_GF16_MUL + 6'(random_below(2)), random256(), random256(), 0);
+      1:       return gf_op(OP_GF16_MACP + 6'(random_below(2)), random256(), random256(), 0, random_below(4));
+      default: return syndrome_op(random_below(2) ? OP_GF16_SYN : OP_GF8_SYN, context_index, random256(), 0,
+                                  random_below(4));
+    endcase
+  endfunction
+
+  // Any GF operation on POLY 1 to 7, while POLY 0 is written
+  function automatic op_t other_poly_user();
+    return gf_op(OP_GF16_MUL + 6'(random_below(6)), random256(), random256(), 1 + random_below(7), random_below(4));
+  endfunction
+
+  // Traffic on POLY 0, then rst_n alone for length cycles in the middle of it, on an axi_clk edge (phase 0) or the
+  // edge after. Operations on POLY 0 follow from the first cycle after the reset: a multiply-accumulate or a syndrome
+  // start first, the syndrome steps at once after the start, and last a product that shows the polynomial used.
+  // With written set, every POLY register holds a written value before the reset.
+  task automatic poly0_core_reset(int length, int phase, int kind, bit written);
+    logic [23:0] value;
+    op_t         after [$];
+    int          context_index;
+    string       where;
+    context_index = 48 + kind % 16;
+    if (written) begin
+      value = 24'(random64());
+      if (value == 24'h1D_100B)
+        value = ~value;
+      load_poly(0, value);
+      for (int p = 1; p < 8; p++)
+        load_poly(p, 24'(random64()) | 24'h1);
+    end
+    issue(syndrome_op(OP_GF16_SYN_START, context_index, random256(), 0, 0));
+    for (int i = 0; i < 40; i++)
+      issue((i % 3 == 2) ? other_poly_user() : poly0_user(context_index));
+    ticks(16);
+
+    case (kind % 4)
+      0:       after.push_back(gf_op(OP_GF16_MACP, random256(), random256(), 0, random_below(4)));
+      1:       after.push_back(gf_op(OP_GF8_MACP, random256(), random256(), 0, random_below(4)));
+      2:       after.push_back(syndrome_op(OP_GF16_SYN_START, context_index, random256(), 0, 0));
+      default: after.push_back(syndrome_op(OP_GF8_SYN_START, context_index, random256(), 0, 0));
+    endcase
+    if (kind % 4 < 2)
+      after.push_back(syndrome_op(OP_GF8_SYN_START, context_index, random256(), 0, 0));
+    for (int step = 0; step < 4; step++)
+      after.push_back(syndrome_op((step % 2 == kind % 2) ? OP_GF16_SYN : OP_GF8_SYN, context_index, random256(), 0,
+                                  random_below(4)));
+    after.push_back(gf_op(OP_GF8_MACP - 6'(kind % 2), random256(), random256(), 0, random_below(4)));
+    after.push_back(poly0_probe(kind % 2 == 1));
+    where = $sformatf("after rst_n for %0d cycles on phase %0d, %s", length, phase,
+                      written ? "POLY 0 written before" : "no POLY write");
+    if (op_queue.size() == 0)
+      fail("bench: the traffic ended before the core reset");
+    align_axi();
+    ticks(phase);
+    op_queue = after;
+    reset_request = length;
+    wait_drained();
+    if (first_issue_after_reset != last_core_reset_edge)
+      fail("bench: no operation in the first cycle after the core reset");
+    check_probe(32'h001D_100B, kind % 2 == 1, where);
+    expect_register(poly_address(0), 32'h001D_100B, where);
+    expect_register(poly_address(1), '0, where);
+    for (int p = 2; p < 8; p++)
+      read_checked(poly_address(p));
+  endtask
+
+  // A POLY 0 write posted at an axi_clk edge and rst_n requested offset cycles later (earlier when negative). POLY 0
+  // holds the written value only when the write was accepted after the last seen edge, and the reset value otherwise.
+  task automatic poly0_write_core_reset(int length, int offset);
+    logic [31:0] value;
+    logic [31:0] wanted;
+    int          post_cycle;
+    int          reset_cycle;
+    int          hold;
+    string       where;
+    load_poly(0, 24'(random64()));
+    for (int i = 0; i < 20; i++)
+      issue(other_poly_user());
+    value = 32'(random64());
+    hold = (length == 2) ? 6 : 0;
+    align_axi();
+    post_cycle = cycle + ((offset < 0) ? 2 * ((1 - offset) / 2) : 0);
+    reset_cycle = post_cycle + offset;
+    while (cycle <= post_cycle || cycle <= reset_cycle) begin
+      if (cycle == reset_cycle)
+        reset_request = length;
+      if (cycle == post_cycle)
+        post_write(unchecked(request(poly_address(0), value, 4'hF, EXPECT_OKAY, 0, 0, hold)));
+      tick();
+    end
+    wait_axi();
+    wait_core_reset_over();
+    if (core_reset_starts[$] != reset_cycle + 2)
+      fail($sformatf("bench: the core reset began at edge %0d, not %0d", core_reset_starts[$], reset_cycle + 2));
+    where = $sformatf("after its write accepted at edge %0d, answered %s, rst_n low from edge %0d for %0d",
+                      write_result.accept_edge, response_name(write_result.response), reset_cycle + 2, length);
+    if (!write_result.done) begin
+      fail($sformatf("POLY 0 write around a core reset (offset %0d) did not complete", offset));
+      return;
+    end
+    if (write_result.cut_edge < 0 && write_result.response !== RESP_OKAY)
+      fail($sformatf("POLY 0 write clear of the seen edges, %s", where));
+    wanted = (write_result.accept_edge > seen_last_edge) ? (value & 32'h00FF_FFFF) : 32'h001D_100B;
+    model.poly[0] = wanted[23:0];
+    expect_register(poly_address(0), wanted, where);
+    issue(poly0_probe(length == 2));
+    wait_drained();
+    check_probe(wanted, length == 2, where);
+  endtask
+
+  task automatic test_poly_reset();
+    logic [31:0] value;
+    logic [31:0] wanted;
+    int          first_seen;
+    int          last_seen;
+    int          reset_start;
+    int          release_edge;
+    int          length;
+    string       where;
+
+    // Values after the power-up reset, with no POLY write
+    expect_register(ADDR_ID, 32'h4746_5503, "after power-up");
+    expect_register(poly_address(0), 32'h001D_100B, "after power-up");
+    for (int p = 1; p < 8; p++)
+      expect_register(poly_address(p), '0, "after power-up");
+    for (int set_index = 0; set_index < 4; set_index++)
+      load_profile(set_index, random256());
+
+    // Operations on POLY 0 from the first cycle after rst_n, still with no POLY write, and then with every POLY
+    // register written to another value before the reset
+    for (int reset_length = 1; reset_length <= 3; reset_length++)
+      for (int phase = 0; phase < 2; phase++)
+        poly0_core_reset(reset_length, phase, 2 * (reset_length - 1) + phase, 0);
+    for (int kind = 0; kind < 4; kind++)
+      poly0_core_reset(1 + kind % 2, kind / 2, kind, 1);
+    expect_register(ADDR_ID, 32'h4746_5503, "after rst_n");
+
+    // A POLY 0 write in flight as rst_n starts, at every offset from one- and two-cycle resets
+    for (int reset_length = 1; reset_length <= 2; reset_length++)
+      for (int offset = -3; offset <= 9; offset++)
+        poly0_write_core_reset(reset_length, offset);
+
+    // axi_rst_n alone during operations on POLY 0 keeps the reset value, and then a written value
+    core_reset(2);
+    issue(syndrome_op(OP_GF8_SYN_START, 60, random256(), 0, 0));
+    for (int i = 0; i < 60; i++)
+      issue(poly0_user(60));
+    ticks(12);
+    axi_reset(1);
+    release_edge = cycle + 2;
+    expect_register(poly_address(0), 32'h001D_100B, "after axi_rst_n alone, with no write since rst_n");
+    if (read_result.start_cycle != release_edge - 2)
+      fail("bench: the read after axi_rst_n did not start in the first cycle");
+    expect_register(ADDR_ID, 32'h4746_5503, "after axi_rst_n");
+    if (op_queue.size() == 0)
+      fail("bench: the operations ended before the AXI reset");
+    wait_drained();
+    value = 32'(random64()) & 32'h00FF_FFFF;
+    if (value == 32'h001D_100B)
+      value = ~value & 32'h00FF_FFFF;
+    load_poly(0, value[23:0]);
+    issue(syndrome_op(OP_GF16_SYN_START, 61, random256(), 0, 0));
+    for (int i = 0; i < 60; i++)
+      issue(poly0_user(61));
+    issue(poly0_probe(0));
+    ticks(12);
+    axi_reset(2);
+    expect_register(poly_address(0), value, "after axi_rst_n alone");
+    if (op_queue.size() == 0)
+      fail("bench: the operations ended before the AXI reset");
+    wait_drained();
+    check_probe(value, 0, "after axi_rst_n alone");
+
+    // Strobed POLY 0 writes after rst_n merge with the reset value. Each is presented in the first cycle after the
+    // reset, with operations on the other polynomials across it.
+    for (int strobe = 0; strobe < 16; strobe++) begin
+      load_poly(0, 24'(random64()));
+      for (int i = 0; i < 16; i++)
+        issue(other_poly_user());
+      length = 1 + strobe % 3;
+      align_axi();
+      ticks(strobe % 2);
+      reset_request = length;
+      reset_start = cycle + 2;
+      first_seen = is_axi_edge(reset_start + 1) ? reset_start + 1 : reset_start + 2;
+      last_seen = is_axi_edge(reset_start + length + 1) ? reset_start + length + 1 : reset_start + length;
+      while (cycle < last_seen + 2)
+        tick();
+      value = 32'(random64());
+      post_write(request(poly_address(0), value, 4'(strobe)));
+      wait_axi();
+      where = $sformatf("after a write of %h with strobes %b, rst_n low from edge %0d for %0d", value, 4'(strobe),
+                        reset_start, length);
+      if (seen_first_edge != first_seen || seen_last_edge != last_seen)
+        fail($sformatf("bench: the core reset was seen from edge %0d to %0d, not %0d to %0d", seen_first_edge,
+                       seen_last_edge, first_seen, last_seen));
+      if (write_result.start_cycle != last_seen + 2 || write_result.accept_edge != last_seen + 4)
+        fail($sformatf("POLY 0 write presented in cycle %0d, reset seen at edges %0d to %0d, accepted at %0d",
+                       write_result.start_cycle, first_seen, last_seen, write_result.accept_edge));
+      wanted = apply_strobe(32'h001D_100B, value, 4'(strobe)) & 32'h00FF_FFFF;
+      expect_register(poly_address(0), wanted, where);
+      issue(poly0_probe(strobe >= 8));
+      wait_drained();
+      check_probe(wanted, strobe >= 8, where);
+    end
+    expect_register(ADDR_ID, 32'h4746_5503, "at the end");
+    read_checked(ADDR_ID + 16'd2);
+  endtask
+
   // MAIN
   initial begin : main
     errors = 0;
@@ -3260,6 +3506,7 @@
       "core_reset":    test_core_reset();
       "axi_reset":     test_axi_reset();
       "status_write":  test_status_write();
+      "poly_reset":    test_poly_reset();
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
 
