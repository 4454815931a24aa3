diff --git tb/trc_tb.sv tb/trc_tb.sv
index ae1230e..0d94886 100644
--- tb/trc_tb.sv
+++ tb/trc_tb.sv
@@ -168,6 +168,7 @@ module trc_tb;
 
   ready_t      ready_mode = READY_HIGH;
   int unsigned ready_percent = 70;
+  int unsigned ready_hold = 0;
   bit          first_beat_held = 0;
   logic [63:0] first_beat;
   int unsigned cut_records = 0;
@@ -200,6 +201,7 @@ module trc_tb;
   access_t     sampled_access;
   int unsigned exported_since_reset = 0;
   int unsigned headers_driven [PORTS];
+  longint      core_reset_end = -1;
 
   always @(posedge clk) begin
     if (model != null && !test_mode) begin
@@ -209,6 +211,8 @@ module trc_tb;
       cycle = model.edge_count;
       if (model.top_reset && !was_in_reset)
         core_resets++;
+      if (!model.top_reset && was_in_reset)
+        core_reset_end = model.edge_count;
       if (model.top_reset || model.slice_reset) begin
         exported_since_reset = 0;
         for (int p = 0; p < PORTS; p++) begin
@@ -460,6 +464,10 @@ module trc_tb;
       READY_AFTER_VALID: ready = exp_valid === 1'b1;
       default: ready = $urandom_range(1, 100) <= ready_percent;
     endcase
+    if (ready_hold > 0) begin
+      ready = 0;
+      ready_hold--;
+    end
     exp_ready <= ready;
     if (exp_check && ready && exp_valid === 1'b1)
       take_beat(exp_data, exp_last);
@@ -751,33 +759,243 @@ module trc_tb;
     finish_traffic();
   endtask
 
+  // export peak
+
+  // count samples queued on port p, each after the fillers that come before it
+  function automatic void queue_samples(int p, int unsigned count);
+    if (header_queue[p].size() == 0)
+      queued_running[p] = model.slices[p].running;
+    repeat (count) begin
+      send_fillers(p, to_next_sample(p), '{});
+      send_counted(p, random_key());
+    end
+  endfunction
+
+  task automatic settle_records();
+    drain_queues();
+    cycles(24);
+  endtask
+
+  // A record's header sampled at the pins at edge t enters the record queue at t+6, leaves
+  // it on rec_valid from t+7 with its last beat at t+11, and is written to the FIFO at t+12.
+  localparam int WRITE_DELAY = 12;
+
+  // Both clocks keep their phase, so a request raised on the third falling edge of reg_clk
+  // after a planning edge is accepted a fixed number of clk edges after it. The first
+  // timed read measures that number.
+  longint accept_delay = -1;
+
+  // a read accepted at A with the record of one header on port p written at A + write_after
+  task automatic read_at_write(logic [15:0] address, int p, int write_after, output logic [31:0] data);
+    longint planned;
+    bit completed;
+    if (accept_delay < 0) begin
+      wait_csr_idle();
+      @(negedge reg_clk);
+      planned = model.edge_count;
+      repeat (2) @(negedge reg_clk);
+      reg_read(ADDR_EXPORT_LEVEL, data);
+      accept_delay = model.access_accept - planned;
+    end
+    wait_csr_idle();
+    @(negedge reg_clk);
+    planned = model.edge_count;
+    begin
+      longint sample_edge;
+      int unsigned fillers;
+      sample_edge = planned + accept_delay + write_after - WRITE_DELAY;
+      queued_running[p] = model.slices[p].running;
+      fillers = to_next_sample(p);
+      gap_until(p, model.time_base.timestamp + sample_edge - planned - TIME_DELAY - fillers);
+      send_fillers(p, fillers, '{});
+      send_counted(p, random_key());
+    end
+    repeat (2) @(negedge reg_clk);
+    csr_access(0, address, 0, data, completed);
+    if (model.access_accept != planned + accept_delay)
+      fail($sformatf("timed read of %h accepted at edge %0d, planned for %0d", address,
+                     model.access_accept, planned + accept_delay));
+  endtask
+
+  // Exact peaks under a stalled collector, one record at a time from port 0. Records pass
+  // through the RAMs into the prefetch buffer and the output registers until those are
+  // full, and only the peak sees them there.
+  task automatic peak_rises();
+    logic [31:0] data;
+    int unsigned level;
+    traffic[0] = TRAFFIC_QUEUE;
+    level = 0;
+    for (int i = 0; i < 4 && level == 0; i++) begin
+      queue_samples(0, 1);
+      settle_records();
+      reg_read(ADDR_EXPORT_LEVEL, data);
+      level = data;
+      reg_expect(ADDR_EXPORT_PEAK, 1, "EXPORT_PEAK of records passing through the FIFO");
+      reg_expect(ADDR_EXPORT_PEAK, level, "EXPORT_PEAK read again");
+    end
+    check("EXPORT_LEVEL once the export buffers are full", level, 1);
+
+    // write delay, against EXPORT_LEVEL
+    read_at_write(ADDR_EXPORT_LEVEL, 0, 1, data);
+    check("EXPORT_LEVEL read one edge before a FIFO write", data, level);
+    level++;
+    read_at_write(ADDR_EXPORT_LEVEL, 0, 0, data);
+    level++;
+    check("EXPORT_LEVEL read at the edge of a FIFO write", data, level);
+    reg_expect(ADDR_EXPORT_PEAK, level, "EXPORT_PEAK after two writes");
+
+    // reads at, one edge after and one edge before a rise
+    read_at_write(ADDR_EXPORT_PEAK, 0, 0, data);
+    check("EXPORT_PEAK read at the edge of a rise", data, level);
+    level++;
+    reg_expect(ADDR_EXPORT_PEAK, level, "EXPORT_PEAK read after a read at a rise");
+    read_at_write(ADDR_EXPORT_PEAK, 0, -1, data);
+    level++;
+    check("EXPORT_PEAK read one edge after a rise", data, level);
+    read_at_write(ADDR_EXPORT_PEAK, 0, 1, data);
+    check("EXPORT_PEAK read one edge before a rise", data, level);
+    level++;
+
+    // back to back, with no change between
+    reg_expect(ADDR_EXPORT_PEAK, level, "EXPORT_PEAK after a read before a rise");
+    reg_expect(ADDR_EXPORT_PEAK, level, "EXPORT_PEAK read again at a steady level");
+
+    // fifteen records, all of the low four bits
+    queue_samples(0, 15 - level);
+    settle_records();
+    reg_expect(ADDR_EXPORT_LEVEL, 15, "EXPORT_LEVEL after fifteen records");
+    reg_expect(ADDR_EXPORT_PEAK, 15, "EXPORT_PEAK after fifteen records");
+    traffic[0] = TRAFFIC_IDLE;
+  endtask
+
+  // while exp_ready is low the level only rises, so each peak lies between the levels read
+  // either side of it
+  task automatic peak_between_levels(int unsigned rounds);
+    logic [31:0] lower;
+    logic [31:0] peak;
+    logic [31:0] upper;
+    repeat (rounds) begin
+      reg_read(ADDR_EXPORT_LEVEL, lower);
+      reg_read(ADDR_EXPORT_PEAK, peak);
+      reg_read(ADDR_EXPORT_LEVEL, upper);
+      if (peak < lower || peak > upper)
+        fail($sformatf("EXPORT_PEAK %0d outside the levels %0d and %0d read either side", peak,
+                       lower, upper));
+    end
+  endtask
+
+  // traffic stopped until every record is in the FIFO, where the peak equals the level
+  task automatic peak_at_rest(string what, output logic [31:0] level);
+    stop_traffic();
+    cycles(40);
+    reg_read(ADDR_EXPORT_LEVEL, level);
+    reg_expect(ADDR_EXPORT_PEAK, level, what);
+    reg_expect(ADDR_EXPORT_PEAK, level, {what, ", read again"});
+  endtask
+
+  // The level falls by one every two cycles while a stopped stream drains, and accept edges
+  // lie whole reg_clk periods apart, so a level read at one accept edge gives the level at
+  // the next.
+  function automatic int unsigned level_at(int unsigned level, longint read_edge, longint edge_index);
+    if ((edge_index - read_edge) % 2 != 0)
+      fail($sformatf("accept edges %0d and %0d an odd distance apart", read_edge, edge_index));
+    return level - (edge_index - read_edge) / 2;
+  endfunction
+
+  // A stopped stream drained with the falls on either parity of the accept edges, so that a
+  // read meets a fall in the edge after it in one of the two. Each read's interval starts
+  // from the level of its own cycle, and a write starts none.
+  task automatic peak_draining();
+    logic [31:0] level;
+    logic [31:0] data;
+    longint      level_edge;
+    longint      restart_edge;
+    int unsigned restart_level;
+    ready_mode = READY_LOW;
+    for (int p = 0; p < PORTS; p++)
+      traffic[p] = TRAFFIC_RANDOM;
+    cycles(1400);
+    peak_at_rest("EXPORT_PEAK of a stopped stream", level);
+    restart_level = level;
+    ready_mode = READY_HIGH;
+    cycles(20);
+    for (int phase = 0; phase < 2; phase++) begin
+      if (phase == 1) begin
+        ready_hold = 1;
+        cycles(2);
+      end
+      reg_read(ADDR_EXPORT_LEVEL, level);
+      level_edge = model.access_accept;
+      reg_read(ADDR_EXPORT_PEAK, data);
+      check($sformatf("EXPORT_PEAK draining, phase %0d, first read", phase), data, restart_level);
+      restart_edge = model.access_accept;
+      restart_level = level_at(level, level_edge, restart_edge);
+      reg_read(ADDR_EXPORT_PEAK, data);
+      check($sformatf("EXPORT_PEAK draining, phase %0d, second read", phase), data, restart_level);
+      restart_level = level_at(level, level_edge, model.access_accept);
+    end
+    if (restart_level == 0)
+      fail("EXPORT_PEAK draining: the FIFO ran empty before the last read");
+    wait_export_idle();
+    reg_write(ADDR_EXPORT_PEAK, 32'hFFFF_FFFF);
+    reg_expect(ADDR_EXPORT_PEAK, restart_level, "EXPORT_PEAK after a write to it");
+    reg_expect(ADDR_EXPORT_PEAK, 0, "EXPORT_PEAK of the drained FIFO");
+  endtask
+
   // fill the record FIFO, then drain it while traffic goes on
   task automatic run_backlog();
     logic [31:0] data;
     int unsigned start_count;
     int unsigned dropped;
+    logic [31:0] level;
     restart();
+    reg_expect(ADDR_EXPORT_PEAK, 0, "EXPORT_PEAK after a core reset");
     all_slices_write(CFG_SAMPLE_INTERVAL, 16);
+    ready_mode = READY_LOW;
+    peak_rises();
     for (int p = 0; p < PORTS; p++) begin
       allow_drops[p] = 1;
       traffic[p] = TRAFFIC_RANDOM;
       valid_percent[p] = 100;
     end
     vc_random = 1;
-    ready_mode = READY_LOW;
-    cycles(2600);
+    fork
+      cycles(1000);
+      peak_between_levels(3);
+    join
+    peak_at_rest("EXPORT_PEAK with the traffic stopped", level);
+    for (int p = 0; p < PORTS; p++)
+      traffic[p] = TRAFFIC_RANDOM;
+    vc_random = 1;
+    fork
+      cycles(1600);
+      peak_between_levels(5);
+    join
     reg_read(ADDR_EXPORT_LEVEL, data);
     check("EXPORT_LEVEL with the FIFO full", data, 512);
+    reg_expect(ADDR_EXPORT_PEAK, 512, "EXPORT_PEAK with the FIFO full");
+    reg_expect(ADDR_EXPORT_PEAK, 512, "EXPORT_PEAK with the FIFO full, read again");
     start_count = records_received;
     ready_mode = READY_HIGH;
     cycles(1000);
     $display("FIGURE export_records_per_cycle %0.3f", real'(records_received - start_count) / 1000.0);
+
+    // the interval of a read at the full level starts from it
+    reg_expect(ADDR_EXPORT_PEAK, 512, "EXPORT_PEAK while draining from full");
+    reg_read(ADDR_EXPORT_LEVEL, level);
     finish_traffic();
+    reg_read(ADDR_EXPORT_PEAK, data);
+    if (data < level)
+      fail($sformatf("EXPORT_PEAK %0d below the level %0d read in its interval", data, level));
+    reg_expect(ADDR_EXPORT_PEAK, 0, "EXPORT_PEAK of the empty FIFO");
     dropped = 0;
     for (int p = 0; p < PORTS; p++)
       dropped += skipped[p] + model.slices[p].records.size();
     if (dropped == 0)
       fail("backlog: no record was dropped, so the FIFO never filled");
+
+    peak_draining();
+    finish_traffic();
   endtask
 
   // links written by the FIFO arbiter from link start, and the start after them
@@ -1757,7 +1975,8 @@ module trc_tb;
     logic [15:0] read_only [$];
 
     reg_expect(ADDR_ID, ID_VALUE, "ID");
-    for (logic [15:0] address = 0; address <= 16'h0030; address += 4)
+    reg_expect(ADDR_EXPORT_PEAK, 0, "EXPORT_PEAK reset value");
+    for (logic [15:0] address = 0; address <= ADDR_EXPORT_PEAK; address += 4)
       reg_read(address, data);
     for (int p = 0; p < PORTS; p++) begin
       for (logic [9:0] register = 0; register <= CFG_VC_STATUS; register++)
@@ -1806,7 +2025,7 @@ module trc_tb;
     reg_read(slice_address(2, CFG_ADMIT_THRESHOLD) + 2, data);
 
     // unmapped space reads 0 and ignores writes, read-only registers ignore writes
-    unmapped = '{16'h0034, 16'h0038, 16'h00FC, 16'h0FFC, 16'h1000, 16'h2004, 16'h3FFC, 16'h8000,
+    unmapped = '{16'h0038, 16'h003C, 16'h00FC, 16'h0FFC, 16'h1000, 16'h2004, 16'h3FFC, 16'h8000,
                  16'hA010, 16'hC000, 16'hFFFC};
     slice_unmapped = '{10'h008, 10'h00F, 10'h0FF, 10'h103, 10'h13F, 10'h140, 10'h200, 10'h3FF};
     foreach (unmapped[i]) begin
@@ -1819,13 +2038,15 @@ module trc_tb;
       check("unmapped slice register", data, 0);
     end
     read_only = '{ADDR_ID, ADDR_EPOCH_COUNT, ADDR_TIME_LO, ADDR_TIME_HI, ADDR_ROOT_FLAGS,
-                  ADDR_LOG_STATUS, ADDR_LOG_LO, ADDR_LOG_HI, ADDR_EXPORT_LEVEL, ADDR_EXPORT_COUNT};
+                  ADDR_LOG_STATUS, ADDR_LOG_LO, ADDR_LOG_HI, ADDR_EXPORT_LEVEL, ADDR_EXPORT_COUNT,
+                  ADDR_EXPORT_PEAK};
     foreach (read_only[i])
       reg_write(read_only[i], 32'hFFFF_FFFF);
     for (int p = 0; p < PORTS; p++)
       for (logic [9:0] register = CFG_FLIT_COUNT; register <= CFG_VC_STATUS; register++)
         slice_write(p, register, 32'hFFFF_FFFF);
-    for (logic [15:0] address = 0; address <= 16'h0030; address += 4)
+    reg_expect(ADDR_EXPORT_PEAK, 0, "EXPORT_PEAK after a write of all ones");
+    for (logic [15:0] address = 0; address <= ADDR_EXPORT_PEAK; address += 4)
       reg_read(address, data);
     for (int p = 0; p < PORTS; p++)
       for (logic [9:0] register = 0; register <= CFG_VC_STATUS; register++)
@@ -1914,7 +2135,8 @@ module trc_tb;
   endtask
 
   // the request rises with reg_rst_n
-  task automatic access_after_register_reset();
+  task automatic access_after_register_reset(logic [15:0] address = ADDR_ID,
+                                             logic [31:0] expected = ID_VALUE, string what = "ID");
     int unsigned wait_count;
     wait_csr_idle();
     csr_busy = 1;
@@ -1923,22 +2145,60 @@ module trc_tb;
     repeat (4) @(negedge reg_clk);
     reg_rst_n = 1;
     csr_write = 0;
-    csr_addr = ADDR_ID;
+    csr_addr = address;
     csr_req = 1;
     wait_count = 0;
     do begin
       @(negedge reg_clk);
       wait_count++;
     end while (csr_ack !== 1'b1 && wait_count < 100);
-    check("ID read first after a register port reset", csr_rdata, ID_VALUE);
+    check({what, " read first after a register port reset"}, csr_rdata, expected);
     if (model.access_done && model.access_result_known)
-      check("ID read first after a register port reset, model", csr_rdata, model.access_result);
+      check({what, " read first after a register port reset, model"}, csr_rdata, model.access_result);
     csr_req = 0;
     while (csr_ack === 1'b1)
       @(negedge reg_clk);
     csr_busy = 0;
   endtask
 
+  // records held in the FIFO under a stalled collector, read as the peak, then drained
+  task automatic peak_then_drain(output logic [31:0] peak);
+    ready_mode = READY_LOW;
+    for (int p = 0; p < PORTS; p++)
+      traffic[p] = TRAFFIC_RANDOM;
+    cycles(160);
+    peak_at_rest("EXPORT_PEAK before the drain", peak);
+    ready_mode = READY_HIGH;
+    wait_export_idle();
+  endtask
+
+  // A register port reset alone keeps the peak, and a read whose acknowledge it discards
+  // still starts a new interval once the core has accepted it.
+  task automatic peak_under_register_reset();
+    logic [31:0] peak;
+    logic [31:0] data;
+    longint      accepted_before;
+    bit          completed;
+    peak_then_drain(peak);
+    access_after_register_reset(ADDR_EXPORT_PEAK, peak, "EXPORT_PEAK");
+    reg_expect(ADDR_EXPORT_PEAK, 0, "EXPORT_PEAK after a register port reset");
+
+    peak_then_drain(peak);
+    accepted_before = model.access_accept;
+    fork
+      csr_access(0, ADDR_EXPORT_PEAK, 0, data, completed);
+      begin
+        @(posedge csr_req);
+        reg_rst_n = 0;
+        repeat (4) @(negedge reg_clk);
+        reg_rst_n = 1;
+      end
+    join
+    if (completed || model.access_accept <= accepted_before)
+      fail("EXPORT_PEAK read under a register port reset: expected accepted and not acknowledged");
+    reg_expect(ADDR_EXPORT_PEAK, 0, "EXPORT_PEAK after a read that a register port reset cut off");
+  endtask
+
   task automatic run_resets();
     logic [31:0] data;
     restart();
@@ -1950,10 +2210,18 @@ module trc_tb;
       valid_percent[p] = 90;
     end
     vc_random = 1;
-    cycles(400);
+    cycles(200);
+    reg_read(ADDR_EXPORT_PEAK, data);
+    if (data == 0)
+      fail("EXPORT_PEAK 0 with records passing through the FIFO");
+    cycles(200);
     core_reset(16);
+    reg_expect(ADDR_EXPORT_PEAK, 0, "EXPORT_PEAK after a core reset in mid-traffic");
     all_slices_write(CFG_SAMPLE_INTERVAL, 16);
     cycles(400);
+    reg_read(ADDR_EXPORT_PEAK, data);
+    if (data == 0)
+      fail("EXPORT_PEAK 0 with records passing through the FIFO after a core reset");
 
     // register port reset alone at its minimum length, in mid-traffic, during a write
     transfer_under_register_reset(1);
@@ -1989,7 +2257,20 @@ module trc_tb;
     cycles(2700);
     reg_read(ADDR_EXPORT_LEVEL, data);
     check("EXPORT_LEVEL before the reset", data, 512);
-    core_reset(16);
+    reg_expect(ADDR_EXPORT_PEAK, 512, "EXPORT_PEAK before the reset");
+    // the reset begins before the core accepts the read, which then waits for edge R+3
+    fork
+      begin
+        bit completed;
+        csr_access(0, ADDR_EXPORT_PEAK, 0, data, completed);
+        check("EXPORT_PEAK read at the first accept edge after a core reset", data, 0);
+        check("EXPORT_PEAK read across a core reset, accept edge", model.access_accept, core_reset_end);
+      end
+      begin
+        @(posedge csr_req);
+        core_reset(16);
+      end
+    join
     for (int p = 0; p < PORTS; p++)
       allow_drops[p] = 0;
     ready_mode = READY_HIGH;
@@ -2044,6 +2325,9 @@ module trc_tb;
       traffic[p] = TRAFFIC_RANDOM;
     cycles(300);
     finish_traffic();
+
+    peak_under_register_reset();
+    finish_traffic();
   endtask
 
   // A load of some test_clk pulses, one capture pulse of clk with test_mode low, then
@@ -2292,6 +2576,7 @@ module trc_tb;
     check("ports after leaving shift mode", {root_flag, exp_valid, csr_ack}, 0);
     reg_expect(ADDR_ID, ID_VALUE, "ID after shift mode");
     reg_expect(ADDR_EXPORT_LEVEL, 0, "EXPORT_LEVEL after shift mode");
+    reg_expect(ADDR_EXPORT_PEAK, 0, "EXPORT_PEAK after shift mode");
     reg_read(ADDR_LOG_STATUS, data);
     for (int p = 0; p < PORTS; p++)
       slice_read(p, CFG_FLIT_COUNT, data);
