diff --git tb/trc_tb.sv tb/trc_tb.sv
index 4a059bb..8e09d12 100644
--- tb/trc_tb.sv
+++ tb/trc_tb.sv
@@ -580,6 +580,7 @@ module trc_tb;
 
   // register port master on the falling edge of reg_clk
   bit          csr_busy = 0;
+  int unsigned request_hold = 0;
 
   task automatic csr_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output bit completed);
@@ -620,6 +621,7 @@ module trc_tb;
       check($sformatf("csr read data at %h", address), read_data, model.access_result);
       reads_checked++;
     end
+    repeat (request_hold) @(negedge reg_clk);
     csr_req = 0;
     wait_count = 0;
     do begin
@@ -1653,6 +1655,17 @@ module trc_tb;
       slice_read(p, CFG_VC_STATUS, data);
     reg_read(ADDR_ROOT_FLAGS, data);
     check("root flags after the long filters", data, 32'hAAAA_AAAA);
+
+    // log entries whose time has bit 16 set
+    all_slices_write(CFG_FILTER_CYCLES, 1);
+    reg_write(ADDR_ROOT_COUNT, 64);
+    @(tick);
+    for (int p = 0; p < PORTS; p++)
+      vc_stall[p] = 8'hFF;
+    cycles(120);
+    if (model.time_base.timestamp < 65536 + 200)
+      fail("saturate: log entries written before time 65536");
+    read_logs(model.event_log.write_index - 2, 2);
     finish_traffic();
   endtask
 
@@ -1995,6 +2008,217 @@ module trc_tb;
     cycles(200);
     reg_read(ADDR_LOG_STATUS, data);
     read_logs(model.event_log.write_index - 40, 40);
+
+    run_wrap_flag();
+  endtask
+
+  // event log wrap flag
+
+  // pair conditions that the wrap tests drive, one bit per pair
+  logic [31:0] log_conditions = '0;
+
+  task automatic set_conditions(logic [31:0] conditions);
+    for (int pair = 0; pair < PAIRS; pair++)
+      set_occupancy(pair / VCS, pair % VCS, conditions[pair] ? 63 : 0);
+    log_conditions = conditions;
+  endtask
+
+  // edge at which the model's next-entry index last went from 255 to 0, and the core's accepts
+  longint      log_wrap_edge = -1;
+  int unsigned last_write_index = 0;
+  int unsigned core_accepts = 0;
+  longint      last_accept = -1;
+
+  always @(negedge clk) begin
+    if (model != null && !test_mode) begin
+      if (!model.top_reset && last_write_index == LOG_DEPTH - 1 && model.event_log.write_index == 0)
+        log_wrap_edge = model.edge_count;
+      last_write_index = model.event_log.write_index;
+      if (model.access_accept >= 0 && model.access_accept != last_accept) begin
+        core_accepts++;
+        last_accept = model.access_accept;
+      end
+    end
+  end
+
+  // Filters of one cycle, the root count at its floor and every condition clear. A
+  // condition step sampled at edge t then changes the flag at t+66, and a lone change is
+  // logged with the index step at t+67.
+  localparam int WRAP_DELAY = 67;
+
+  task automatic log_setup();
+    @(tick);
+    for (int p = 0; p < PORTS; p++)
+      vc_stall[p] = '0;
+    set_conditions('0);
+    all_slices_write(CFG_FILTER_CYCLES, 1);
+    reg_write(ADDR_ROOT_COUNT, 0);
+  endtask
+
+  // count more entries, in rounds of up to 32 flag changes 70 cycles apart, then the log idle
+  task automatic log_entries(int unsigned count);
+    while (count > 0) begin
+      int unsigned changes;
+      changes = count < PAIRS ? count : PAIRS;
+      @(tick);
+      set_conditions(log_conditions ^ (changes == PAIRS ? 32'hFFFF_FFFF : (32'd1 << changes) - 1));
+      cycles(70);
+      count -= changes;
+    end
+    cycles(40);
+  endtask
+
+  // The request rises on the WRAP_LEAD-th falling edge of reg_clk after a planning edge,
+  // which leaves room for the condition change 67 edges ahead of a wrap close to the
+  // accept edge. The first timed read measures the accept delay.
+  localparam int WRAP_LEAD = 8;
+  longint wrap_accept_delay = -1;
+
+  function automatic string edge_text(int offset);
+    return $sformatf("A%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+  endfunction
+
+  // A LOG_STATUS read accepted at A, with the entry that wraps the log written at
+  // A + wrap_after and csr_req held for hold reg_clk cycles after csr_ack. With port_reset
+  // set, reg_rst_n falls as the request rises and the read's value is lost.
+  task automatic read_at_wrap(int wrap_after, int unsigned hold, bit port_reset,
+                              output logic [31:0] data);
+    longint planned;
+    longint accept;
+    if (wrap_accept_delay < 0) begin
+      wait_csr_idle();
+      @(negedge reg_clk);
+      planned = model.edge_count;
+      repeat (WRAP_LEAD - 1) @(negedge reg_clk);
+      reg_read(ADDR_LOG_INDEX, data);
+      wrap_accept_delay = model.access_accept - planned;
+    end
+    if (model.event_log.write_index != LOG_DEPTH - 1 || model.event_log.busy())
+      fail($sformatf("wrap timing: log at index %0d before a timed wrap", model.event_log.write_index));
+    wait_csr_idle();
+    @(negedge reg_clk);
+    planned = model.edge_count;
+    accept = planned + wrap_accept_delay;
+    fork
+      begin
+        while (model.edge_count + 1 < accept + wrap_after - WRAP_DELAY)
+          @(tick);
+        set_conditions(log_conditions ^ 32'h8000_0000);
+      end
+      begin
+        repeat (WRAP_LEAD - 1) @(negedge reg_clk);
+        request_hold = hold;
+        fork
+          reg_read(ADDR_LOG_STATUS, data);
+          if (port_reset) begin
+            @(posedge csr_req);
+            reg_rst_n = 0;
+            repeat (4) @(negedge reg_clk);
+            reg_rst_n = 1;
+          end
+        join
+        request_hold = 0;
+      end
+    join
+    for (int i = 0; i < 300 && log_wrap_edge < planned; i++)
+      cycles(1);
+    check("LOG_STATUS read timed against a wrap, accept edge", model.access_accept, accept);
+    check({"wrap timed at ", edge_text(wrap_after), ", wrap edge"}, log_wrap_edge, accept + wrap_after);
+    if (hold > 0 && accept + wrap_after >= model.access_withdrawn)
+      fail($sformatf("wrap at %s not inside a request held to edge A+%0d", edge_text(wrap_after),
+                     model.access_withdrawn - accept));
+  endtask
+
+  // A read returns the flag of cycle A and clears it at edge A+1, where a wrap in cycle A
+  // sets it again. Each case starts with the flag clear.
+  task automatic wrap_at_read(bit flag, int wrap_after, int unsigned hold = 0, bit port_reset = 0);
+    logic [31:0] data;
+    string what;
+    what = $sformatf("LOG_STATUS read with a wrap at %s, the flag %0d before, held %0d cycles",
+                     edge_text(wrap_after), flag, hold);
+    if (port_reset)
+      what = {what, ", cut off by reg_rst_n"};
+    log_entries((LOG_DEPTH - 1 - model.event_log.write_index) % LOG_DEPTH + (flag ? LOG_DEPTH : 0));
+    if (!flag)
+      reg_expect(ADDR_LOG_STATUS, 32'h0FF, {what, ", before"});
+    read_at_wrap(wrap_after, hold, port_reset, data);
+    if (!port_reset)
+      check(what, data, wrap_after <= 0 ? 32'h100 : {23'b0, flag, 8'hFF});
+    reg_expect(ADDR_LOG_STATUS, wrap_after <= 0 ? 32'h000 : 32'h100, {what, ", next read"});
+    reg_expect(ADDR_LOG_STATUS, 0, {what, ", read again"});
+  endtask
+
+  // set by each wrap, cleared by a LOG_STATUS read and by nothing else
+  task automatic wrap_cleared_by_reads();
+    logic [31:0] data;
+    logic [31:0] peak;
+    reg_expect(ADDR_LOG_STATUS, 0, "LOG_STATUS before the first wrap");
+    log_entries(LOG_DEPTH);
+    reg_expect(ADDR_LOG_STATUS, 32'h100, "LOG_STATUS after the first wrap");
+    reg_expect(ADDR_LOG_STATUS, 0, "LOG_STATUS read again after the first wrap");
+    // one change at a time, each pair twice from pair 31 down, so that every pair is
+    // also taken below the round-robin pointer
+    for (int change = 0; change < 2 * PAIRS; change++) begin
+      @(tick);
+      set_conditions(log_conditions ^ (32'd1 << (PAIRS - 1 - change / 2)));
+      cycles(70);
+    end
+    log_entries(36);
+    reg_expect(ADDR_LOG_STATUS, 100, "LOG_STATUS after entries with no wrap");
+    read_logs(0, 2 * PAIRS);
+    log_entries(LOG_DEPTH - 100);
+
+    // Every other access, and LOG_STATUS's address with one more address bit set, with
+    // records held back to give EXPORT_PEAK a level of its own. Neither read with a side
+    // effect may act on the other's register.
+    all_slices_write(CFG_SAMPLE_INTERVAL, 16);
+    peak_then_drain(peak);
+    if (peak == 0)
+      fail("wrap flag: no records held back for EXPORT_PEAK");
+    reg_write(ADDR_LOG_STATUS, 32'hFFFF_FFFF);
+    for (logic [15:0] address = 0; address < ADDR_EXPORT_PEAK; address += 4)
+      if (address != ADDR_LOG_STATUS)
+        reg_read(address, data);
+    read_log(LOG_DEPTH - 1);
+    for (int bit_index = 6; bit_index < 16; bit_index++)
+      if (bit_index == 14)
+        slice_read(0, CFG_VC_STATUS, data);
+      else
+        reg_expect(ADDR_LOG_STATUS | 16'(1 << bit_index), 0, "unmapped address beside LOG_STATUS");
+    slice_read(1, CFG_VC_STATUS, data);
+    reg_expect(ADDR_EXPORT_PEAK, peak, "EXPORT_PEAK after reads of the other registers");
+    reg_expect(ADDR_LOG_STATUS + 2, 32'h100, "LOG_STATUS at a byte offset after the second wrap");
+    reg_expect(ADDR_LOG_STATUS + 3, 0, "LOG_STATUS read again at a byte offset");
+
+    log_entries(LOG_DEPTH + 40);
+    peak_then_drain(peak);
+    reg_expect(ADDR_LOG_STATUS, 32'h128, "LOG_STATUS after the third wrap");
+    reg_expect(ADDR_LOG_STATUS, 32'h028, "LOG_STATUS read again after the third wrap");
+    reg_expect(ADDR_EXPORT_PEAK, peak, "EXPORT_PEAK after LOG_STATUS reads");
+    all_slices_write(CFG_SAMPLE_INTERVAL, 1024);
+  endtask
+
+  task automatic run_wrap_flag();
+    int held_offsets [$];
+    @(tick);
+    for (int p = 0; p < PORTS; p++) begin
+      vc_occupancy[p] = '0;
+      vc_stall[p] = '0;
+    end
+    restart();
+    log_setup();
+    wrap_cleared_by_reads();
+
+    // a wrap in each cycle around the clearing read
+    for (int flag = 0; flag < 2; flag++)
+      for (int wrap_after = -2; wrap_after <= 3; wrap_after++)
+        wrap_at_read(flag, wrap_after);
+
+    // a wrap while csr_req is held long after csr_ack
+    held_offsets = '{2, 3, 4, 5, 30, 90, 150, 185};
+    foreach (held_offsets[i])
+      wrap_at_read(0, held_offsets[i], 15);
+    wrap_at_read(1, 60, 15);
   endtask
 
   // register map, reset values, clamps, byte addresses and unmapped space
@@ -2006,7 +2230,7 @@ module trc_tb;
     logic [15:0] read_only [$];
 
     reg_expect(ADDR_ID, ID_VALUE, "ID");
-    reg_expect(ADDR_ID, 32'h5452_4320, "ID of release 2.0");
+    reg_expect(ADDR_ID, 32'h5452_4321, "ID of release 2.1");
     reg_expect(ADDR_EXPORT_PEAK, 0, "EXPORT_PEAK reset value");
     for (logic [15:0] address = 0; address <= ADDR_EXPORT_PEAK; address += 4)
       reg_read(address, data);
@@ -2153,7 +2377,8 @@ module trc_tb;
   endtask
 
   // the request rises in the first clk cycle after rst_n rises
-  task automatic access_after_core_reset();
+  task automatic access_after_core_reset(logic [15:0] address = ADDR_EPOCH_LENGTH,
+                                         logic [31:0] expected = 65536, string what = "EPOCH_LENGTH");
     logic [31:0] data;
     bit completed;
     wait_csr_idle();
@@ -2162,8 +2387,8 @@ module trc_tb;
     repeat (2) @(negedge reg_clk);
     #9.7;
     rst_n = 1;
-    csr_access(0, ADDR_EPOCH_LENGTH, 0, data, completed);
-    check("EPOCH_LENGTH read first after a core reset", data, 65536);
+    csr_access(0, address, 0, data, completed);
+    check({what, " read first after a core reset"}, data, expected);
   endtask
 
   // the request rises with reg_rst_n
@@ -2283,6 +2508,8 @@ module trc_tb;
 
   // A read that a register port reset cuts off while csr_req stays high is sampled again
   // from Q+2 as a new transfer, so its acknowledge rises at Q+5 with the core idle.
+  logic [31:0] held_read_data;
+
   task automatic read_through_register_reset(logic [15:0] address, int unsigned offset);
     int unsigned wait_count;
     wait_csr_idle();
@@ -2305,6 +2532,7 @@ module trc_tb;
     end while (csr_ack !== 1'b1 && wait_count < 100);
     check($sformatf("read of %h held through a register port reset, csr_ack edge", address),
           reg_edge, port_release_edge + 5);
+    held_read_data = csr_rdata;
     if (!model.access_done || !model.access_result_known)
       fail($sformatf("read of %h held through a register port reset: no result", address));
     else begin
@@ -2313,7 +2541,7 @@ module trc_tb;
       reads_checked++;
     end
     if (address == ADDR_ID)
-      check("ID held through a register port reset", csr_rdata, 32'h5452_4320);
+      check("ID held through a register port reset", csr_rdata, 32'h5452_4321);
     csr_req = 0;
     while (csr_ack === 1'b1)
       @(negedge reg_clk);
@@ -2367,7 +2595,7 @@ module trc_tb;
     expect_reset(what, ADDR_EXPORT_LEVEL, 0, written_address, written_value);
     expect_reset(what, ADDR_EXPORT_PEAK, 0, written_address, written_value);
     expect_reset(what, ADDR_EXPORT_COUNT, 0, written_address, written_value);
-    expect_reset(what, ADDR_ID, 32'h5452_4320, written_address, written_value);
+    expect_reset(what, ADDR_ID, 32'h5452_4321, written_address, written_value);
     expect_reset(what, ADDR_EPOCH_LENGTH, 65536, written_address, written_value);
     expect_reset(what, ADDR_EPOCH_COUNT, 0, written_address, written_value);
     expect_reset(what, ADDR_TIME_HI, 0, written_address, written_value);
@@ -2470,7 +2698,7 @@ module trc_tb;
     // the first access after a core reset, with headers on port 1 in every cycle
     valid_percent[1] = 100;
     read_across_core_reset(ADDR_TIME_LO, 3, "TIME_LO");
-    read_across_core_reset(ADDR_ID, 32'h5452_4320, "ID");
+    read_across_core_reset(ADDR_ID, 32'h5452_4321, "ID");
     read_across_core_reset(ADDR_EPOCH_LENGTH, 65536, "EPOCH_LENGTH");
     read_across_core_reset(ADDR_EXPORT_PEAK, 0, "EXPORT_PEAK");
     read_across_core_reset(slice_address(1, CFG_FLIT_COUNT), 1, "FLIT_COUNT");
@@ -2504,6 +2732,139 @@ module trc_tb;
     finish_traffic();
   endtask
 
+  // The wrap flag against resets. A core reset clears it, and a register port reset alone
+  // keeps it, but a read that the core has served clears it even when that reset discards
+  // the acknowledge, so the returned flag and the wrap are then lost.
+
+  // a core reset offset cycles into a LOG_STATUS read with the flag set
+  task automatic log_status_under_core_reset(int unsigned offset);
+    logic [31:0] data;
+    bit completed;
+    log_setup();
+    log_entries(LOG_DEPTH);
+    fork
+      csr_access(0, ADDR_LOG_STATUS, 0, data, completed);
+      begin
+        @(posedge csr_req);
+        cycles(offset);
+        rst_n = 0;
+        cycles(16);
+        rst_n = 1;
+      end
+    join
+    cycles(6);
+    check($sformatf("LOG_STATUS read with a core reset %0d cycles into it", offset), data,
+          model.access_accept > reset_low_edge ? 32'h000 : 32'h100);
+    reg_expect(ADDR_LOG_STATUS, 0, $sformatf("LOG_STATUS after a core reset %0d cycles into its read", offset));
+  endtask
+
+  // a register port reset offset reg_clk cycles into a LOG_STATUS read with the flag set
+  task automatic log_status_under_register_reset(int unsigned offset, ref int unsigned lost);
+    logic [31:0] data;
+    int unsigned accepts_before;
+    bit completed;
+    bit served;
+    log_entries(LOG_DEPTH);
+    accepts_before = core_accepts;
+    fork
+      csr_access(0, ADDR_LOG_STATUS, 0, data, completed);
+      begin
+        @(posedge csr_req);
+        repeat (offset) @(negedge reg_clk);
+        reg_rst_n = 0;
+        repeat (4) @(negedge reg_clk);
+        reg_rst_n = 1;
+      end
+    join
+    repeat (3) @(negedge reg_clk);
+    served = core_accepts > accepts_before;
+    if (completed)
+      check($sformatf("LOG_STATUS read with a register port reset %0d cycles into it", offset), data,
+            32'h100);
+    else if (served)
+      lost++;
+    reg_expect(ADDR_LOG_STATUS, served ? 32'h000 : 32'h100,
+               $sformatf("LOG_STATUS after a register port reset %0d cycles into its read", offset));
+  endtask
+
+  // A LOG_STATUS request raised offset reg_clk cycles after reg_rst_n falls and withdrawn as
+  // it rises. The port takes it only at the two edges before its flops reset.
+  task automatic log_status_request_in_register_reset(int unsigned offset);
+    int unsigned accepts_before;
+    log_entries(LOG_DEPTH);
+    wait_csr_idle();
+    csr_busy = 1;
+    @(negedge reg_clk);
+    accepts_before = core_accepts;
+    reg_rst_n = 0;
+    repeat (offset) @(negedge reg_clk);
+    csr_write = 0;
+    csr_addr = ADDR_LOG_STATUS;
+    csr_req = 1;
+    repeat (4 - offset) @(negedge reg_clk);
+    csr_req = 0;
+    reg_rst_n = 1;
+    repeat (4) @(negedge reg_clk);
+    csr_busy = 0;
+    check($sformatf("LOG_STATUS request raised %0d cycles into a register port reset, accepted", offset),
+          core_accepts > accepts_before, offset < 2);
+    reg_expect(ADDR_LOG_STATUS, offset < 2 ? 32'h000 : 32'h100,
+               $sformatf("LOG_STATUS after a request raised %0d cycles into a register port reset", offset));
+    reg_expect(ADDR_LOG_STATUS, 0, "LOG_STATUS read again");
+  endtask
+
+  // a LOG_STATUS read held through a register port reset is carried out again
+  task automatic log_status_through_register_reset(int unsigned offset);
+    int unsigned accepts_before;
+    log_entries(LOG_DEPTH);
+    accepts_before = core_accepts;
+    read_through_register_reset(ADDR_LOG_STATUS, offset);
+    check($sformatf("LOG_STATUS held through a register port reset %0d cycles into it", offset),
+          held_read_data, core_accepts > accepts_before + 1 ? 32'h000 : 32'h100);
+    reg_expect(ADDR_LOG_STATUS, 0,
+               $sformatf("LOG_STATUS after a read held through a register port reset at %0d", offset));
+  endtask
+
+  task automatic wrap_flag_resets();
+    int unsigned lost;
+    stop_traffic();
+    @(tick);
+    for (int p = 0; p < PORTS; p++)
+      vc_occupancy[p] = '0;
+    restart();
+    log_setup();
+
+    // the first access after each reset, with the flag set
+    log_entries(LOG_DEPTH);
+    access_after_register_reset(ADDR_LOG_STATUS, 32'h100, "LOG_STATUS");
+    reg_expect(ADDR_LOG_STATUS, 0, "LOG_STATUS after the first read after a register port reset");
+    log_entries(LOG_DEPTH);
+    access_after_core_reset(ADDR_LOG_STATUS, 0, "LOG_STATUS");
+    log_setup();
+    log_entries(LOG_DEPTH);
+    read_across_core_reset(ADDR_LOG_STATUS, 0, "LOG_STATUS");
+    log_setup();
+
+    // a register port reset in each reg_clk cycle of a read, released or held through it
+    lost = 0;
+    for (int offset = 0; offset < 8; offset++)
+      log_status_under_register_reset(offset, lost);
+    if (lost == 0)
+      fail("LOG_STATUS under register port resets: no served read lost its value");
+    for (int offset = 0; offset < 6; offset++)
+      log_status_through_register_reset(offset);
+    for (int offset = 0; offset < 4; offset++)
+      log_status_request_in_register_reset(offset);
+
+    // a read cut off by a register port reset with the wrap about its accept edge
+    for (int wrap_after = 0; wrap_after <= 2; wrap_after++)
+      wrap_at_read(0, wrap_after, 0, 1);
+
+    // a core reset in each clk cycle of a read
+    for (int offset = 0; offset < 70; offset++)
+      log_status_under_core_reset(offset);
+  endtask
+
   task automatic run_resets();
     logic [31:0] data;
     restart();
@@ -2633,6 +2994,8 @@ module trc_tb;
 
     peak_under_register_reset();
     finish_traffic();
+
+    wrap_flag_resets();
   endtask
 
   // A load of some test_clk pulses, one capture pulse of clk with test_mode low, then
