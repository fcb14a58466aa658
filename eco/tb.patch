--- a/tb/mwt_tb.sv
+++ b/tb/mwt_tb.sv
@@ -253,6 +253,7 @@
     int      reject_pct[3];
     bit      silent[3];
     bit      hold_rdesc[3];
+    bit      hold_ack[3];
     bit [2:0] reject_plan[bit [31:0]];
     longint  first_desc_cycle[bit [31:0]];
     bit [63:0] recent_ack[$];
@@ -358,6 +359,42 @@
     // copies of each region
     longint region_copy_cycles[bit [16:0]][$];
 
+    // bounds on the table's age counter: reset no earlier than age_free_cycle, counting at least since
+    // table_held_cycle (-1 while no committed parent is known to be in the table), against every AGE_LIMIT
+    // written since the core reset
+    longint    age_free_cycle;
+    longint    table_held_cycle = -1;
+    bit [31:0] age_limits[$];
+
+    function void stall_watch();
+      longint low;
+      longint high;
+      if (!core_up()) table_held_cycle = -1;
+      if (!core_up() || model.pending_writes() == 0) age_free_cycle = cycle;
+      low = model.age_limit;
+      high = model.age_limit;
+      foreach (age_limits[i]) begin
+        if (age_limits[i] < low) low = age_limits[i];
+        if (age_limits[i] > high) high = age_limits[i];
+      end
+
+      // the flag trails the counter by an edge and the counter trails what the bench sees by up to two, so a
+      // stall is certain with 4 cycles to spare and possible from 7 cycles early
+      model.stall_state(cycle, table_held_cycle >= 0 && cycle - table_held_cycle > high + 6,
+                        cycle - age_free_cycle > low - 4);
+    endfunction
+
+    function void completion_seen();
+      age_free_cycle = cycle;
+      table_held_cycle = -1;
+      foreach (model.pending[i]) begin
+        if (first_desc_cycle.exists(model.pending[i].tag)) begin
+          table_held_cycle = cycle + 1;
+          break;
+        end
+      end
+    endfunction
+
     // write offsets from the copy-done that frees a window
     int open_offset_low = 2;
     int open_offset_high = 14;
@@ -397,6 +434,7 @@
         reject_pct[p] = 0;
         silent[p] = 0;
         hold_rdesc[p] = 0;
+        hold_ack[p] = 0;
         descs_taken[p] = 0;
       end
       core_reset_request = 0;
@@ -498,6 +536,9 @@
       end
       recent_ack.delete();
       recent_ack_port.delete();
+      age_limits.delete();
+      table_held_cycle = -1;
+      age_free_cycle = cycle;
       done_q.delete();
       done_cur = null;
       bus.rsy_done_valid = 0;
@@ -640,7 +681,10 @@
         bus.rdesc_ready[p] = !hold_rdesc[p] && chance(rdesc_ready_pct[p]);
         if (bus.rdesc_valid[p] && port_dead[p]) fail($sformatf("retired port %0d presents a descriptor", p));
         if (bus.rdesc_valid[p]) begin
-          if (!first_desc_cycle.exists(bus.rdesc_data[p][127:96])) first_desc_cycle[bus.rdesc_data[p][127:96]] = cycle;
+          if (!first_desc_cycle.exists(bus.rdesc_data[p][127:96])) begin
+            first_desc_cycle[bus.rdesc_data[p][127:96]] = cycle;
+            if (table_held_cycle < 0) table_held_cycle = cycle + 1;
+          end
           if (bus.rdesc_ready[p]) begin
             note($sformatf("rdesc%0d %032h", p, bus.rdesc_data[p]));
             check(model.replica_desc(p, bus.rdesc_data[p], cycle));
@@ -650,7 +694,7 @@
         end
 
         // earliest due of the first four, so acks of one port leave out of order
-        if (ack_cur[p] == null) begin
+        if (ack_cur[p] == null && !hold_ack[p]) begin
           int best;
           best = -1;
           for (int i = 0; i < ack_q[p].size() && i < 4; i++) begin
@@ -705,6 +749,7 @@
         completions_taken++;
         cpl_cycle[bus.cpl_data[31:0]] = cycle;
         cpl_status[bus.cpl_data[31:0]] = bus.cpl_data[39:32];
+        completion_seen();
       end
     endfunction
 
@@ -951,6 +996,7 @@
       end
       remember_outputs();
       sender();
+      stall_watch();
       if (!bus.axi_clk) axi_master();
       ->tick;
     endfunction
@@ -988,6 +1034,7 @@
       op.address_cycle = -1;
       op.valid_cycle = -1;
       op.submit_cycle = cycle;
+      if (op.write && {op.address[11:2], 2'b00} == REG_AGE_LIMIT) age_limits.push_back(op.data & 32'hF_FFFF);
       if (op.write) axi_wq.push_back(op);
       else axi_rq.push_back(op);
     endtask
@@ -1045,7 +1092,7 @@
         return;
       end
       if (core_register(address) && state == 1 && op.resp == RESP_SLVERR) return;
-      expected = model.register_write(address, data, strobe);
+      expected = model.register_write(address, data, strobe, op.submit_cycle);
       if (op.resp != expected) fail($sformatf("write of %08h to %03h answered %0d, expected %0d", data, address,
                                               op.resp, expected));
     endtask
@@ -1068,7 +1115,7 @@
         return;
       end
       if (core_register(address) && state == 1 && op.resp == RESP_SLVERR) return;
-      expected_resp = model.register_read(address, quiet, expected, mask);
+      expected_resp = model.register_read(address, quiet, expected, mask, op.submit_cycle);
       if ({address[11:2], 2'b00} == REG_CORE_STATE) begin
         if (state == 2) expected = 1;
         else if (state == 0) expected = 0;
@@ -1079,6 +1126,9 @@
       if (op.resp == RESP_OKAY && ((op.rdata ^ expected) & mask) != 0) begin
         fail($sformatf("read of %03h gave %08h, expected %08h under mask %08h", address, op.rdata, expected, mask));
       end
+      if ({address[11:2], 2'b00} == REG_STATUS && op.resp == RESP_OKAY && state == 2) begin
+        model.stalled_read(op.rdata[1], op.submit_cycle);
+      end
     endtask
 
     task reg_check(bit [11:0] address, bit quiet = 1);
@@ -1295,6 +1345,10 @@
       end
     endtask
 
+    // tests of this run, in order
+    string tests[$];
+    int    test_index;
+
     task finish_test();
       done_fail_pct = 0;
       drain();
@@ -1309,6 +1363,10 @@
       counters_check();
       $display("summary: %0d writes, %0d completions, %0d copies, %0d core resets, %0d cycles", sent_count,
                completions_taken, copies_seen, core_resets, cycle);
+      if (test_index < tests.size() - 1) begin
+        $display("test %s done", test_name);
+        return;
+      end
       $display("BENCH PASS");
       $finish;
     endtask
@@ -2569,6 +2627,8 @@
       end
       drain();
       wait_cycles(100);
+      reg_expect(REG_STATUS, 32'h42, 32'h72);
+      reg_write(REG_STATUS, 32'h2);
       reg_expect(REG_STATUS, 32'h40, 32'h72);
       reg_check(REG_ACKS_DROPPED);
 
@@ -2600,6 +2660,125 @@
       finish_test();
     endtask
 
+    // sticky REPLICA_STALLED
+
+    task expect_stalled(bit expected);
+      bit [31:0] value;
+      if (!model.stalled_known) fail("bench lost track of STATUS.REPLICA_STALLED where the test reads it");
+      reg_read(REG_STATUS, value);
+      if (value[1] != expected) fail($sformatf("STATUS.REPLICA_STALLED reads %0d, expected %0d", value[1], expected));
+    endtask
+
+    // a replica port keeps its acknowledgements back until the stall is certain
+    task stall_table(int port, int volume);
+      longint start;
+      hold_ack[port] = 1;
+      for (int i = 0; i < 4; i++) void'(send_region(volume, range(0, 255)));
+      start = cycle;
+      while (model.stall_certain_from < 0) begin
+        if (cycle - start > 4000) fail($sformatf("no stall with port %0d holding its acknowledgements", port));
+        @(tick);
+      end
+    endtask
+
+    task end_stall(int port);
+      hold_ack[port] = 0;
+      drain();
+    endtask
+
+    task status_access_in_walk();
+      axi_op read;
+      axi_op clear;
+      while (!bus.rst_n) @(tick);
+      read = make_op(0, REG_STATUS);
+      clear = make_op(1, REG_STATUS, 32'h2);
+      axi_submit(read);
+      axi_submit(clear);
+      axi_wait(read);
+      axi_wait(clear);
+      if (read.resp != RESP_SLVERR || clear.resp != RESP_SLVERR) fail("STATUS access in the walk did not answer SLVERR");
+    endtask
+
+    task run_sticky_stall();
+      axi_op read;
+      bring_up();
+      map_clean(82, 3'b111, 4);
+      set_ack_latency(10, 40);
+      reg_write(REG_AGE_LIMIT, 32'd200);
+      reg_check(REG_AGE_LIMIT);
+      for (int i = 0; i < 40; i++) void'(send_region(82, range(0, 255), chance(20)));
+      drain();
+      expect_stalled(0);
+      reg_write(REG_STATUS, 32'h2);
+      expect_stalled(0);
+
+      // raised by a stall, and kept by a W1C while the stall lasts
+      stall_table(1, 82);
+      wait_cycles(20);
+      expect_stalled(1);
+      reg_write(REG_STATUS, 32'h2);
+      if (model.stall_certain_from < 0) fail("the stall ended under the W1C");
+      expect_stalled(1);
+
+      // kept after the stall, by writes elsewhere and by writes that leave out bit 1 or byte 0, then cleared
+      end_stall(1);
+      expect_stalled(1);
+      reg_write(REG_MAP_VOLUME, 32'h1FF);
+      reg_write(REG_PARENTS_COMPLETED, 32'hFFFF_FFFF);
+      expect_stalled(1);
+      reg_write(REG_STATUS, 32'h0);
+      expect_stalled(1);
+      reg_write(REG_STATUS, 32'hFFFF_FFFD);
+      expect_stalled(1);
+      reg_write(REG_STATUS, 32'h2, 4'b1110);
+      expect_stalled(1);
+      reg_write(REG_STATUS, 32'h2);
+      expect_stalled(0);
+
+      // a stall that ends between two reads
+      stall_table(2, 82);
+      end_stall(2);
+      expect_stalled(1);
+
+      // an AXI4-Lite reset leaves the bit, read in the first cycle after it
+      axi_reset(4);
+      while (!bus.axi_rst_n) @(tick);
+      read = make_op(0, REG_STATUS);
+      axi_submit(read);
+      axi_wait(read);
+      if (read.resp != RESP_OKAY || !read.rdata[1]) begin
+        fail($sformatf("STATUS read in the first cycle after the AXI4-Lite reset answered %0d with %08h", read.resp,
+                       read.rdata));
+      end
+      expect_stalled(1);
+
+      // a core reset under a stall clears the bit, accesses in the walk answer SLVERR, and the first read after
+      // the walk gives 0
+      stall_table(0, 82);
+      core_reset(6);
+      hold_ack[0] = 0;
+      status_access_in_walk();
+      while (!link_seen) @(tick);
+      read = make_op(0, REG_STATUS);
+      axi_submit(read);
+      axi_wait(read);
+      if (read.resp != RESP_OKAY || read.rdata[1:0] != 2'b01) begin
+        fail($sformatf("STATUS read in the first cycle after the walk answered %0d with %08h", read.resp, read.rdata));
+      end
+      wait_link();
+      expect_stalled(0);
+
+      // and the bit works again after it
+      map_clean(82, 3'b111, 4);
+      reg_write(REG_AGE_LIMIT, 32'd200);
+      stall_table(2, 82);
+      end_stall(2);
+      expect_stalled(1);
+      reg_write(REG_STATUS, 32'h2);
+      expect_stalled(0);
+      finish_test();
+    endtask
+
     // resets alone and together, mid traffic, at minimum length, and accesses right after
 
     task access_after_core_reset();
@@ -2827,8 +3006,17 @@
       finish_test();
     endtask
 
+    // a test after the first starts from a core reset
     task main();
       @(tick);
+      for (test_index = 0; test_index < tests.size(); test_index++) begin
+        test_name = tests[test_index];
+        if (test_index > 0) core_reset(8);
+        run_test();
+      end
+    endtask
+
+    task run_test();
       case (test_name)
         "workload": run_workload();
         "holds": run_holds();
@@ -2840,6 +3028,7 @@
         "errors": run_errors();
         "map_change": run_map_change();
         "stall": run_stall();
+        "sticky_stall": run_sticky_stall();
         "resets": run_resets();
         "cdc": run_cdc();
         default: fail($sformatf("unknown test %s", test_name));
@@ -2850,6 +3039,20 @@
       this.bus = bus;
       init_bench();
       if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+
+      // tests separated by commas run one after the other
+      begin
+        int start;
+        start = 0;
+        for (int i = 0; i <= test_name.len(); i++) begin
+          if (i == test_name.len() || test_name[i] == ",") begin
+            tests.push_back(test_name.substr(start, i - 1));
+            start = i + 1;
+          end
+        end
+      end
+      test_name = tests[0];
+
       if (!$value$plusargs("seed=%d", seed)) seed = 1;
       verbose = $test$plusargs("verbose");
       void'($urandom(seed));
