--- a/tb/arras_gfu_tb.sv
+++ b/tb/arras_gfu_tb.sv
@@ -2877,6 +2877,296 @@
     read_checked(ADDR_STATUS);
   endtask
 
+  // TEST: STATUS WRITE
+  // An operation that reads the profile at its edge 2
+  function automatic op_t profile_reader();
+    return gf_op(OP_GF16_MULP + 6'(random_below(4)), random256(), random256(), random_below(6), random_below(4));
+  endfunction
+
+  // Time-outs of profile reads behind operations that read the profile at every edge
+  task automatic cause_timeouts(int count);
+    for (int i = 0; i < 80 * count + 40; i++)
+      issue(profile_reader());
+    ticks(4);
+    for (int i = 0; i < count; i++)
+      read_checked(profile_address(random_below(4), random_below(8)), EXPECT_SLVERR);
+    if (op_queue.size() == 0)
+      fail("bench: the operations ended before the time-outs");
+    op_queue.delete();
+    wait_drained();
+  endtask
+
+  // A pattern read or a profile commit times out, and a STATUS write follows as soon as its SLVERR is taken, so that
+  // the clear comes a few edges after the count's increment
+  task automatic clear_after_timeout(bit on_read, int set_index);
+    int timeout_edge;
+    for (int i = 0; i < 200; i++)
+      issue(with_permute(profile_reader(), random_below(2)));
+    if (on_read) begin
+      ticks(4);
+      post_read(request(pattern_address(random_below(2), random_below(64)), '0, 4'hF, EXPECT_SLVERR));
+      while (s_axi_rvalid !== 1'b1)
+        tick();
+      post_write(request(ADDR_STATUS, random64(), 4'b0010));
+      while (reads_completed < reads_issued)
+        tick();
+      timeout_edge = read_result.taken_edge;
+    end else begin
+      write_checked(profile_address(set_index, 2), random64());
+      post_write(request(profile_address(set_index, 3), random64(), 4'hF, EXPECT_SLVERR));
+      post_write(request(ADDR_STATUS, random64(), 4'b0010));
+      while (writes_completed < writes_issued - 1)
+        tick();
+      timeout_edge = write_result.taken_edge;
+    end
+    wait_axi();
+    if (trace)
+      $display("TRACE time-out taken at edge %0d, STATUS write accepted at %0d", timeout_edge,
+               write_result.accept_edge);
+    if (write_result.accept_edge != timeout_edge + 2)
+      fail($sformatf("bench: the STATUS write was accepted at edge %0d, not at %0d after the time-out",
+                     write_result.accept_edge, timeout_edge + 2));
+    read_checked(ADDR_STATUS);
+    if (op_queue.size() == 0)
+      fail("bench: the operations ended before the time-out");
+    op_queue.delete();
+    wait_drained();
+  endtask
+
+  // A STATUS write posted at an axi_clk edge and a core reset requested offset cycles later (earlier when negative).
+  // The write ends with SLVERR when it is in flight at a seen edge, and the count is 0 after the reset in any case.
+  task automatic status_write_core_reset(int length, int offset);
+    int post_cycle;
+    int reset_cycle;
+    int hold;
+    for (int i = 0; i < 20; i++)
+      issue(gf_op(OP_GF16_MUL + 6'(random_below(2)), random256(), random256(), random_below(6)));
+    hold = (length == 2) ? 6 : 0;
+    align_axi();
+    post_cycle = cycle + ((offset < 0) ? 2 * ((1 - offset) / 2) : 0);
+    reset_cycle = post_cycle + offset;
+    while (cycle <= post_cycle || cycle <= reset_cycle) begin
+      if (cycle == reset_cycle)
+        reset_request = length;
+      if (cycle == post_cycle)
+        post_write(request(ADDR_STATUS, random64(), 4'hF, EXPECT_OKAY, 0, 0, hold));
+      tick();
+    end
+    wait_axi();
+    wait_core_reset_over();
+    if (core_reset_starts[$] != reset_cycle + 2)
+      fail($sformatf("bench: the core reset began at edge %0d, not %0d", core_reset_starts[$], reset_cycle + 2));
+    if (trace)
+      $display("TRACE STATUS write accepted at edge %0d, rst_n low from %0d for %0d, answered %s at %0d",
+               write_result.accept_edge, reset_cycle + 2, length, response_name(write_result.response),
+               write_result.answer_edge);
+    read_checked(ADDR_STATUS);
+    wait_drained();
+  endtask
+
+  // A STATUS write is accepted at A and carried out in the core at A+4, as a commit whose macro is free there.
+  // axi_rst_n is first sampled 0 at e = A + reset_offset for length axi_clk cycles: offset 2 puts e at the edge
+  // that raises the request to the core, 4 at the clear's edge and 6 after it. The write gets no response, and the
+  // count is 0 exactly when the clear is at or before e. A STATUS write without byte 1 and a STATUS read in the
+  // first cycle after the reset show it.
+  task automatic status_write_axi_reset(int reset_offset, int length);
+    logic [31:0] count;
+    int          post_cycle;
+    int          reset_edge;
+    int          last_edge;
+    bit          cleared;
+    string       where;
+    cause_timeouts(2);
+    for (int i = 0; i < reset_offset + 2 * length + 16; i++)
+      issue(table_free_op());
+    count = model.status();
+    align_axi();
+    post_cycle = cycle;
+    reset_edge = post_cycle + 2 + reset_offset;
+    cleared = post_cycle + 6 <= reset_edge;
+    post_write(unchecked(request(ADDR_STATUS, random64(), 4'b0010)));
+    while (cycle < reset_edge - 2)
+      tick();
+    axi_reset(length);
+    last_edge = cycle;
+    where = $sformatf("STATUS write accepted at edge %0d, axi_rst_n low from %0d to %0d", write_result.accept_edge,
+                      reset_edge, last_edge);
+    if (write_result.accept_edge != post_cycle + 2 || last_edge != reset_edge + 2 * (length - 1))
+      fail($sformatf("bench: %s, not accepted at edge %0d or released after edge %0d", where, post_cycle + 2,
+                     reset_edge + 2 * (length - 1)));
+    if (write_result.done)
+      fail($sformatf("%s: answered %s", where, response_name(write_result.response)));
+    if (cleared)
+      model.timeouts = 0;
+
+    // A write and a read in the first cycle after the reset
+    post_write(request(ADDR_STATUS, random64(), 4'b1101));
+    post_read(unchecked(request(ADDR_STATUS)));
+    wait_axi();
+    if (trace)
+      $display("TRACE %s: STATUS %h before, %h after", where, count, read_result.data);
+    if (write_result.start_cycle != last_edge || write_result.accept_edge != last_edge + 4 ||
+        read_result.accept_edge != last_edge + 4)
+      fail($sformatf("%s: the write and read presented in cycle %0d were accepted at edges %0d and %0d, not %0d",
+                     where, write_result.start_cycle, write_result.accept_edge, read_result.accept_edge,
+                     last_edge + 4));
+    if (!read_result.done || read_result.response !== RESP_OKAY || read_result.data !== model.status())
+      fail($sformatf("%s: STATUS read %s %h after the reset, not %h (%h before)", where,
+                     response_name(read_result.response), read_result.data, model.status(), count));
+    wait_drained();
+  endtask
+
+  task automatic test_status_write();
+    logic [3:0] strobes [5] = '{4'b0000, 4'b0001, 4'b0100, 4'b1000, 4'b1101};
+    int         first_seen;
+    int         last_seen;
+    int         reset_start;
+    int         count;
+    op_t        op;
+
+    load_standard_polys();
+    for (int set_index = 0; set_index < 4; set_index++)
+      load_profile(set_index, random256());
+    for (int pattern_index = 0; pattern_index < 2; pattern_index++)
+      load_pattern(pattern_index, random2048());
+
+    // Identity, and a write to it
+    read_checked(ADDR_ID);
+    read_checked(ADDR_ID + 16'd2);
+    write_checked(ADDR_ID, random64());
+    write_checked(ADDR_ID + 16'd1, random64(), 4'b0010);
+    read_checked(ADDR_STATUS);
+    write_checked(ADDR_STATUS, '1);
+    read_checked(ADDR_STATUS);
+
+    // Byte 1 clears the count whatever the data, and the other strobes change nothing
+    cause_timeouts(5);
+    read_checked(ADDR_STATUS);
+    foreach (strobes[i]) begin
+      write_checked(ADDR_STATUS, (i % 2 == 0) ? 32'hFFFF_FFFF : random64(), strobes[i]);
+      read_checked(ADDR_STATUS);
+    end
+    write_checked(ADDR_ID, '1);
+    read_checked(ADDR_STATUS);
+    write_checked(ADDR_STATUS, 32'h0000_FF1F, 4'b0010);
+    read_checked(ADDR_STATUS);
+    cause_timeouts(2);
+    write_checked(ADDR_STATUS + 16'd3, random64(), 4'b0110);
+    read_checked(ADDR_STATUS);
+    cause_timeouts(1);
+    write_checked(ADDR_STATUS, '0);
+    read_checked(ADDR_STATUS);
+    read_checked(ADDR_ID);
+
+    // Clears a few edges after the increment
+    for (int i = 0; i < 3; i++) begin
+      clear_after_timeout(1, 0);
+      clear_after_timeout(0, 20 + i);
+    end
+    read_checked(ADDR_STATUS);
+
+    // Clears among operations and table accesses. The first 700 operations read the profile and the patterns at every
+    // edge, and after them every fifth cycle is free.
+    plan_workload_streams();
+    for (int i = 0; i < 2400; i++) begin
+      if (i < 700)
+        op = with_permute(profile_reader(), random_below(2));
+      else if (i % 5 == 4)
+        op = table_free_op();
+      else
+        op = random_mixed_op(4, 2, 25);
+      issue(spread(op));
+    end
+    ticks(8);
+    read_checked(profile_address(1, 5), EXPECT_SLVERR);
+    write_checked(profile_address(9, 0), random64());
+    write_checked(profile_address(9, 1), random64(), 4'hF, EXPECT_SLVERR);
+    read_checked(ADDR_STATUS);
+    write_checked(ADDR_STATUS, random64(), 4'b0010);
+    read_checked(ADDR_STATUS);
+    read_checked(pattern_address(1, 8 * 4 + 2), EXPECT_SLVERR);
+    read_checked(ADDR_STATUS);
+    if (op_queue.size() <= 2400 - 700)
+      fail("bench: the busy operations ended before their table accesses");
+    while (op_queue.size() > 2400 - 700)
+      tick();
+    ticks(8);
+    load_profile(9, random256());
+    write_checked(ADDR_STATUS, '1, 4'b1101);
+    read_profile(9);
+    read_checked(ADDR_STATUS);
+    write_checked(ADDR_STATUS, random64());
+    for (int j = 0; j < 8; j++)
+      write_checked(pattern_address(3, 8 * 2 + j), random64());
+    read_checked(pattern_address(3, 8 * 2 + 5));
+    read_checked(ADDR_STATUS);
+    read_checked(ADDR_ID);
+    if (op_queue.size() == 0)
+      fail("bench: the operations ended before the last access among them");
+    wait_drained();
+
+    // The count saturates at 255 and is then cleared
+    for (int i = 0; i < 400; i++)
+      issue(profile_reader());
+    ticks(4);
+    for (count = model.timeouts; count < 258; count++) begin
+      if (op_queue.size() < 200)
+        for (int i = 0; i < 200; i++)
+          issue(profile_reader());
+      read_checked(profile_address(random_below(4), random_below(8)), EXPECT_SLVERR);
+    end
+    read_checked(ADDR_STATUS);
+    write_checked(ADDR_STATUS, '1, 4'b1101);
+    read_checked(ADDR_STATUS);
+    write_checked(ADDR_STATUS, random64(), 4'b0010);
+    read_checked(ADDR_STATUS);
+    read_checked(profile_address(2, 6), EXPECT_SLVERR);
+    read_checked(ADDR_STATUS);
+    op_queue.delete();
+    wait_drained();
+
+    // A STATUS write in flight as rst_n starts, at every offset from one- and two-cycle resets
+    cause_timeouts(1);
+    for (int length = 1; length <= 2; length++)
+      for (int offset = -3; offset <= 9; offset++)
+        status_write_core_reset(length, offset);
+
+    // A STATUS write and read in the first cycle after resets of one to three cycles on both phases
+    for (int length = 1; length <= 3; length++)
+      for (int phase = 0; phase < 2; phase++) begin
+        cause_timeouts(1);
+        align_axi();
+        ticks(phase);
+        reset_request = length;
+        reset_start = cycle + 2;
+        first_seen = is_axi_edge(reset_start + 1) ? reset_start + 1 : reset_start + 2;
+        last_seen = is_axi_edge(reset_start + length + 1) ? reset_start + length + 1 : reset_start + length;
+        for (int i = 0; i < 12; i++)
+          issue(gf_op(OP_GF16_MUL, random256(), random256(), random_below(6)));
+        while (cycle < last_seen + 2)
+          tick();
+        post_write(request(ADDR_STATUS, random64(), phase ? 4'b0010 : 4'b1101));
+        post_read(request(ADDR_STATUS));
+        wait_axi();
+        if (seen_first_edge != first_seen || seen_last_edge != last_seen)
+          fail($sformatf("bench: the core reset was seen from edge %0d to %0d, not %0d to %0d", seen_first_edge,
+                         seen_last_edge, first_seen, last_seen));
+        if (write_result.start_cycle != last_seen + 2 || write_result.accept_edge != last_seen + 4 ||
+            read_result.accept_edge != last_seen + 4)
+          fail($sformatf("STATUS write and read presented in cycle %0d, reset seen at edges %0d to %0d, accepted %s",
+                         write_result.start_cycle, first_seen, last_seen,
+                         $sformatf("at %0d and %0d", write_result.accept_edge, read_result.accept_edge)));
+        wait_drained();
+      end
+
+    // A STATUS write in flight as axi_rst_n starts, its clear after, at and before the first edge sampled 0
+    for (int length = 1; length <= 2; length++)
+      for (int reset_offset = 2; reset_offset <= 6; reset_offset += 2)
+        status_write_axi_reset(reset_offset, length);
+    read_checked(ADDR_STATUS);
+    read_checked(ADDR_ID);
+  endtask
+
   // MAIN
   initial begin : main
     errors = 0;
@@ -2969,6 +3259,7 @@
       "table_busy":    test_table_busy();
       "core_reset":    test_core_reset();
       "axi_reset":     test_axi_reset();
+      "status_write":  test_status_write();
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
 
