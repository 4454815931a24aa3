`timescale 1ns/1ps

module trc_tb;
  import trc_model_pkg::*;

  localparam real WATCHDOG_NS = 2_000_000.0;
  localparam int  FAIL_PRINT_LIMIT = 40;

  // clocks
  real  clk_period = 1.0;
  bit   clk_run = 1;
  bit   reg_run = 1;
  logic clk = 0;
  logic reg_clk = 0;
  logic test_clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = clk_run ? !clk : 1'b0;
    end
  end

  // reg_clk edges stay clear of clk edges
  initial begin
    #3.3;
    forever begin
      #5.0;
      reg_clk = reg_run ? !reg_clk : 1'b0;
    end
  end

  // pins
  logic        rst_n = 0;
  logic        reg_rst_n = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic        hdr_valid [PORTS];
  logic [95:0] hdr_desc [PORTS];
  logic [47:0] vc_occupancy [PORTS];
  logic [7:0]  vc_stall [PORTS];
  logic [31:0] root_flag;
  logic        exp_valid;
  logic        exp_ready = 0;
  logic [63:0] exp_data;
  logic        exp_last;
  logic        csr_req = 0;
  logic        csr_write = 0;
  logic [15:0] csr_addr = 0;
  logic [31:0] csr_wdata = 0;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic [7:0]  scan_in [PORTS];
  logic [7:0]  scan_out [PORTS];
  logic [7:0]  scan_top_in = 0;
  logic [7:0]  scan_top_out;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      hdr_valid[p] = 0;
      hdr_desc[p] = '0;
      vc_occupancy[p] = '0;
      vc_stall[p] = '0;
      scan_in[p] = '0;
    end
  end

  trc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .hdr0_valid    (hdr_valid[0]),
    .hdr0_desc     (hdr_desc[0]),
    .hdr1_valid    (hdr_valid[1]),
    .hdr1_desc     (hdr_desc[1]),
    .hdr2_valid    (hdr_valid[2]),
    .hdr2_desc     (hdr_desc[2]),
    .hdr3_valid    (hdr_valid[3]),
    .hdr3_desc     (hdr_desc[3]),
    .vc0_occupancy (vc_occupancy[0]),
    .vc0_stall     (vc_stall[0]),
    .vc1_occupancy (vc_occupancy[1]),
    .vc1_stall     (vc_stall[1]),
    .vc2_occupancy (vc_occupancy[2]),
    .vc2_stall     (vc_stall[2]),
    .vc3_occupancy (vc_occupancy[3]),
    .vc3_stall     (vc_stall[3]),
    .root_flag     (root_flag),
    .exp_valid     (exp_valid),
    .exp_ready     (exp_ready),
    .exp_data      (exp_data),
    .exp_last      (exp_last),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .scan0_in      (scan_in[0]),
    .scan0_out     (scan_out[0]),
    .scan1_in      (scan_in[1]),
    .scan1_out     (scan_out[1]),
    .scan2_in      (scan_in[2]),
    .scan2_out     (scan_out[2]),
    .scan3_in      (scan_in[3]),
    .scan3_out     (scan_out[3]),
    .scan_top_in   (scan_top_in),
    .scan_top_out  (scan_top_out)
  );

  // protocol checkers
  bit armed = 0;
  bit port_quiet = 0;
  bit exp_check = 0;

  trc_csr_checker u_csr_checker (
    .reg_clk   (reg_clk),
    .enable    (armed && reg_rst_n && port_quiet),
    .csr_req   (csr_req),
    .csr_write (csr_write),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata)
  );

  trc_exp_checker u_exp_checker (
    .clk       (clk),
    .enable    (exp_check && rst_n),
    .exp_valid (exp_valid),
    .exp_ready (exp_ready),
    .exp_data  (exp_data),
    .exp_last  (exp_last)
  );


  // failures and the number of comparisons made
  int unsigned failures = 0;
  longint      cycle = 0;
  int unsigned records_checked = 0;
  int unsigned reads_checked = 0;
  int unsigned root_cycles_checked = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= FAIL_PRINT_LIMIT)
      $display("BENCH FAIL %0t edge %0d: %s", $time, cycle, text);
  endfunction

  function automatic void check(string what, logic [63:0] seen, logic [63:0] expected);
    if (seen !== expected)
      fail($sformatf("%s: expected %0h, seen %0h", what, expected, seen));
  endfunction

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog expired at %0t", $time);
    $finish;
  end

  // collector state
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_CUT, READY_AFTER_VALID} ready_t;

  ready_t      ready_mode = READY_HIGH;
  int unsigned ready_percent = 70;
  int unsigned ready_hold = 0;
  bit          first_beat_held = 0;
  logic [63:0] first_beat;
  int unsigned cut_records = 0;
  int unsigned records_received = 0;
  int unsigned received_since_reset [PORTS];
  int unsigned skipped [PORTS];
  bit          allow_drops [PORTS];
  int unsigned resets_at_first_beat = 0;
  int          export_order [$];

  // estimates that chosen samples must carry, by port and time, and the sampler
  // count after the last header queued on each port
  int unsigned queued_running [PORTS];
  int unsigned expected_estimate [PORTS][longint];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      received_since_reset[p] = 0;
      skipped[p] = 0;
      allow_drops[p] = 0;
    end
  end

  // model, fed with the pins at every rising edge of clk
  trc_model    model;
  int unsigned core_resets = 0;
  bit          sample_to_core = 0;
  bit          clear_to_core = 0;
  bit          ack_to_reg = 0;
  access_t     sampled_access;
  int unsigned exported_since_reset = 0;
  int unsigned headers_driven [PORTS];
  longint      core_reset_end = -1;

  // F and R of the last core reset, as sampled at the pin
  longint      reset_low_edge = -1;
  longint      reset_high_edge = -1;
  bit          reset_was_low = 1;

  always @(posedge clk) begin
    if (model != null && !test_mode) begin
      bit was_in_reset;
      bit core_was_in_reset;
      was_in_reset = model.top_reset;
      core_was_in_reset = model.core_reset;
      model.clock(rst_n, hdr_valid, hdr_desc, vc_occupancy, vc_stall);
      cycle = model.edge_count;
      if (model.top_reset && !was_in_reset)
        core_resets++;
      if (!model.core_reset && core_was_in_reset)
        core_reset_end = model.edge_count;
      if (!rst_n && !reset_was_low)
        reset_low_edge = model.edge_count;
      if (rst_n && reset_was_low)
        reset_high_edge = model.edge_count;
      reset_was_low = !rst_n;
      if (model.top_reset || model.slice_reset) begin
        exported_since_reset = 0;
        for (int p = 0; p < PORTS; p++) begin
          received_since_reset[p] = 0;
          skipped[p] = 0;
        end
      end
      for (int p = 0; p < PORTS; p++)
        if (hdr_valid[p])
          headers_driven[p]++;
      if (sample_to_core) begin
        model.request(sampled_access, model.edge_count + 2);
        sample_to_core = 0;
      end
      if (clear_to_core) begin
        model.withdraw(model.edge_count + 2);
        clear_to_core = 0;
      end
      if (model.access_done && model.access_ack_edge == model.edge_count)
        ack_to_reg = 1;
    end
  end

  // outputs during and after a core reset
  always @(negedge clk) begin
    if (armed && model != null && !test_mode) begin
      if (model.top_reset) begin
        check("exp_valid in core reset", exp_valid, 0);
        check("root_flag in core reset", root_flag, 0);
      end else begin
        if (root_flag !== model.root_flags())
          fail($sformatf("root_flag: expected %h, seen %h", model.root_flags(), root_flag));
        root_cycles_checked++;
      end
    end
  end

  // register port timing
  longint reg_edge = 0;
  bit     reg_low_1 = 1;
  bit     reg_low_2 = 1;
  bit     port_reset = 1;
  bit     request_held = 0;
  longint ack_rise_edge = -1;
  longint ack_fall_edge = -1;
  bit     ack_seen = 0;
  longint port_reset_last = 0;
  longint port_release_edge = -1;

  always @(posedge reg_clk) begin
    reg_edge++;
    if (reg_low_1 && reg_rst_n)
      port_release_edge = reg_edge;
    port_reset = reg_low_2;
    reg_low_2 = reg_low_1;
    reg_low_1 = !reg_rst_n;
    if (port_reset)
      port_reset_last = reg_edge;

    if (!port_reset && csr_req && !request_held) begin
      request_held = 1;
      sampled_access = '{write: csr_write, address: csr_addr, data: csr_wdata};
      sample_to_core = 1;
    end else if (request_held && (port_reset || !csr_req)) begin
      request_held = 0;
      clear_to_core = 1;
      if (ack_seen && !port_reset)
        ack_fall_edge = reg_edge + 3;
    end

    if (ack_to_reg) begin
      ack_rise_edge = reg_edge + 2;
      ack_to_reg = 0;
    end
  end

  always @(negedge reg_clk) begin
    bit quiet;
    quiet = armed && reg_rst_n && !port_reset && reg_edge > port_reset_last + 1;
    port_quiet <= quiet;
    if (quiet && ack_rise_edge >= 0 && reg_edge >= ack_rise_edge) begin
      if (reg_edge == ack_rise_edge && csr_ack !== 1'b1)
        fail($sformatf("csr: csr_ack not high at reg_clk edge %0d", ack_rise_edge));
      ack_rise_edge = -1;
    end else if (quiet && csr_ack === 1'b1 && !ack_seen) begin
      if (ack_rise_edge >= 0)
        fail($sformatf("csr: csr_ack rose at reg_clk edge %0d, expected %0d", reg_edge, ack_rise_edge));
      else
        fail($sformatf("csr: csr_ack rose at reg_clk edge %0d with no access completed", reg_edge));
      ack_rise_edge = -1;
    end
    if (quiet && ack_fall_edge >= 0 && reg_edge >= ack_fall_edge) begin
      if (csr_ack !== 1'b0)
        fail($sformatf("csr: csr_ack still high at reg_clk edge %0d", reg_edge));
      ack_fall_edge = -1;
    end else if (quiet && ack_fall_edge >= 0 && csr_ack !== 1'b1) begin
      fail($sformatf("csr: csr_ack fell at reg_clk edge %0d, expected %0d", reg_edge, ack_fall_edge));
      ack_fall_edge = -1;
    end
    ack_seen = csr_ack === 1'b1;
    if (!quiet) begin
      ack_rise_edge = -1;
      ack_fall_edge = -1;
    end
    if (armed && port_reset)
      check("csr_ack in register port reset", {csr_ack, csr_rdata}, 0);
  end

  // header sources
  typedef enum int {TRAFFIC_IDLE, TRAFFIC_QUEUE, TRAFFIC_RANDOM, TRAFFIC_FLOWS} traffic_t;

  typedef struct {
    bit          valid;
    logic [63:0] key;
    logic [2:0]  vc;
  } header_t;

  traffic_t    traffic [PORTS];
  int unsigned valid_percent [PORTS];
  header_t     header_queue [PORTS][$];
  logic [63:0] flows [PORTS][$];
  bit          vc_random = 0;
  event        tick;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      traffic[p] = TRAFFIC_IDLE;
      valid_percent[p] = 100;
      headers_driven[p] = 0;
    end
  end

  function automatic logic [63:0] random_key();
    return {$urandom, $urandom};
  endfunction

  function automatic header_t next_header(int p);
    header_t header;
    header.valid = 0;
    header.key = random_key();
    header.vc = 3'($urandom_range(0, 7));
    case (traffic[p])
      TRAFFIC_QUEUE:
        if (header_queue[p].size() > 0)
          header = header_queue[p].pop_front();
      TRAFFIC_RANDOM:
        header.valid = $urandom_range(1, 100) <= valid_percent[p];
      TRAFFIC_FLOWS: begin
        header.valid = $urandom_range(1, 100) <= valid_percent[p];
        if (flows[p].size() > 0)
          header.key = flows[p][$urandom_range(0, flows[p].size() - 1)];
      end
      default: ;
    endcase
    return header;
  endfunction

  // Headers and VC status stop from edge R+5 of a core reset while quiet_after_release
  // is set. The edge is counted on the model, because in the coverage build another
  // process reads the module variable cycle one edge late.
  bit quiet_after_release = 0;

  // drive on the falling edge, sampled at the next rising edge
  always @(negedge clk) begin
    if (quiet_after_release && reset_high_edge > reset_low_edge &&
        model.edge_count + 1 >= reset_high_edge + 5) begin
      for (int p = 0; p < PORTS; p++) begin
        traffic[p] = TRAFFIC_IDLE;
        header_queue[p].delete();
        vc_occupancy[p] <= '0;
        vc_stall[p] <= '0;
      end
      vc_random = 0;
      quiet_after_release = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      header_t header;
      header = next_header(p);
      hdr_valid[p] <= header.valid;
      hdr_desc[p] <= {29'($urandom), header.vc, header.key};
      if (vc_random) begin
        vc_occupancy[p] <= {$urandom, 16'($urandom)};
        vc_stall[p] <= 8'($urandom);
      end
    end
    -> tick;
  end

  task automatic cycles(int unsigned count);
    repeat (count) @(tick);
  endtask

  function automatic void send(int p, logic [63:0] key, logic [2:0] vc = 0);
    header_queue[p].push_back('{valid: 1, key: key, vc: vc});
  endfunction

  function automatic void gap(int p, int unsigned count = 1);
    repeat (count)
      header_queue[p].push_back('{valid: 0, key: '0, vc: '0});
  endfunction

  // timestamp that the next header queued on port p will carry
  function automatic longint next_time(int p);
    return model.time_base.timestamp + header_queue[p].size();
  endfunction

  // pad port p with idle cycles so that the next header carries time tau
  function automatic void gap_until(int p, longint tau);
    longint now;
    now = next_time(p);
    if (tau < now)
      $fatal(1, "gap_until: time %0d already passed on port %0d", tau, p);
    gap(p, tau - now);
  endfunction

  function automatic logic [63:0] filler_key(logic [63:0] avoid [$]);
    logic [63:0] key;
    bit clash;
    do begin
      key = random_key();
      clash = 0;
      foreach (avoid[i])
        for (int row = 0; row < ROWS; row++)
          if (model.hash.index(row, key) >> 2 == model.hash.index(row, avoid[i]) >> 2)
            clash = 1;
    end while (clash);
    return key;
  endfunction

  // a key whose indices differ from those of key by difference, under care
  function automatic logic [63:0] partner(logic [63:0] key, logic [8:0] difference [ROWS],
                                          logic [8:0] care [ROWS]);
    logic [63:0] offset;
    offset = model.hash.key_for(difference, care, random_key());
    if (!model.hash.solved)
      $fatal(1, "partner: index difference not reachable");
    return key ^ offset;
  endfunction

  task automatic drain_queues();
    bit busy;
    do begin
      cycles(1);
      busy = 0;
      for (int p = 0; p < PORTS; p++)
        if (header_queue[p].size() > 0)
          busy = 1;
    end while (busy);
    cycles(8);
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < PORTS; p++) begin
      traffic[p] = TRAFFIC_IDLE;
      header_queue[p].delete();
    end
    vc_random = 0;
    cycles(10);
  endtask

  // export collector
  always @(negedge clk) begin
    bit ready;
    case (ready_mode)
      READY_HIGH: ready = 1;
      READY_LOW: ready = 0;
      READY_CUT: ready = !first_beat_held;
      READY_AFTER_VALID: ready = exp_valid === 1'b1;
      default: ready = $urandom_range(1, 100) <= ready_percent;
    endcase
    if (ready_hold > 0) begin
      ready = 0;
      ready_hold--;
    end
    exp_ready <= ready;
    if (exp_check && ready && exp_valid === 1'b1)
      take_beat(exp_data, exp_last);
  end

  function automatic void take_beat(logic [63:0] data, logic last);
    if (!last) begin
      if (first_beat_held) begin
        // a cut record is legal only across a core reset
        if (core_resets == resets_at_first_beat)
          fail("export: first beat followed by another first beat without a core reset");
        cut_records++;
      end
      first_beat_held = 1;
      first_beat = data;
      resets_at_first_beat = core_resets;
      return;
    end
    if (!first_beat_held) begin
      fail("export: last beat without a first beat");
      return;
    end
    first_beat_held = 0;
    if (core_resets != resets_at_first_beat) begin
      fail("export: record completed across a core reset");
      return;
    end
    records_received++;
    exported_since_reset++;
    check_record({first_beat, data});
  endfunction

  function automatic void check_record(logic [127:0] bits);
    record_t seen;
    int p;
    int found;
    seen = unpack_record(bits);
    p = seen.slice_id;
    found = -1;
    foreach (model.slices[p].records[i])
      if (model.slices[p].records[i].time_now == seen.time_now) begin
        found = i;
        break;
      end
    if (found < 0) begin
      fail($sformatf("export: unexpected record %s", record_text(seen)));
      return;
    end
    if (found > 0) begin
      if (!allow_drops[p])
        fail($sformatf("export: port %0d lost %0d records before %s", p, found, record_text(seen)));
      skipped[p] += found;
    end
    if (expected_estimate[p].exists(seen.time_now)) begin
      check($sformatf("port %0d estimate of the sample at time %0d", p, seen.time_now),
            seen.estimate, expected_estimate[p][seen.time_now]);
      expected_estimate[p].delete(seen.time_now);
    end
    if (pack_record(model.slices[p].records[found]) !== bits)
      fail($sformatf("export: record mismatch, expected %s, seen %s",
                     record_text(model.slices[p].records[found]), record_text(seen)));
    for (int i = 0; i <= found; i++)
      void'(model.slices[p].records.pop_front());
    records_checked++;
    received_since_reset[p]++;
    export_order.push_back(p);
  endfunction

  task automatic wait_export_idle(int unsigned limit = 20000);
    int unsigned idle;
    idle = 0;
    for (int i = 0; i < limit && idle < 64; i++) begin
      cycles(1);
      idle = exp_valid ? 0 : idle + 1;
    end
    if (idle < 64)
      fail("export: stream did not go idle");
  endtask

  // register port master on the falling edge of reg_clk
  bit          csr_busy = 0;

  task automatic csr_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    int unsigned wait_count;
    completed = 0;
    read_data = '0;
    while (csr_busy)
      @(negedge reg_clk);
    csr_busy = 1;
    @(negedge reg_clk);
    while (!reg_rst_n || csr_ack === 1'b1)
      @(negedge reg_clk);
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1;
    wait_count = 0;
    do begin
      @(negedge reg_clk);
      wait_count++;
      if (!reg_rst_n) begin
        csr_req = 0;
        csr_busy = 0;
        return;
      end
    end while (csr_ack !== 1'b1 && wait_count < 500);
    if (csr_ack !== 1'b1) begin
      fail($sformatf("csr: no acknowledge for address %h", address));
      csr_req = 0;
      csr_busy = 0;
      return;
    end
    read_data = csr_rdata;
    completed = 1;
    if (!model.access_done)
      fail($sformatf("csr: acknowledge for address %h before the model completed it", address));
    else if (model.access_result_known) begin
      check($sformatf("csr read data at %h", address), read_data, model.access_result);
      reads_checked++;
    end
    csr_req = 0;
    wait_count = 0;
    do begin
      @(negedge reg_clk);
      wait_count++;
      if (!reg_rst_n)
        break;
    end while (csr_ack !== 1'b0 && wait_count < 500);
    if (reg_rst_n && csr_ack !== 1'b0)
      fail($sformatf("csr: acknowledge for address %h never fell", address));
    csr_busy = 0;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    csr_access(1, address, data, unused, completed);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    bit completed;
    csr_access(0, address, '0, data, completed);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s at %h: expected %h, seen %h", what, address, expected, data));
  endtask

  task automatic slice_write(int p, logic [9:0] register, logic [31:0] data);
    reg_write(slice_address(p, register), data);
  endtask

  task automatic slice_read(int p, logic [9:0] register, output logic [31:0] data);
    reg_read(slice_address(p, register), data);
  endtask

  task automatic all_slices_write(logic [9:0] register, logic [31:0] data);
    for (int p = 0; p < PORTS; p++)
      slice_write(p, register, data);
  endtask

  task automatic wait_csr_idle();
    while (csr_busy)
      @(negedge reg_clk);
  endtask

  // heavy-hitter table, read through the holding register
  task automatic read_heavy(int p, int i);
    logic [31:0] data;
    slice_read(p, CFG_HH_BASE + 4 * i, data);
    slice_read(p, CFG_HH_BASE + 4 * i + 1, data);
    slice_read(p, CFG_HH_BASE + 4 * i + 2, data);
  endtask

  task automatic read_heavy_table(int p);
    for (int i = 0; i < HH_ENTRIES; i++)
      read_heavy(p, i);
  endtask

  task automatic read_log(int index);
    logic [31:0] data;
    reg_write(ADDR_LOG_INDEX, index);
    reg_read(ADDR_LOG_LO, data);
    reg_read(ADDR_LOG_HI, data);
  endtask

  // counters after the stream has drained
  task automatic check_counters();
    logic [31:0] data;
    for (int p = 0; p < PORTS; p++) begin
      slice_read(p, CFG_FLIT_COUNT, data);
      slice_read(p, CFG_SAMPLE_COUNT, data);
      slice_read(p, CFG_DROP_COUNT, data);
      check($sformatf("port %0d DROP_COUNT against the sequence gaps", p), data,
            skipped[p] + model.slices[p].records.size());
      if (!allow_drops[p])
        check($sformatf("port %0d records never exported", p), model.slices[p].records.size(), 0);
    end
    reg_read(ADDR_EXPORT_COUNT, data);
    check("EXPORT_COUNT", data, exported_since_reset);
    reg_read(ADDR_EXPORT_LEVEL, data);
    check("EXPORT_LEVEL", data, 0);
  endtask

  task automatic finish_traffic();
    stop_traffic();
    ready_mode = READY_HIGH;
    wait_export_idle();
    check_counters();
  endtask

  // resets
  task automatic core_reset(int unsigned length = 16);
    @(tick);
    rst_n = 0;
    cycles(length);
    rst_n = 1;
    cycles(6);
  endtask

  task automatic reg_reset(int unsigned length = 4);
    @(negedge reg_clk);
    reg_rst_n = 0;
    repeat (length) @(negedge reg_clk);
    reg_rst_n = 1;
    repeat (3) @(negedge reg_clk);
  endtask

  // core reset with an EPOCH_LENGTH write held across it, so the length applies from the start
  task automatic restart(logic [31:0] epoch_length = 65536);
    wait_csr_idle();
    @(tick);
    rst_n = 0;
    fork
      reg_write(ADDR_EPOCH_LENGTH, epoch_length);
    join_none
    cycles(24);
    rst_n = 1;
    cycles(4);
    wait_csr_idle();
    for (int p = 0; p < PORTS; p++)
      header_queue[p].delete();
  endtask

  task automatic power_up();
    rst_n = 0;
    reg_rst_n = 0;
    repeat (20) @(negedge clk);
    repeat (5) @(negedge reg_clk);
    reg_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    repeat (4) @(negedge reg_clk);
    armed = 1;
    exp_check = 1;
    cycles(4);
  endtask

  // random keys on every port in every cycle
  task automatic run_workload();
    longint      traffic_edges;
    longint      accepted;
    logic [31:0] data;
    restart(2000);
    all_slices_write(CFG_SAMPLE_INTERVAL, 64);
    for (int p = 0; p < PORTS; p++) begin
      headers_driven[p] = 0;
      traffic[p] = TRAFFIC_RANDOM;
      valid_percent[p] = 100;
    end
    vc_random = 1;
    traffic_edges = model.edge_count;
    cycles(6000);
    for (int p = 0; p < PORTS; p++)
      traffic[p] = TRAFFIC_IDLE;
    traffic_edges = model.edge_count - traffic_edges;
    stop_traffic();
    accepted = 0;
    for (int p = 0; p < PORTS; p++) begin
      slice_read(p, CFG_FLIT_COUNT, data);
      check($sformatf("port %0d headers accepted", p), data, headers_driven[p]);
      accepted += data;
    end
    $display("FIGURE headers_per_cycle %0.3f", real'(accepted) / real'(traffic_edges));
    finish_traffic();
  endtask

  // export peak

  // count samples queued on port p, each after the fillers that come before it
  function automatic void queue_samples(int p, int unsigned count);
    if (header_queue[p].size() == 0)
      queued_running[p] = model.slices[p].running;
    repeat (count) begin
      send_fillers(p, to_next_sample(p), '{});
      send_counted(p, random_key());
    end
  endfunction

  task automatic settle_records();
    drain_queues();
    cycles(24);
  endtask

  // A record's header sampled at the pins at edge t enters the record queue at t+6, leaves
  // it on rec_valid from t+7 with its last beat at t+11, and is written to the FIFO at t+12.
  localparam int WRITE_DELAY = 12;

  // Both clocks keep their phase, so a request raised on the third falling edge of reg_clk
  // after a planning edge is accepted a fixed number of clk edges after it. The first
  // timed read measures that number.
  longint accept_delay = -1;

  // a read accepted at A with the record of one header on port p written at A + write_after
  task automatic read_at_write(logic [15:0] address, int p, int write_after, output logic [31:0] data);
    longint planned;
    bit completed;
    if (accept_delay < 0) begin
      wait_csr_idle();
      @(negedge reg_clk);
      planned = model.edge_count;
      repeat (2) @(negedge reg_clk);
      reg_read(ADDR_EXPORT_LEVEL, data);
      accept_delay = model.access_accept - planned;
    end
    wait_csr_idle();
    @(negedge reg_clk);
    planned = model.edge_count;
    begin
      longint sample_edge;
      int unsigned fillers;
      sample_edge = planned + accept_delay + write_after - WRITE_DELAY;
      queued_running[p] = model.slices[p].running;
      fillers = to_next_sample(p);
      gap_until(p, model.time_base.timestamp + sample_edge - planned - TIME_DELAY - fillers);
      send_fillers(p, fillers, '{});
      send_counted(p, random_key());
    end
    repeat (2) @(negedge reg_clk);
    csr_access(0, address, 0, data, completed);
    if (model.access_accept != planned + accept_delay)
      fail($sformatf("timed read of %h accepted at edge %0d, planned for %0d", address,
                     model.access_accept, planned + accept_delay));
  endtask

  // Exact peaks under a stalled collector, one record at a time from port 0. Records pass
  // through the RAMs into the prefetch buffer and the output registers until those are
  // full, and only the peak sees them there.
  task automatic peak_rises();
    logic [31:0] data;
    int unsigned level;
    traffic[0] = TRAFFIC_QUEUE;
    level = 0;
    for (int i = 0; i < 4 && level == 0; i++) begin
      queue_samples(0, 1);
      settle_records();
      reg_read(ADDR_EXPORT_LEVEL, data);
      level = data;
      reg_expect(ADDR_EXPORT_PEAK, 1, "EXPORT_PEAK of records passing through the FIFO");
      reg_expect(ADDR_EXPORT_PEAK, level, "EXPORT_PEAK read again");
    end
    check("EXPORT_LEVEL once the export buffers are full", level, 1);

    // write delay, against EXPORT_LEVEL
    read_at_write(ADDR_EXPORT_LEVEL, 0, 1, data);
    check("EXPORT_LEVEL read one edge before a FIFO write", data, level);
    level++;
    read_at_write(ADDR_EXPORT_LEVEL, 0, 0, data);
    level++;
    check("EXPORT_LEVEL read at the edge of a FIFO write", data, level);
    reg_expect(ADDR_EXPORT_PEAK, level, "EXPORT_PEAK after two writes");

    // reads at, one edge after and one edge before a rise
    read_at_write(ADDR_EXPORT_PEAK, 0, 0, data);
    check("EXPORT_PEAK read at the edge of a rise", data, level);
    level++;
    reg_expect(ADDR_EXPORT_PEAK, level, "EXPORT_PEAK read after a read at a rise");
    read_at_write(ADDR_EXPORT_PEAK, 0, -1, data);
    level++;
    check("EXPORT_PEAK read one edge after a rise", data, level);
    read_at_write(ADDR_EXPORT_PEAK, 0, 1, data);
    check("EXPORT_PEAK read one edge before a rise", data, level);
    level++;

    // back to back, with no change between
    reg_expect(ADDR_EXPORT_PEAK, level, "EXPORT_PEAK after a read before a rise");
    reg_expect(ADDR_EXPORT_PEAK, level, "EXPORT_PEAK read again at a steady level");

    // fifteen records, all of the low four bits
    queue_samples(0, 15 - level);
    settle_records();
    reg_expect(ADDR_EXPORT_LEVEL, 15, "EXPORT_LEVEL after fifteen records");
    reg_expect(ADDR_EXPORT_PEAK, 15, "EXPORT_PEAK after fifteen records");
    traffic[0] = TRAFFIC_IDLE;
  endtask

  // while exp_ready is low the level only rises, so each peak lies between the levels read
  // either side of it
  task automatic peak_between_levels(int unsigned rounds);
    logic [31:0] lower;
    logic [31:0] peak;
    logic [31:0] upper;
    repeat (rounds) begin
      reg_read(ADDR_EXPORT_LEVEL, lower);
      reg_read(ADDR_EXPORT_PEAK, peak);
      reg_read(ADDR_EXPORT_LEVEL, upper);
      if (peak < lower || peak > upper)
        fail($sformatf("EXPORT_PEAK %0d outside the levels %0d and %0d read either side", peak,
                       lower, upper));
    end
  endtask

  // traffic stopped until every record is in the FIFO, where the peak equals the level
  task automatic peak_at_rest(string what, output logic [31:0] level);
    stop_traffic();
    cycles(40);
    reg_read(ADDR_EXPORT_LEVEL, level);
    reg_expect(ADDR_EXPORT_PEAK, level, what);
    reg_expect(ADDR_EXPORT_PEAK, level, {what, ", read again"});
  endtask

  // The level falls by one every two cycles while a stopped stream drains, and accept edges
  // lie whole reg_clk periods apart, so a level read at one accept edge gives the level at
  // the next.
  function automatic int unsigned level_at(int unsigned level, longint read_edge, longint edge_index);
    if ((edge_index - read_edge) % 2 != 0)
      fail($sformatf("accept edges %0d and %0d an odd distance apart", read_edge, edge_index));
    return level - (edge_index - read_edge) / 2;
  endfunction

  // A stopped stream drained with the falls on either parity of the accept edges, so that a
  // read meets a fall in the edge after it in one of the two. Each read's interval starts
  // from the level of its own cycle, and a write starts none.
  task automatic peak_draining();
    logic [31:0] level;
    logic [31:0] data;
    longint      level_edge;
    longint      restart_edge;
    int unsigned restart_level;
    ready_mode = READY_LOW;
    for (int p = 0; p < PORTS; p++)
      traffic[p] = TRAFFIC_RANDOM;
    cycles(1400);
    peak_at_rest("EXPORT_PEAK of a stopped stream", level);
    restart_level = level;
    ready_mode = READY_HIGH;
    cycles(20);
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1) begin
        ready_hold = 1;
        cycles(2);
      end
      reg_read(ADDR_EXPORT_LEVEL, level);
      level_edge = model.access_accept;
      reg_read(ADDR_EXPORT_PEAK, data);
      check($sformatf("EXPORT_PEAK draining, phase %0d, first read", phase), data, restart_level);
      restart_edge = model.access_accept;
      restart_level = level_at(level, level_edge, restart_edge);
      reg_read(ADDR_EXPORT_PEAK, data);
      check($sformatf("EXPORT_PEAK draining, phase %0d, second read", phase), data, restart_level);
      restart_level = level_at(level, level_edge, model.access_accept);
    end
    if (restart_level == 0)
      fail("EXPORT_PEAK draining: the FIFO ran empty before the last read");
    wait_export_idle();
    reg_write(ADDR_EXPORT_PEAK, 32'hFFFF_FFFF);
    reg_expect(ADDR_EXPORT_PEAK, restart_level, "EXPORT_PEAK after a write to it");
    reg_expect(ADDR_EXPORT_PEAK, 0, "EXPORT_PEAK of the drained FIFO");
  endtask

  // fill the record FIFO, then drain it while traffic goes on
  task automatic run_backlog();
    logic [31:0] data;
    int unsigned start_count;
    int unsigned dropped;
    logic [31:0] level;
    restart();
    reg_expect(ADDR_EXPORT_PEAK, 0, "EXPORT_PEAK after a core reset");
    all_slices_write(CFG_SAMPLE_INTERVAL, 16);
    ready_mode = READY_LOW;
    peak_rises();
    for (int p = 0; p < PORTS; p++) begin
      allow_drops[p] = 1;
      traffic[p] = TRAFFIC_RANDOM;
      valid_percent[p] = 100;
    end
    vc_random = 1;
    fork
      cycles(1000);
      peak_between_levels(3);
    join
    peak_at_rest("EXPORT_PEAK with the traffic stopped", level);
    for (int p = 0; p < PORTS; p++)
      traffic[p] = TRAFFIC_RANDOM;
    vc_random = 1;
    fork
      cycles(1600);
      peak_between_levels(5);
    join
    reg_read(ADDR_EXPORT_LEVEL, data);
    check("EXPORT_LEVEL with the FIFO full", data, 512);
    reg_expect(ADDR_EXPORT_PEAK, 512, "EXPORT_PEAK with the FIFO full");
    reg_expect(ADDR_EXPORT_PEAK, 512, "EXPORT_PEAK with the FIFO full, read again");
    start_count = records_received;
    ready_mode = READY_HIGH;
    cycles(1000);
    $display("FIGURE export_records_per_cycle %0.3f", real'(records_received - start_count) / 1000.0);

    // the interval of a read at the full level starts from it
    reg_expect(ADDR_EXPORT_PEAK, 512, "EXPORT_PEAK while draining from full");
    reg_read(ADDR_EXPORT_LEVEL, level);
    finish_traffic();
    reg_read(ADDR_EXPORT_PEAK, data);
    if (data < level)
      fail($sformatf("EXPORT_PEAK %0d below the level %0d read in its interval", data, level));
    reg_expect(ADDR_EXPORT_PEAK, 0, "EXPORT_PEAK of the empty FIFO");
    dropped = 0;
    for (int p = 0; p < PORTS; p++)
      dropped += skipped[p] + model.slices[p].records.size();
    if (dropped == 0)
      fail("backlog: no record was dropped, so the FIFO never filled");

    peak_draining();
    finish_traffic();
  endtask

  // links written by the FIFO arbiter from link start, and the start after them
  function automatic void arbiter_order(ref int unsigned start, input logic [3:0] full, ref int order [$]);
    while (full != 0) begin
      int unsigned link;
      link = start;
      while (!full[link])
        link = (link + 1) % PORTS;
      order.push_back(link);
      full[link] = 0;
      start = (link + 1) % PORTS;
    end
  endfunction

  // The ports of each round take their sixteenth header in the same cycle, so their
  // links fill at the same edge and the arbiter alone sets the export order.
  task automatic arbiter_rounds();
    logic [3:0]  rounds [$];
    int unsigned start;
    restart();
    all_slices_write(CFG_SAMPLE_INTERVAL, 16);
    ready_mode = READY_HIGH;
    for (int p = 0; p < PORTS; p++)
      traffic[p] = TRAFFIC_QUEUE;
    rounds = '{4'b1111, 4'b0010, 4'b1111, 4'b0100, 4'b1111, 4'b1000, 4'b1111, 4'b0101,
               4'b1010, 4'b1011, 4'b1101, 4'b0110, 4'b1110, 4'b0111};
    for (int i = 0; i < 6; i++)
      rounds.push_back(4'($urandom_range(1, 15)));
    start = 0;
    foreach (rounds[r]) begin
      int expected [$];
      int unsigned first;
      int unsigned wait_count;
      bit same;
      first = start;
      arbiter_order(start, rounds[r], expected);
      export_order.delete();
      for (int p = 0; p < PORTS; p++)
        if (rounds[r][p])
          repeat (16)
            send(p, random_key(), 3'($urandom));
      wait_count = 0;
      do begin
        cycles(1);
        wait_count++;
      end while (export_order.size() < expected.size() && wait_count < 200);
      cycles(4);
      same = export_order.size() == expected.size();
      foreach (expected[i])
        if (same && export_order[i] != expected[i])
          same = 0;
      if (!same)
        fail($sformatf("export: links %b full from start %0d left in the order %p, expected %p",
                       rounds[r], first, export_order, expected));
    end
    stop_traffic();
    wait_export_idle();
  endtask

  // every port sampling at N = 16 with no drops, under a stalling collector
  task automatic run_export();
    restart();
    all_slices_write(CFG_SAMPLE_INTERVAL, 16);
    for (int p = 0; p < PORTS; p++) begin
      traffic[p] = TRAFFIC_RANDOM;
      valid_percent[p] = 100;
    end
    vc_random = 1;
    ready_mode = READY_HIGH;
    cycles(2500);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    cycles(2500);
    ready_percent = 45;
    cycles(1500);
    ready_percent = 10;
    cycles(200);

    // a collector that raises exp_ready only once exp_valid is high, from an idle stream
    begin
      int unsigned received;
      ready_mode = READY_AFTER_VALID;
      for (int p = 0; p < PORTS; p++)
        traffic[p] = TRAFFIC_IDLE;
      cycles(300);
      received = records_received;
      for (int p = 0; p < PORTS; p++)
        traffic[p] = TRAFFIC_RANDOM;
      cycles(1000);
      if (records_received - received < 200)
        fail($sformatf("export: %0d records in 1000 cycles to a collector that waits for exp_valid",
                       records_received - received));
    end
    finish_traffic();

    arbiter_rounds();
  endtask

  // A flow under test, a flow in the same words and other lanes, and two crowds that share
  // their indices in every row but one. The crowds raise the other three rows, so the
  // estimates of a and b come from that one row and a fault in any row shows.
  typedef struct {
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] crowd_a;
    logic [63:0] crowd_b;
  } flow_set_t;

  function automatic logic [63:0] crowd_of(logic [63:0] key, int row);
    logic [8:0] difference [ROWS];
    logic [8:0] care [ROWS];
    logic [63:0] offset;
    for (int word = 1; word < 128; word++) begin
      for (int r = 0; r < ROWS; r++) begin
        difference[r] = r == row ? {7'(word), 2'b00} : 9'd0;
        care[r] = r == row ? 9'h1FC : 9'h1FF;
      end
      offset = model.hash.key_for(difference, care, random_key());
      if (model.hash.solved)
        return key ^ offset;
    end
    $fatal(1, "crowd_of: no word difference reachable in row %0d", row);
    return key;
  endfunction

  function automatic flow_set_t flow_set(int row, int lane);
    flow_set_t set;
    logic [8:0] target [ROWS];
    logic [8:0] care [ROWS];
    do begin
      for (int r = 0; r < ROWS; r++) begin
        target[r] = {7'($urandom), 2'(lane)};
        care[r] = r == row ? 9'h1FF : 9'h1FC;
      end
      set.a = model.hash.key_for(target, care, random_key());
    end while (!model.hash.solved);
    set.b = partner(set.a, '{9'd1, 9'd3, 9'd3, 9'd2}, '{9'h1FF, 9'h1FF, 9'h1FF, 9'h1FF});
    set.crowd_a = crowd_of(set.a, row);
    set.crowd_b = crowd_of(set.b, row);
    return set;
  endfunction

  function automatic void send_many(int p, logic [63:0] key, int unsigned count);
    repeat (count)
      send(p, key);
  endfunction

  // key at the given distance, with fillers between
  function automatic void send_spaced(int p, logic [63:0] first, logic [63:0] second,
                                      int unsigned distance, logic [63:0] avoid [$]);
    send(p, first);
    repeat (distance - 1)
      send(p, filler_key(avoid));
    send(p, second);
  endfunction

  // back to back and at distances 2 to 4, alone and with the flow in the next lane
  function automatic void forwarding_cases(int p, flow_set_t set);
    logic [63:0] avoid [$];
    avoid = '{set.a, set.b, set.crowd_a, set.crowd_b};
    send_many(p, set.crowd_a, 20);
    send_many(p, set.crowd_b, 20);
    send_many(p, set.a, 30);
    repeat (20)
      send_spaced(p, set.a, filler_key(avoid), 2, avoid);
    repeat (10)
      send_spaced(p, set.a, filler_key(avoid), 3, avoid);
    repeat (6)
      send_spaced(p, set.a, filler_key(avoid), 4, avoid);
    repeat (20) begin
      send(p, set.a);
      send(p, set.b);
    end
    repeat (8)
      send_spaced(p, set.a, set.b, 2, avoid);
    repeat (6)
      send_spaced(p, set.b, set.a, 3, avoid);
  endfunction

  // a word idle for a whole epoch, then hit back to back and more than three cycles apart,
  // and the other lane of that word written first across the stale roll; then one flow
  // streamed across two rolls behind its crowd
  function automatic void epoch_cases(int p, flow_set_t set, longint start, int unsigned length);
    logic [63:0] avoid [$];
    avoid = '{set.a, set.b, set.crowd_a, set.crowd_b};
    gap_until(p, start);
    send_many(p, set.a, 3);
    send(p, set.b);
    gap_until(p, start + length);
    while (next_time(p) < start + 2 * length - 4)
      send(p, filler_key(avoid));
    gap_until(p, start + 2 * length);
    send_many(p, set.crowd_a, 6);
    send_many(p, set.crowd_b, 6);
    send(p, set.b);
    send_many(p, set.a, 3);
    repeat (2) begin
      gap(p, 5);
      send(p, set.a);
    end
    for (int epoch = 3; epoch < 5; epoch++) begin
      gap_until(p, start + epoch * length);
      send_many(p, set.crowd_a, 8);
      send_many(p, set.a, length - 8);
    end
  endfunction

  // chosen samples
  function automatic int unsigned sample_interval(int p);
    return at_least(model.slices[p].sample_interval, 16);
  endfunction

  function automatic void send_counted(int p, logic [63:0] key);
    send(p, key);
    if (queued_running[p] >= sample_interval(p) - 1)
      queued_running[p] = 0;
    else
      queued_running[p]++;
  endfunction

  // valid headers that must go before the next one is sampled
  function automatic int unsigned to_next_sample(int p);
    if (queued_running[p] >= sample_interval(p) - 1)
      return 0;
    return sample_interval(p) - 1 - queued_running[p];
  endfunction

  function automatic void send_fillers(int p, int unsigned count, logic [63:0] avoid [$]);
    repeat (count)
      send_counted(p, filler_key(avoid));
  endfunction

  // key sampled with time tau, after fillers
  function automatic void sampled_hit(int p, logic [63:0] key, longint tau, logic [63:0] avoid [$],
                                      int unsigned estimate);
    int unsigned fillers;
    fillers = to_next_sample(p);
    gap_until(p, tau - fillers);
    send_fillers(p, fillers, avoid);
    expected_estimate[p][tau] = estimate;
    send_counted(p, key);
  endfunction

  // key at tau and again four cycles later, the second one sampled
  function automatic void sampled_pair(int p, logic [63:0] key, longint tau, logic [63:0] avoid [$],
                                       int unsigned estimate);
    int unsigned fillers;
    fillers = to_next_sample(p);
    fillers = (fillers == 0) ? sample_interval(p) - 1 : fillers - 1;
    gap_until(p, tau - fillers);
    send_fillers(p, fillers, avoid);
    send_counted(p, key);
    gap(p, 3);
    expected_estimate[p][tau + 4] = estimate;
    send_counted(p, key);
  endfunction

  typedef struct {
    longint tau;
    int     kind;
    int     pair;
  } roll_event_t;

  // a key that shares every row's word with key but the word of row, which is clear of avoid
  function automatic logic [63:0] crowd_apart(logic [63:0] key, int row, logic [63:0] avoid [$]);
    logic [8:0] difference [ROWS];
    logic [8:0] care [ROWS];
    logic [63:0] crowd;
    for (int word = 1; word < 128; word++) begin
      bit clash;
      for (int r = 0; r < ROWS; r++) begin
        difference[r] = r == row ? {7'(word), 2'b00} : 9'd0;
        care[r] = r == row ? 9'h1FC : 9'h1FF;
      end
      crowd = key ^ model.hash.key_for(difference, care, random_key());
      if (!model.hash.solved)
        continue;
      clash = 0;
      foreach (avoid[i])
        if (model.hash.index(row, crowd) >> 2 == model.hash.index(row, avoid[i]) >> 2)
          clash = 1;
      if (!clash)
        return crowd;
    end
    $fatal(1, "crowd_apart: no free word in row %0d", row);
    return key;
  endfunction

  // Pair i straddles roll first + 2i, with its first flit 1 + offset cycles before it.
  // Its flow hits its words three times two epochs earlier, so that a stale word that
  // is wrongly read back shows the old count. Once the words have been idle for a
  // whole epoch after the pair, a crowd raises all rows but one and the flow hits
  // again, so that an old count in that one row shows in the estimate.
  // The first write lands 3 - offset edges after the slice's roll edge, so it lands at
  // or after that edge only when the second flit already carries the new epoch. With
  // both flits in the old epoch (offset 4 to 8) it lands one to five edges before.
  function automatic void roll_pairs(int p, logic [63:0] keys [$], int offsets [$], longint first,
                                     int unsigned length);
    roll_event_t events [$];
    logic [63:0] avoid [$];
    logic [63:0] crowds [$];
    avoid = keys;
    foreach (keys[i])
      crowds.push_back(crowd_apart(keys[i], (i + p) % ROWS, keys));
    foreach (crowds[i])
      avoid.push_back(crowds[i]);
    queued_running[p] = model.slices[p].running;
    foreach (keys[i]) begin
      longint roll;
      longint tau;
      longint again;
      roll = (first + 2 * i) * length;
      tau = roll - 1 - offsets[i];
      again = (tau + 4 < roll) ? roll + length : roll + 2 * length + 4;
      events.push_back('{tau: roll - 3 * length + 6, kind: 0, pair: i});
      events.push_back('{tau: tau, kind: 1, pair: i});
      events.push_back('{tau: again, kind: 2, pair: i});
      events.push_back('{tau: again + 24, kind: 3, pair: i});
    end
    events.sort() with (item.tau);
    foreach (events[e]) begin
      roll_event_t event_item;
      longint roll;
      event_item = events[e];
      roll = (first + 2 * event_item.pair) * length;
      case (event_item.kind)
        0: begin
          gap_until(p, event_item.tau);
          repeat (3)
            send_counted(p, keys[event_item.pair]);
        end
        1: sampled_pair(p, keys[event_item.pair], event_item.tau, avoid,
                        event_item.tau + 4 < roll ? 2 : 1);
        2: begin
          gap_until(p, event_item.tau);
          repeat (6)
            send_counted(p, crowds[event_item.pair]);
        end
        default: sampled_hit(p, keys[event_item.pair], event_item.tau, avoid, 1);
      endcase
    end
  endfunction

  // a key whose index falls in word in every row, with free lanes
  function automatic logic [63:0] key_in_word(int word);
    logic [8:0] target [ROWS];
    logic [8:0] care [ROWS];
    logic [63:0] key;
    for (int r = 0; r < ROWS; r++) begin
      target[r] = {7'(word), 2'b00};
      care[r] = 9'h1FC;
    end
    key = model.hash.key_for(target, care, random_key());
    if (!model.hash.solved)
      $fatal(1, "key_in_word: word %0d not reachable in every row", word);
    return key;
  endfunction

  // The last header of an epoch reads its word's flags after the roll edge. Its flow
  // hits five cycles earlier with another header between, which clocks the flags once
  // more before the roll, and the estimate must still be 2. Epochs of 19 cycles hold
  // one such pair after 13 fillers, so that the second hit is a sample, and the key of
  // epoch w falls in word w of every row.
  function automatic void last_header_cases(int p, longint first, int unsigned length);
    int unsigned fillers;
    queued_running[p] = model.slices[p].running;
    fillers = (to_next_sample(p) + 1) % sample_interval(p);
    gap_until(p, first * length - length - fillers);
    send_fillers(p, fillers, '{});
    for (int word = 0; word < 128; word++) begin
      logic [63:0] key;
      logic [63:0] avoid [$];
      longint roll;
      key = key_in_word(word);
      avoid = '{key};
      roll = (first + word) * length;
      gap_until(p, roll - length);
      send_fillers(p, length - 6, avoid);
      send_counted(p, key);
      send_counted(p, filler_key(avoid));
      gap(p, 3);
      expected_estimate[p][roll - 1] = 2;
      send_counted(p, key);
    end
  endfunction

  // a key with the index of key in every row but row, where its word is word apart
  function automatic logic [63:0] crowd_at(logic [63:0] key, int row, logic [6:0] word);
    logic [8:0] difference [ROWS];
    logic [8:0] care [ROWS];
    logic [63:0] offset;
    for (int r = 0; r < ROWS; r++) begin
      difference[r] = r == row ? {word, 2'b00} : 9'd0;
      care[r] = r == row ? 9'h1FC : 9'h1FF;
    end
    offset = model.hash.key_for(difference, care, random_key());
    if (!model.hash.solved)
      return key;
    return key ^ offset;
  endfunction

  // Every word of every row is written once, left idle for the whole next epoch, and
  // read again in the epoch after, when its epoch bits match once more. Batch k takes
  // the 32 words of block k mod 4 in all rows, is written at the start of epoch k and
  // read in epoch k + 2, and looks at one row. Each key of a read follows a crowd that
  // raises the other three rows and is itself the sampled header, so an old count that
  // survives in that row shows as an estimate above 1. The crowd's word in the row
  // under test lies in the block written in the same epoch, so no crowd touches a
  // block that is idle or not yet read.
  function automatic void idle_word_sweep(int p, longint start, int unsigned length);
    logic [63:0] keys [16][32];
    logic [63:0] crowds [16][32];
    queued_running[p] = model.slices[p].running;
    for (int batch = 0; batch < 16; batch++) begin
      int row;
      row = (batch / 4 + p) % ROWS;
      for (int i = 0; i < 32; i++) begin
        keys[batch][i] = key_in_word(32 * (batch % 4) + i);
        crowds[batch][i] = keys[batch][i];
        for (int offset = 0; offset < 32 && crowds[batch][i] == keys[batch][i]; offset++)
          crowds[batch][i] = crowd_at(keys[batch][i], row, {2'b10, 5'(offset)});
        if (crowds[batch][i] == keys[batch][i])
          $fatal(1, "idle_word_sweep: no crowd for word %0d in row %0d", 32 * (batch % 4) + i, row);
      end
    end

    for (int epoch = 0; epoch < 18; epoch++) begin
      gap_until(p, start + epoch * length);
      if (epoch < 16)
        for (int i = 0; i < 32; i++)
          send_counted(p, keys[epoch][i]);
      if (epoch >= 2)
        for (int i = 0; i < 32; i++) begin
          int unsigned count;
          count = to_next_sample(p);
          if (count == 0)
            count = sample_interval(p);
          repeat (count)
            send_counted(p, crowds[epoch - 2][i]);
          expected_estimate[p][next_time(p)] = 1;
          send_counted(p, keys[epoch - 2][i]);
        end
      if (next_time(p) > start + (epoch + 1) * length - 8)
        $fatal(1, "idle_word_sweep: epoch %0d of port %0d overruns", epoch, p);
    end
  endfunction

  // forwarding, shared words, rolls, idle words and the first epoch after reset
  task automatic run_sketch();
    flow_set_t sets [PORTS][ROWS][4];
    longint start;
    logic [31:0] data;

    for (int p = 0; p < PORTS; p++)
      for (int row = 0; row < ROWS; row++)
        for (int lane = 0; lane < 4; lane++)
          sets[p][row][lane] = flow_set(row, lane);

    // old counts left in the SRAM words before a reset
    restart();
    for (int p = 0; p < PORTS; p++) begin
      flows[p].delete();
      for (int row = 0; row < ROWS; row++)
        flows[p].push_back(sets[p][row][0].a);
      traffic[p] = TRAFFIC_FLOWS;
      valid_percent[p] = 90;
    end
    cycles(300);
    stop_traffic();

    // the same flows in the first epoch after reset, each row in turn the minimum
    restart();
    all_slices_write(CFG_SAMPLE_INTERVAL, 16);
    all_slices_write(CFG_ADMIT_THRESHOLD, 1);
    for (int p = 0; p < PORTS; p++) begin
      traffic[p] = TRAFFIC_QUEUE;
      for (int row = 0; row < ROWS; row++)
        for (int lane = 0; lane < 4; lane++)
          forwarding_cases(p, sets[p][(row + p) % ROWS][lane]);
    end
    drain_queues();
    for (int p = 0; p < PORTS; p++)
      for (int row = 0; row < ROWS; row++)
        if (model.slices[p].heavy.find(sets[p][row][0].a) >= 0)
          read_heavy(p, model.slices[p].heavy.find(sets[p][row][0].a));

    // epochs of 40 cycles
    restart(40);
    all_slices_write(CFG_SAMPLE_INTERVAL, 16);
    all_slices_write(CFG_ADMIT_THRESHOLD, 1);
    start = (next_time(0) / 40 + 1) * 40;
    for (int p = 0; p < PORTS; p++) begin
      traffic[p] = TRAFFIC_QUEUE;
      for (int row = 0; row < ROWS; row++)
        epoch_cases(p, sets[p][row][(row + p) % 4], start + row * 200, 40);
    end
    drain_queues();
    for (int p = 0; p < PORTS; p++)
      if (model.slices[p].heavy.find(sets[p][3][(3 + p) % 4].a) >= 0)
        read_heavy(p, model.slices[p].heavy.find(sets[p][3][(3 + p) % 4].a));

    // writes at and just after a roll, every offset on every port
    restart(64);
    all_slices_write(CFG_SAMPLE_INTERVAL, 16);
    cycles(4);
    start = next_time(0) / 64 + 4;
    for (int p = 0; p < PORTS; p++) begin
      logic [63:0] keys [$];
      int offsets [$];
      for (int i = 0; i < 9; i++) begin
        keys.push_back(filler_key(keys));
        offsets.push_back((i + 2 * p) % 9);
      end
      traffic[p] = TRAFFIC_QUEUE;
      roll_pairs(p, keys, offsets, start, 64);
    end
    drain_queues();
    wait_export_idle();
    for (int p = 0; p < PORTS; p++)
      if (expected_estimate[p].num() != 0)
        fail($sformatf("sketch: %0d chosen samples of port %0d never exported", expected_estimate[p].num(), p));

    // the last header of each epoch, one word of every row per epoch
    restart(19);
    all_slices_write(CFG_SAMPLE_INTERVAL, 16);
    cycles(4);
    start = next_time(0) / 19 + 4;
    for (int p = 0; p < PORTS; p++) begin
      traffic[p] = TRAFFIC_QUEUE;
      last_header_cases(p, start, 19);
    end
    drain_queues();
    wait_export_idle();
    for (int p = 0; p < PORTS; p++)
      if (expected_estimate[p].num() != 0)
        fail($sformatf("sketch: %0d last headers of port %0d never exported", expected_estimate[p].num(), p));

    // every word of every row idle for an epoch. An epoch of 560 cycles holds the 32
    // keys of one batch and the reads of another at one sample in 16 headers.
    restart(560);
    all_slices_write(CFG_SAMPLE_INTERVAL, 16);
    cycles(4);
    start = (next_time(0) / 560 + 1) * 560;
    for (int p = 0; p < PORTS; p++) begin
      traffic[p] = TRAFFIC_QUEUE;
      idle_word_sweep(p, start, 560);
    end
    drain_queues();
    wait_export_idle();
    for (int p = 0; p < PORTS; p++)
      if (expected_estimate[p].num() != 0)
        fail($sformatf("sketch: %0d idle word samples of port %0d never exported", expected_estimate[p].num(), p));

    // epoch length written below 16
    restart(5);
    reg_read(ADDR_EPOCH_LENGTH, data);
    all_slices_write(CFG_SAMPLE_INTERVAL, 16);
    all_slices_write(CFG_ADMIT_THRESHOLD, 2);
    for (int p = 0; p < PORTS; p++) begin
      flows[p] = '{sets[p][p][0].a, sets[p][p][0].b, sets[p][p][0].crowd_a, sets[p][p][0].crowd_b,
                   random_key(), random_key()};
      traffic[p] = TRAFFIC_FLOWS;
      valid_percent[p] = 85;
    end
    cycles(400);
    reg_read(ADDR_EPOCH_COUNT, data);
    cycles(400);
    stop_traffic();
    for (int i = 0; i < HH_ENTRIES; i++)
      read_heavy(1, i);

    // many flows sharing words across rolls of 100 cycles
    restart(100);
    all_slices_write(CFG_SAMPLE_INTERVAL, 16);
    all_slices_write(CFG_ADMIT_THRESHOLD, 3);
    for (int p = 0; p < PORTS; p++) begin
      flows[p].delete();
      for (int row = 0; row < ROWS; row++) begin
        flows[p].push_back(sets[p][row][1].a);
        flows[p].push_back(sets[p][row][1].b);
        flows[p].push_back(sets[p][row][1].crowd_a);
      end
      traffic[p] = TRAFFIC_FLOWS;
      valid_percent[p] = 90;
    end
    vc_random = 1;
    cycles(1200);
    for (int i = 0; i < 6; i++)
      read_heavy(i % PORTS, $urandom_range(0, HH_ENTRIES - 1));
    finish_traffic();
  endtask

  // saturation of the sketch counters and the table count, and FLIT_COUNT past 16 bits
  task automatic run_saturate();
    logic [63:0] keys [PORTS];
    logic [63:0] shared;
    logic [31:0] data;
    restart();

    // filter and root counts past bit 14, run alongside; the even VCs stall
    all_slices_write(CFG_FILTER_CYCLES, 17000);
    reg_write(ADDR_ROOT_COUNT, 16500);
    @(tick);
    for (int p = 0; p < PORTS; p++) begin
      vc_occupancy[p] = {8{6'd63}};
      vc_stall[p] = 8'h55;
    end

    for (int p = 0; p < PORTS; p++) begin
      keys[p] = random_key();
      traffic[p] = TRAFFIC_QUEUE;
      for (int i = 0; i < 65600; i++)
        send(p, keys[p]);
    end
    shared = crowd_of(keys[2], 3);
    repeat (70)
      send(2, shared);
    drain_queues();
    for (int p = 0; p < PORTS; p++)
      read_heavy(p, model.slices[p].heavy.find(keys[p]));
    read_heavy(2, model.slices[2].heavy.find(shared));
    for (int p = 0; p < PORTS; p++)
      slice_read(p, CFG_VC_STATUS, data);
    reg_read(ADDR_ROOT_FLAGS, data);
    check("root flags after the long filters", data, 32'hAAAA_AAAA);
    finish_traffic();
  endtask

  // heavy-hitter admission, replacement, ties, the previous-header rule and rolls
  task automatic run_heavy();
    logic [63:0] f [HH_ENTRIES];
    logic [63:0] g [6];
    logic [63:0] x [4];
    logic [63:0] y;
    logic [63:0] z;
    int          entry;
    longint      roll;

    restart();
    all_slices_write(CFG_ADMIT_THRESHOLD, 4);
    slice_write(1, CFG_ADMIT_THRESHOLD, 10);
    slice_write(2, CFG_ADMIT_THRESHOLD, 2);
    slice_write(3, CFG_ADMIT_THRESHOLD, 1);
    for (int i = 0; i < HH_ENTRIES; i++)
      f[i] = random_key();
    foreach (g[i])
      g[i] = random_key();
    for (int p = 0; p < 2; p++)
      traffic[p] = TRAFFIC_QUEUE;

    // one flow per entry fills the table of port 0 with counts 4 to HH_ENTRIES + 3
    for (int round = 0; round < HH_ENTRIES + 4; round++)
      for (int i = 0; i < HH_ENTRIES; i++)
        if (round < 4 + i)
          send(0, f[i]);
    // equal to the smallest count is not enough, one more replaces it
    repeat (5)
      send(0, g[0]);
    // two entries at the smallest count, the lower index goes
    repeat (6)
      send(0, g[1]);
    // two new flows back to back, each must see the other's update
    repeat (9) begin
      send(0, g[2]);
      send(0, g[3]);
    end
    // a tracked flow updated again
    send(0, f[9]);

    // admission at the threshold of port 1 and one below it
    repeat (9)
      send(1, g[4]);
    gap(1, 12);
    send(1, g[4]);
    repeat (9)
      send(1, g[5]);

    // more flows than entries on ports 2 and 3
    for (int p = 2; p < PORTS; p++) begin
      flows[p].delete();
      for (int i = 0; i < 28; i++)
        flows[p].push_back(random_key());
      traffic[p] = TRAFFIC_FLOWS;
      valid_percent[p] = 80;
    end
    drain_queues();

    // the header before a new flow raises the smallest count that the new flow would replace
    begin
      int smallest;
      logic [63:0] newcomer;
      smallest = 0;
      for (int i = 1; i < HH_ENTRIES; i++)
        if (model.slices[0].heavy.count[i] < model.slices[0].heavy.count[smallest])
          smallest = i;
      newcomer = random_key();
      send_many(0, newcomer, model.slices[0].heavy.count[smallest]);
      send(0, model.slices[0].heavy.key[smallest]);
      send(0, newcomer);
      send(0, newcomer);
    end
    drain_queues();
    read_heavy_table(0);
    read_heavy_table(1);
    for (int i = 0; i < 4; i++)
      read_heavy(2 + i % 2, $urandom_range(0, HH_ENTRIES - 1));

    // a few heavy flows among many light ones, back to back on every port
    for (int p = 0; p < PORTS; p++) begin
      flows[p].delete();
      for (int i = 0; i < 4; i++)
        repeat (6)
          flows[p].push_back(f[4 * p + i]);
      for (int i = 0; i < 24; i++)
        flows[p].push_back(random_key());
      traffic[p] = TRAFFIC_FLOWS;
      valid_percent[p] = 100;
    end
    cycles(1500);
    for (int i = 0; i < 8; i++)
      read_heavy(i % PORTS, $urandom_range(0, HH_ENTRIES - 1));
    stop_traffic();

    // an entry replaced between the words of a read
    restart();
    slice_write(1, CFG_ADMIT_THRESHOLD, 2);
    traffic[1] = TRAFFIC_QUEUE;
    for (int i = 0; i < HH_ENTRIES - 1; i++) begin
      send(1, f[i]);
      send(1, f[i]);
      send(1, f[i]);
    end
    y = random_key();
    z = random_key();
    send(1, y);
    send(1, y);
    drain_queues();
    entry = model.slices[1].heavy.find(y);
    begin
      logic [31:0] data;
      slice_read(1, CFG_HH_BASE + 4 * entry, data);
      repeat (3)
        send(1, z);
      drain_queues();
      if (model.slices[1].heavy.find(z) != entry)
        fail("heavy: the replacement flow did not take the entry being read");
      slice_read(1, CFG_HH_BASE + 4 * entry + 1, data);
      check("heavy: key word 0 read after replacement", data, y[31:0]);
      slice_read(1, CFG_HH_BASE + 4 * entry + 2, data);
      check("heavy: key word 1 read after replacement", data, y[63:32]);
      slice_read(1, CFG_HH_BASE + 4 * entry + 3, data);
    end
    read_heavy(1, entry);

    // Counts that fall with the entry index, so that every later entry is written below
    // every earlier one, then newcomers that replace the smallest entry in turn from the
    // last index to the first
    restart();
    all_slices_write(CFG_ADMIT_THRESHOLD, 2);
    for (int p = 0; p < PORTS; p++) begin
      traffic[p] = TRAFFIC_QUEUE;
      for (int i = 0; i < HH_ENTRIES; i++)
        send_many(p, random_key(), HH_ENTRIES + 2 - i);
      for (int i = 0; i < HH_ENTRIES; i++)
        send_many(p, random_key(), HH_ENTRIES + 3 + i);
    end
    drain_queues();
    for (int p = 0; p < PORTS; p++)
      read_heavy_table(p);

    // free entries of the previous epoch, roll clears and the header that updates an
    // entry at the roll edge, in epochs of 64 cycles
    restart(64);
    all_slices_write(CFG_ADMIT_THRESHOLD, 2);
    for (int p = 0; p < PORTS; p++)
      traffic[p] = TRAFFIC_QUEUE;
    foreach (x[i])
      x[i] = random_key();
    roll = (next_time(0) / 64 + 1) * 64;
    gap_until(0, roll);
    for (int i = 0; i < 6; i++) begin
      send(0, f[i]);
      send(0, f[i]);
    end
    foreach (x[i]) begin
      send(0, x[i]);
      send(0, x[i]);
      send(0, x[i]);
    end
    gap_until(0, roll + 64 + 10);
    send(0, g[0]);
    send(0, g[0]);
    send(0, g[1]);
    send(0, g[1]);
    send(0, f[3]);
    // the updates of x0 to x3 land two edges before, one before, at and after the roll edge
    gap_until(0, roll + 128 - 7);
    foreach (x[i])
      send(0, x[i]);
    gap(0, 20);
    send(0, f[4]);
    send(0, f[4]);
    drain_queues();
    read_heavy_table(0);

    // churn across rolls with table reads while traffic runs
    for (int p = 1; p < PORTS; p++) begin
      flows[p].delete();
      for (int i = 0; i < 24; i++)
        flows[p].push_back(random_key());
      traffic[p] = TRAFFIC_FLOWS;
      valid_percent[p] = 60 + 10 * p;
    end
    for (int i = 0; i < 24; i++)
      read_heavy(1 + i % 3, $urandom_range(0, HH_ENTRIES - 1));
    stop_traffic();
  endtask

  // root detector and event log
  task automatic set_occupancy(int p, int v, int unsigned value);
    vc_occupancy[p][6*v +: 6] = 6'(value);
  endtask

  task automatic read_logs(int first, int count);
    for (int i = 0; i < count; i++)
      read_log((first + i) % LOG_DEPTH);
  endtask

  logic [31:0] log_word;

  task automatic run_roots();
    logic [31:0] data;
    restart();
    all_slices_write(CFG_OCC_THRESHOLD, 20);
    slice_write(0, CFG_FILTER_CYCLES, 0);
    slice_write(1, CFG_FILTER_CYCLES, 3);
    slice_write(2, CFG_FILTER_CYCLES, 1);
    slice_write(3, CFG_FILTER_CYCLES, 7);
    reg_write(ADDR_ROOT_COUNT, 10);
    reg_read(ADDR_ROOT_COUNT, data);

    // one pair: backed up, then stalled, then clear
    @(tick);
    set_occupancy(1, 3, 30);
    cycles(90);
    reg_read(ADDR_ROOT_FLAGS, data);
    slice_read(1, CFG_VC_STATUS, data);
    @(tick);
    vc_stall[1][3] = 1;
    cycles(90);
    reg_read(ADDR_ROOT_FLAGS, data);
    @(tick);
    vc_stall[1][3] = 0;
    cycles(30);
    @(tick);
    set_occupancy(1, 3, 19);
    cycles(100);
    reg_read(ADDR_LOG_STATUS, data);
    read_logs(0, 3);

    // Two pairs of port 1 change in one cycle, one below and one above the round-robin
    // pointer, to opposite flags: each entry carries its own pair's flag, in both directions.
    @(tick);
    set_occupancy(1, 1, 30);
    cycles(100);
    // pair 9 was served last, so the pointer stands at pair 10
    for (int round = 0; round < 2; round++) begin
      log_entry_t upper;
      log_entry_t lower;
      @(tick);
      set_occupancy(1, 1, round == 0 ? 0 : 30);
      set_occupancy(1, 5, round == 0 ? 30 : 0);
      cycles(100);
      upper = model.event_log.entries[(model.event_log.write_index + LOG_DEPTH - 2) % LOG_DEPTH];
      lower = model.event_log.entries[(model.event_log.write_index + LOG_DEPTH - 1) % LOG_DEPTH];
      if (upper.pair != 13 || upper.state != (round == 0) || lower.pair != 9 || lower.state != (round == 1)
          || lower.timestamp != upper.timestamp + 1)
        fail($sformatf("roots: pairs 13 and 9 were not logged together with opposite flags in round %0d",
                       round));
      read_logs(model.event_log.write_index - 2, 2);
    end
    @(tick);
    set_occupancy(1, 1, 0);
    cycles(100);

    // short pulses against the filter of port 3
    for (int width = 1; width <= 9; width++) begin
      @(tick);
      set_occupancy(3, width % 8, 40);
      cycles(width);
      set_occupancy(3, width % 8, 0);
      cycles(12);
      slice_read(3, CFG_VC_STATUS, data);
    end
    cycles(80);

    // pulses of about the filter length on every VC, read back while they run
    all_slices_write(CFG_FILTER_CYCLES, 3);
    fork
      begin
        int unsigned occupancy_left [PORTS][VCS];
        int unsigned stall_left [PORTS][VCS];
        foreach (occupancy_left[p, v]) begin
          occupancy_left[p][v] = $urandom_range(1, 4);
          stall_left[p][v] = $urandom_range(1, 4);
        end
        repeat (1500) begin
          @(tick);
          for (int p = 0; p < PORTS; p++)
            for (int v = 0; v < VCS; v++) begin
              if (--occupancy_left[p][v] == 0) begin
                set_occupancy(p, v, vc_occupancy[p][6*v +: 6] == 0 ? 40 : 0);
                occupancy_left[p][v] = $urandom_range(2, 4);
              end
              if (--stall_left[p][v] == 0) begin
                vc_stall[p][v] = !vc_stall[p][v];
                stall_left[p][v] = $urandom_range(2, 4);
              end
            end
        end
        for (int p = 0; p < PORTS; p++) begin
          vc_occupancy[p] = '0;
          vc_stall[p] = '0;
        end
      end
      for (int i = 0; i < 22; i++)
        slice_read(i % PORTS, CFG_VC_STATUS, data);
    join
    all_slices_write(CFG_FILTER_CYCLES, 1);
    cycles(80);

    // a root condition held for one cycle less than, exactly and one more than the count
    for (int width = 63; width <= 65; width++) begin
      @(tick);
      set_occupancy(2, 5, 50);
      cycles(width);
      set_occupancy(2, 5, 0);
      cycles(150);
    end

    // all 32 pairs change at the floor of the root count with log reads waiting
    all_slices_write(CFG_FILTER_CYCLES, 1);
    reg_write(ADDR_ROOT_COUNT, 0);
    // the flags change 66 edges after each step and their 32 entries take the cycles after
    for (int round = 0; round < 11; round++) begin
      @(tick);
      for (int p = 0; p < PORTS; p++)
        vc_occupancy[p] = (round % 2 == 0) ? {8{6'd63}} : '0;
      if (round % 2 == 0)
        fork
          begin
            cycles($urandom_range(60, 80));
            reg_read(ADDR_LOG_LO, log_word);
          end
        join_none
      cycles(64);
    end
    cycles(100);
    wait_csr_idle();
    if (model.log_reads_waiting == 0)
      fail("roots: no log read met pending events");
    reg_read(ADDR_LOG_STATUS, data);
    reg_read(ADDR_ROOT_FLAGS, data);
    read_logs(model.event_log.write_index - 70, 70);
    read_logs(0, 4);

    // random VC status held for random times, with threshold and filter writes in flight
    for (int p = 0; p < PORTS; p++)
      slice_write(p, CFG_FILTER_CYCLES, 1 + p * 2);
    reg_write(ADDR_ROOT_COUNT, 70);
    fork
      for (int i = 0; i < 400; i++) begin
        int p;
        p = $urandom_range(0, PORTS - 1);
        @(tick);
        if ($urandom_range(0, 1) == 0)
          set_occupancy(p, $urandom_range(0, 7), $urandom_range(0, 63));
        else
          vc_stall[p][$urandom_range(0, 7)] = 1'($urandom);
        cycles($urandom_range(1, 12));
      end
      for (int i = 0; i < 12; i++) begin
        slice_write($urandom_range(0, PORTS - 1), CFG_OCC_THRESHOLD, $urandom_range(10, 50));
        slice_read($urandom_range(0, PORTS - 1), CFG_VC_STATUS, data);
        reg_read(ADDR_ROOT_FLAGS, data);
        reg_read(ADDR_LOG_LO, data);
        slice_write($urandom_range(0, PORTS - 1), CFG_FILTER_CYCLES, $urandom_range(1, 6));
      end
    join
    cycles(200);
    reg_read(ADDR_LOG_STATUS, data);
    read_logs(model.event_log.write_index - 40, 40);
  endtask

  // register map, reset values, clamps, byte addresses and unmapped space
  task automatic run_register();
    logic [31:0] data;
    logic [15:0] unmapped [$];
    logic [9:0]  slice_unmapped [$];
    logic [31:0] values [$];
    logic [15:0] read_only [$];

    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_ID, 32'h5452_4320, "ID of release 2.0");
    reg_expect(ADDR_EXPORT_PEAK, 0, "EXPORT_PEAK reset value");
    for (logic [15:0] address = 0; address <= ADDR_EXPORT_PEAK; address += 4)
      reg_read(address, data);
    for (int p = 0; p < PORTS; p++) begin
      for (logic [9:0] register = 0; register <= CFG_VC_STATUS; register++)
        slice_read(p, register, data);
      read_heavy(p, p * 5);
    end
    reg_expect(ADDR_EPOCH_LENGTH, 65536, "EPOCH_LENGTH reset value");
    reg_expect(ADDR_ROOT_COUNT, 256, "ROOT_COUNT reset value");
    slice_read(2, CFG_SAMPLE_INTERVAL, data);
    check("SAMPLE_INTERVAL reset value", data, 1024);

    // clamps and widths
    values = '{32'd5, 32'd0, 32'd15, 32'd16, 32'd17, 32'hFFFF_FFFF, 32'd100000};
    foreach (values[i]) begin
      reg_write(ADDR_EPOCH_LENGTH, values[i]);
      reg_read(ADDR_EPOCH_LENGTH, data);
    end
    reg_write(ADDR_EPOCH_LENGTH, 3);
    reg_expect(ADDR_EPOCH_LENGTH, 16, "EPOCH_LENGTH written below 16");
    values = '{32'd10, 32'd63, 32'd64, 32'd65, 32'h12345};
    foreach (values[i]) begin
      reg_write(ADDR_ROOT_COUNT, values[i]);
      reg_read(ADDR_ROOT_COUNT, data);
    end
    reg_write(ADDR_LOG_INDEX, 32'h1FF);
    reg_read(ADDR_LOG_INDEX, data);
    for (int p = 0; p < PORTS; p++) begin
      slice_write(p, CFG_SAMPLE_INTERVAL, 3 + p * 6);
      slice_read(p, CFG_SAMPLE_INTERVAL, data);
      slice_write(p, CFG_ADMIT_THRESHOLD, 32'hFFFF_FFF0 + p);
      slice_read(p, CFG_ADMIT_THRESHOLD, data);
      slice_write(p, CFG_OCC_THRESHOLD, 32'hFFFF_FFC0 + p * 17);
      slice_read(p, CFG_OCC_THRESHOLD, data);
      slice_write(p, CFG_FILTER_CYCLES, p == 0 ? 0 : 32'h0001_0000 + p);
      slice_read(p, CFG_FILTER_CYCLES, data);
    end
    slice_write(1, CFG_SAMPLE_INTERVAL, 32'h0001_FFFF);
    slice_read(1, CFG_SAMPLE_INTERVAL, data);

    // byte address bits 1:0
    for (int offset = 1; offset < 4; offset++)
      reg_expect(ADDR_ID + offset, ID_VALUE, "ID at a byte offset");
    reg_write(ADDR_ROOT_COUNT + 3, 300);
    reg_expect(ADDR_ROOT_COUNT + 1, 300, "ROOT_COUNT through byte offsets");
    slice_write(2, CFG_ADMIT_THRESHOLD, 77);
    reg_read(slice_address(2, CFG_ADMIT_THRESHOLD) + 2, data);

    // unmapped space reads 0 and ignores writes, read-only registers ignore writes
    unmapped = '{16'h0038, 16'h003C, 16'h00FC, 16'h0FFC, 16'h1000, 16'h2004, 16'h3FFC, 16'h8000,
                 16'hA010, 16'hC000, 16'hFFFC};
    slice_unmapped = '{10'h008, 10'h00F, 10'h0FF, 10'h103, 10'h13F, 10'h140, 10'h200, 10'h3FF};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], $urandom);
      reg_expect(unmapped[i], 0, "unmapped address");
    end
    foreach (slice_unmapped[i]) begin
      slice_write(i % PORTS, slice_unmapped[i], $urandom);
      slice_read(i % PORTS, slice_unmapped[i], data);
      check("unmapped slice register", data, 0);
    end
    read_only = '{ADDR_ID, ADDR_EPOCH_COUNT, ADDR_TIME_LO, ADDR_TIME_HI, ADDR_ROOT_FLAGS,
                  ADDR_LOG_STATUS, ADDR_LOG_LO, ADDR_LOG_HI, ADDR_EXPORT_LEVEL, ADDR_EXPORT_COUNT,
                  ADDR_EXPORT_PEAK};
    foreach (read_only[i])
      reg_write(read_only[i], 32'hFFFF_FFFF);
    for (int p = 0; p < PORTS; p++)
      for (logic [9:0] register = CFG_FLIT_COUNT; register <= CFG_VC_STATUS; register++)
        slice_write(p, register, 32'hFFFF_FFFF);
    reg_expect(ADDR_EXPORT_PEAK, 0, "EXPORT_PEAK after a write of all ones");
    for (logic [15:0] address = 0; address <= ADDR_EXPORT_PEAK; address += 4)
      reg_read(address, data);
    for (int p = 0; p < PORTS; p++)
      for (logic [9:0] register = 0; register <= CFG_VC_STATUS; register++)
        slice_read(p, register, data);

    // time and epoch counters under traffic, through their holding registers
    restart(40);
    all_slices_write(CFG_SAMPLE_INTERVAL, 20);
    for (int p = 0; p < PORTS; p++) begin
      traffic[p] = TRAFFIC_RANDOM;
      valid_percent[p] = 50 + 10 * p;
    end
    for (int i = 0; i < 6; i++) begin
      reg_read(ADDR_TIME_LO, data);
      reg_read(ADDR_EPOCH_COUNT, data);
      reg_read(ADDR_TIME_HI, data);
      slice_read(i % PORTS, CFG_FLIT_COUNT, data);
      slice_read(i % PORTS, CFG_SAMPLE_COUNT, data);
      slice_read(i % PORTS, CFG_SAMPLE_COUNT, data);
    end
    // epoch length and sample interval written while headers flow
    reg_write(ADDR_EPOCH_LENGTH, 23);
    reg_read(ADDR_EPOCH_COUNT, data);
    slice_write(0, CFG_SAMPLE_INTERVAL, 5);
    slice_write(1, CFG_SAMPLE_INTERVAL, 40);
    reg_write(ADDR_EPOCH_LENGTH, 1);
    reg_read(ADDR_EPOCH_COUNT, data);
    reg_write(ADDR_EPOCH_LENGTH, 30);
    cycles(300);
    reg_read(ADDR_EPOCH_COUNT, data);
    finish_traffic();
  endtask

  // resets alone, together, in each cycle of a transfer, and the access after each
  task automatic transfer_under_core_reset(int unsigned offset, int unsigned length);
    logic [31:0] data;
    bit completed;
    fork
      case (offset % 3)
        0: csr_access(0, ADDR_ID, 0, data, completed);
        1: csr_access(1, ADDR_LOG_INDEX, offset, data, completed);
        default: csr_access(1, slice_address(offset % PORTS, CFG_ADMIT_THRESHOLD), offset, data, completed);
      endcase
      begin
        @(posedge csr_req);
        cycles(offset);
        rst_n = 0;
        cycles(length);
        rst_n = 1;
      end
    join
    if (offset % 3 == 0)
      check("ID read across a core reset", data, ID_VALUE);
    reg_read(ADDR_LOG_INDEX, data);
    slice_read(offset % PORTS, CFG_ADMIT_THRESHOLD, data);
  endtask

  task automatic transfer_under_register_reset(int unsigned offset);
    logic [31:0] data;
    bit completed;
    fork
      csr_access(1, ADDR_LOG_INDEX, 8'hA0 + offset, data, completed);
      begin
        @(posedge csr_req);
        repeat (offset) @(negedge reg_clk);
        reg_rst_n = 0;
        repeat (4) @(negedge reg_clk);
        reg_rst_n = 1;
      end
    join
    reg_read(ADDR_LOG_INDEX, data);
  endtask

  // the request rises in the first clk cycle after rst_n rises
  task automatic access_after_core_reset();
    logic [31:0] data;
    bit completed;
    wait_csr_idle();
    @(negedge reg_clk);
    rst_n = 0;
    repeat (2) @(negedge reg_clk);
    #9.7;
    rst_n = 1;
    csr_access(0, ADDR_EPOCH_LENGTH, 0, data, completed);
    check("EPOCH_LENGTH read first after a core reset", data, 65536);
  endtask

  // the request rises with reg_rst_n
  task automatic access_after_register_reset(logic [15:0] address = ADDR_ID,
                                             logic [31:0] expected = ID_VALUE, string what = "ID");
    int unsigned wait_count;
    wait_csr_idle();
    csr_busy = 1;
    @(negedge reg_clk);
    reg_rst_n = 0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1;
    csr_write = 0;
    csr_addr = address;
    csr_req = 1;
    wait_count = 0;
    do begin
      @(negedge reg_clk);
      wait_count++;
    end while (csr_ack !== 1'b1 && wait_count < 100);
    check({what, " read first after a register port reset, csr_ack edge"}, reg_edge, port_release_edge + 5);
    check({what, " read first after a register port reset"}, csr_rdata, expected);
    if (model.access_done && model.access_result_known)
      check({what, " read first after a register port reset, model"}, csr_rdata, model.access_result);
    csr_req = 0;
    while (csr_ack === 1'b1)
      @(negedge reg_clk);
    csr_busy = 0;
  endtask

  // records held in the FIFO under a stalled collector, read as the peak, then drained
  task automatic peak_then_drain(output logic [31:0] peak);
    ready_mode = READY_LOW;
    for (int p = 0; p < PORTS; p++)
      traffic[p] = TRAFFIC_RANDOM;
    cycles(160);
    peak_at_rest("EXPORT_PEAK before the drain", peak);
    ready_mode = READY_HIGH;
    wait_export_idle();
  endtask

  // A register port reset alone keeps the peak, and a read whose acknowledge it discards
  // still starts a new interval once the core has accepted it.
  task automatic peak_under_register_reset();
    logic [31:0] peak;
    logic [31:0] data;
    longint      accepted_before;
    bit          completed;
    peak_then_drain(peak);
    access_after_register_reset(ADDR_EXPORT_PEAK, peak, "EXPORT_PEAK");
    reg_expect(ADDR_EXPORT_PEAK, 0, "EXPORT_PEAK after a register port reset");

    peak_then_drain(peak);
    accepted_before = model.access_accept;
    fork
      csr_access(0, ADDR_EXPORT_PEAK, 0, data, completed);
      begin
        @(posedge csr_req);
        reg_rst_n = 0;
        repeat (4) @(negedge reg_clk);
        reg_rst_n = 1;
      end
    join
    if (completed || model.access_accept <= accepted_before)
      fail("EXPORT_PEAK read under a register port reset: expected accepted and not acknowledged");
    reg_expect(ADDR_EXPORT_PEAK, 0, "EXPORT_PEAK after a read that a register port reset cut off");
  endtask

  // Core and register port resets against register transfers, at the start-up counts of
  // release 2.0. R is the first edge at which rst_n is sampled high again, and Q the first
  // reg_clk edge at which reg_rst_n is.

  // A write held across a core reset is done once or not at all. One that the core had
  // not acknowledged when its reset began is carried out again after it, so the register
  // holds the written value, and one acknowledged before it is cleared by it.
  task automatic write_under_core_reset(logic [15:0] address, logic [31:0] value,
                                        logic [31:0] reset_value, int unsigned offset);
    logic [31:0] data;
    bit completed;
    bit written_after;
    fork
      csr_access(1, address, value, data, completed);
      begin
        @(posedge csr_req);
        cycles(offset);
        rst_n = 0;
        cycles(16);
        rst_n = 1;
      end
    join
    cycles(6);
    written_after = model.access_accept > reset_low_edge;
    if (written_after)
      check($sformatf("write of %h carried out after a core reset, accept edge", address),
            model.access_accept, reset_high_edge + 5);
    reg_read(address, data);
    check($sformatf("%h after a core reset %0d cycles into its write", address, offset), data,
          written_after ? value : reset_value);
  endtask

  // a read held from before R is accepted at R+5, the first edge at which the core accepts
  task automatic read_across_core_reset(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    bit completed;
    fork
      csr_access(0, address, 0, data, completed);
      begin
        @(posedge csr_req);
        rst_n = 0;
        cycles(16);
        rst_n = 1;
      end
    join
    check({what, " read first after a core reset, accept edge"}, model.access_accept, reset_high_edge + 5);
    check({what, " read first after a core reset"}, data, expected);
  endtask

  // A read that a register port reset cuts off while csr_req stays high is sampled again
  // from Q+2 as a new transfer, so its acknowledge rises at Q+5 with the core idle.
  task automatic read_through_register_reset(logic [15:0] address, int unsigned offset);
    int unsigned wait_count;
    wait_csr_idle();
    csr_busy = 1;
    @(negedge reg_clk);
    while (csr_ack === 1'b1)
      @(negedge reg_clk);
    csr_write = 0;
    csr_addr = address;
    csr_wdata = 0;
    csr_req = 1;
    repeat (offset) @(negedge reg_clk);
    reg_rst_n = 0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1;
    wait_count = 0;
    do begin
      @(negedge reg_clk);
      wait_count++;
    end while (csr_ack !== 1'b1 && wait_count < 100);
    check($sformatf("read of %h held through a register port reset, csr_ack edge", address),
          reg_edge, port_release_edge + 5);
    if (!model.access_done || !model.access_result_known)
      fail($sformatf("read of %h held through a register port reset: no result", address));
    else begin
      check($sformatf("read of %h held through a register port reset", address), csr_rdata,
            model.access_result);
      reads_checked++;
    end
    if (address == ADDR_ID)
      check("ID held through a register port reset", csr_rdata, 32'h5452_4320);
    csr_req = 0;
    while (csr_ack === 1'b1)
      @(negedge reg_clk);
    csr_busy = 0;
  endtask

  // random configuration, traffic, collector and root state before a reset
  task automatic random_state();
    reg_write(ADDR_EPOCH_LENGTH, $urandom_range(16, 300));
    reg_write(ADDR_ROOT_COUNT, $urandom_range(64, 80));
    reg_write(ADDR_LOG_INDEX, $urandom);
    for (int p = 0; p < PORTS; p++) begin
      slice_write(p, CFG_SAMPLE_INTERVAL, $urandom_range(16, 40));
      traffic[p] = TRAFFIC_RANDOM;
      valid_percent[p] = $urandom_range(50, 100);
    end
    slice_write($urandom_range(0, PORTS - 1), CFG_ADMIT_THRESHOLD, $urandom_range(1, 8));
    slice_write($urandom_range(0, PORTS - 1), CFG_OCC_THRESHOLD, $urandom_range(1, 63));
    slice_write($urandom_range(0, PORTS - 1), CFG_FILTER_CYCLES, $urandom_range(1, 4));
    ready_mode = READY_RANDOM;
    ready_percent = $urandom_range(20, 90);
    vc_random = $urandom_range(0, 1);
    cycles(1);
    if (!vc_random)
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < VCS; v++)
          vc_occupancy[p][6*v +: 6] = $urandom_range(0, 1) ? 6'd63 : 6'd0;
        vc_stall[p] = 8'($urandom);
      end
    cycles($urandom_range(100, 300));
    for (int p = 0; p < PORTS; p++)
      valid_percent[p] = 100;
  endtask

  // The header sampled at R+4 is ignored and none follows, so every counter reads 0.
  task automatic quiet_after_reset();
    wait (!quiet_after_release);
    ready_mode = READY_HIGH;
  endtask

  // every register at its reset value, except one that a transfer may have written
  task automatic expect_reset(string what, logic [15:0] address, logic [31:0] value,
                              logic [15:0] written_address, logic [31:0] written_value);
    reg_expect(address, address == written_address ? written_value : value, what);
  endtask

  task automatic expect_reset_values(string what, int p, logic [15:0] written_address = 16'hFFFF,
                                     logic [31:0] written_value = 0);
    expect_reset(what, ADDR_ROOT_FLAGS, 0, written_address, written_value);
    expect_reset(what, ADDR_LOG_STATUS, 0, written_address, written_value);
    expect_reset(what, ADDR_EXPORT_LEVEL, 0, written_address, written_value);
    expect_reset(what, ADDR_EXPORT_PEAK, 0, written_address, written_value);
    expect_reset(what, ADDR_EXPORT_COUNT, 0, written_address, written_value);
    expect_reset(what, ADDR_ID, 32'h5452_4320, written_address, written_value);
    expect_reset(what, ADDR_EPOCH_LENGTH, 65536, written_address, written_value);
    expect_reset(what, ADDR_EPOCH_COUNT, 0, written_address, written_value);
    expect_reset(what, ADDR_TIME_HI, 0, written_address, written_value);
    expect_reset(what, ADDR_ROOT_COUNT, 256, written_address, written_value);
    expect_reset(what, ADDR_LOG_INDEX, 0, written_address, written_value);
    expect_reset(what, ADDR_LOG_HI, 0, written_address, written_value);
    expect_reset(what, slice_address(p, CFG_SAMPLE_INTERVAL), 1024, written_address, written_value);
    expect_reset(what, slice_address(p, CFG_ADMIT_THRESHOLD), 64, written_address, written_value);
    expect_reset(what, slice_address(p, CFG_OCC_THRESHOLD), 48, written_address, written_value);
    expect_reset(what, slice_address(p, CFG_FILTER_CYCLES), 32, written_address, written_value);
    expect_reset(what, slice_address(p, CFG_SAMPLE_COUNT), 0, written_address, written_value);
    expect_reset(what, slice_address(p, CFG_DROP_COUNT), 0, written_address, written_value);
    expect_reset(what, slice_address(p, CFG_VC_STATUS), 0, written_address, written_value);
    expect_reset(what, slice_address(p, CFG_HH_BASE + 1), 0, written_address, written_value);
    expect_reset(what, slice_address(p, CFG_HH_BASE + 4 * p), 0, written_address, written_value);
    for (int port = 0; port < PORTS; port++)
      expect_reset(what, slice_address(port, CFG_FLIT_COUNT), 0, written_address, written_value);
  endtask

  // Both resets at their minimum lengths with rst_n released last, from a random state,
  // reg_rst_n asserted offset reg_clk cycles into a transfer. rst_n falls 24 ns plus delay
  // after reg_rst_n, so its 16 cycles end delay after reg_rst_n rises.
  task automatic both_resets_in_transfer(int unsigned offset, real delay);
    logic [31:0] data;
    bit completed;
    random_state();
    fork
      if (offset % 2)
        csr_access(1, ADDR_LOG_INDEX, $urandom, data, completed);
      else
        csr_access(1, slice_address(offset % PORTS, CFG_FILTER_CYCLES), $urandom_range(2, 9), data,
                   completed);
      begin
        @(posedge csr_req);
        repeat (offset) @(negedge reg_clk);
        fork
          begin
            reg_rst_n = 0;
            repeat (4) @(negedge reg_clk);
            reg_rst_n = 1;
          end
          begin
            #(24.0 + delay);
            rst_n = 0;
            #16.0;
            quiet_after_release = 1;
            rst_n = 1;
          end
        join
        quiet_after_reset();
      end
    join
    wait_csr_idle();
    expect_reset_values($sformatf("after both resets at offset %0d", offset), offset % PORTS);
  endtask

  // a core reset alone at its minimum length from a random state, offset cycles into a write
  task automatic core_reset_in_transfer(int unsigned offset);
    logic [31:0] data;
    logic [31:0] value;
    bit completed;
    bit written_after;
    random_state();
    value = 8'($urandom);
    fork
      csr_access(1, ADDR_LOG_INDEX, value, data, completed);
      begin
        @(posedge csr_req);
        cycles(offset);
        rst_n = 0;
        cycles(16);
        quiet_after_release = 1;
        rst_n = 1;
        quiet_after_reset();
      end
    join
    wait_csr_idle();
    written_after = model.access_accept > reset_low_edge;
    expect_reset_values($sformatf("after a core reset at offset %0d", offset), offset % PORTS,
                        ADDR_LOG_INDEX, written_after ? value : 0);
  endtask

  task automatic run_reset_transfers();
    logic [31:0] data;

    // a core reset in each cycle of a write to a top register and to a slice register
    for (int p = 0; p < PORTS; p++) begin
      traffic[p] = TRAFFIC_RANDOM;
      valid_percent[p] = 80;
    end
    vc_random = 1;
    for (int offset = 0; offset < 80; offset++)
      write_under_core_reset(ADDR_EPOCH_LENGTH, 1000 + offset, 65536, offset);
    for (int offset = 0; offset < 16; offset++)
      write_under_core_reset(ADDR_ROOT_COUNT, 64 + 3 * offset, 256, offset);
    for (int offset = 0; offset < 80; offset++)
      write_under_core_reset(slice_address(offset % PORTS, CFG_SAMPLE_INTERVAL), 16 + offset, 1024,
                             offset);

    // the first access after a core reset, with headers on port 1 in every cycle
    valid_percent[1] = 100;
    read_across_core_reset(ADDR_TIME_LO, 3, "TIME_LO");
    read_across_core_reset(ADDR_ID, 32'h5452_4320, "ID");
    read_across_core_reset(ADDR_EPOCH_LENGTH, 65536, "EPOCH_LENGTH");
    read_across_core_reset(ADDR_EXPORT_PEAK, 0, "EXPORT_PEAK");
    read_across_core_reset(slice_address(1, CFG_FLIT_COUNT), 1, "FLIT_COUNT");
    read_across_core_reset(slice_address(2, CFG_SAMPLE_INTERVAL), 1024, "SAMPLE_INTERVAL");
    stop_traffic();

    // reads that a register port reset cuts off with the request held
    for (int offset = 0; offset < 6; offset++) begin
      read_through_register_reset(offset % 2 ? ADDR_ID : ADDR_TIME_LO, offset);
      reg_read(ADDR_TIME_HI, data);
      read_through_register_reset(slice_address(offset % PORTS, CFG_FLIT_COUNT), offset);
    end
    access_after_register_reset();

    // each reset at its minimum length from a random state, alone and together
    for (int offset = 0; offset < 80; offset += 7)
      core_reset_in_transfer(offset);
    for (int offset = 0; offset < 8; offset++) begin
      random_state();
      transfer_under_register_reset(offset);
    end
    for (int offset = 0; offset < 8; offset++) begin
      both_resets_in_transfer(offset, 0.4);
      both_resets_in_transfer(offset, 5.4);
    end

    all_slices_write(CFG_SAMPLE_INTERVAL, 16);
    for (int p = 0; p < PORTS; p++)
      traffic[p] = TRAFFIC_RANDOM;
    cycles(300);
    finish_traffic();
  endtask

  task automatic run_resets();
    logic [31:0] data;
    restart();
    all_slices_write(CFG_SAMPLE_INTERVAL, 16);

    // core reset alone at its minimum length, in mid-traffic
    for (int p = 0; p < PORTS; p++) begin
      traffic[p] = TRAFFIC_RANDOM;
      valid_percent[p] = 90;
    end
    vc_random = 1;
    cycles(200);
    reg_read(ADDR_EXPORT_PEAK, data);
    if (data == 0)
      fail("EXPORT_PEAK 0 with records passing through the FIFO");
    cycles(200);
    core_reset(16);
    reg_expect(ADDR_EXPORT_PEAK, 0, "EXPORT_PEAK after a core reset in mid-traffic");
    all_slices_write(CFG_SAMPLE_INTERVAL, 16);
    cycles(400);
    reg_read(ADDR_EXPORT_PEAK, data);
    if (data == 0)
      fail("EXPORT_PEAK 0 with records passing through the FIFO after a core reset");

    // register port reset alone at its minimum length, in mid-traffic, during a write
    transfer_under_register_reset(1);
    cycles(200);
    finish_traffic();

    // a core reset in the middle of an exported record
    all_slices_write(CFG_SAMPLE_INTERVAL, 16);
    for (int p = 0; p < PORTS; p++)
      traffic[p] = TRAFFIC_RANDOM;
    cycles(200);
    ready_mode = READY_CUT;
    wait (first_beat_held);
    cycles(3);
    begin
      int unsigned cut_before;
      cut_before = cut_records;
      core_reset(16);
      ready_mode = READY_HIGH;
      all_slices_write(CFG_SAMPLE_INTERVAL, 16);
      cycles(300);
      check("cut records after a reset in mid-record", cut_records - cut_before, 1);
    end
    finish_traffic();

    // a core reset with the FIFO full and every link register holding a record
    all_slices_write(CFG_SAMPLE_INTERVAL, 16);
    for (int p = 0; p < PORTS; p++) begin
      allow_drops[p] = 1;
      traffic[p] = TRAFFIC_RANDOM;
    end
    ready_mode = READY_LOW;
    cycles(2700);
    reg_read(ADDR_EXPORT_LEVEL, data);
    check("EXPORT_LEVEL before the reset", data, 512);
    reg_expect(ADDR_EXPORT_PEAK, 512, "EXPORT_PEAK before the reset");
    // the reset begins before the core accepts the read, which then waits for edge R+5
    fork
      begin
        bit completed;
        csr_access(0, ADDR_EXPORT_PEAK, 0, data, completed);
        check("EXPORT_PEAK read at the first accept edge after a core reset", data, 0);
        check("EXPORT_PEAK read across a core reset, accept edge", model.access_accept, core_reset_end);
      end
      begin
        @(posedge csr_req);
        core_reset(16);
      end
    join
    for (int p = 0; p < PORTS; p++)
      allow_drops[p] = 0;
    ready_mode = READY_HIGH;
    all_slices_write(CFG_SAMPLE_INTERVAL, 16);
    cycles(300);
    finish_traffic();

    // a core reset in each clk cycle of a register transfer
    for (int offset = 0; offset < 70; offset++)
      transfer_under_core_reset(offset, 16);
    transfer_under_core_reset(5, 60);

    // a register port reset in each reg_clk cycle of a transfer
    for (int offset = 0; offset < 8; offset++)
      transfer_under_register_reset(offset);

    // both together at their minimum lengths, rst_n released last
    for (int offset = 0; offset < 8; offset++) begin
      logic [31:0] read_data;
      bit completed;
      for (int p = 0; p < PORTS; p++)
        traffic[p] = TRAFFIC_RANDOM;
      vc_random = 1;
      fork
        csr_access(offset % 2, ADDR_LOG_INDEX, offset, read_data, completed);
        begin
          @(posedge csr_req);
          repeat (offset) @(negedge reg_clk);
          reg_rst_n = 0;
          rst_n = 0;
          repeat (4) @(negedge reg_clk);
          reg_rst_n = 1;
          #(offset * 1.0 + 0.2);
          @(tick);
          rst_n = 1;
        end
      join
      stop_traffic();
      reg_read(ADDR_LOG_INDEX, data);
      reg_read(ADDR_EXPORT_LEVEL, data);
      check_counters();
    end

    // an access in the first cycle after each reset
    access_after_core_reset();
    access_after_register_reset();
    reg_read(ADDR_TIME_LO, data);

    // state after the resets
    all_slices_write(CFG_SAMPLE_INTERVAL, 16);
    for (int p = 0; p < PORTS; p++)
      traffic[p] = TRAFFIC_RANDOM;
    cycles(300);
    finish_traffic();

    peak_under_register_reset();
    finish_traffic();
  endtask

  // A load of some test_clk pulses, one capture pulse of clk with test_mode low, then
  // shift mode entered again. The capture leaves a header in every slice's input
  // register and a new one waits on every port, so an edge that reaches a slice before
  // its first shift clock pulse counts one header more in FLIT_COUNT, and one on the
  // top's own clock shows in TIME_LO. Zero-delay simulation cannot show a runt pulse
  // that skew between test_mode and the clocks could make at the clock multiplexers,
  // nor an edge on the register port clock, whose flops hold while csr_req is low.
  task automatic shift_entry(int unsigned load_pulses);
    logic [31:0] data;

    restart();
    cycles(4);
    clk_run = 0;
    reg_run = 0;
    #20;

    // load, ending with the counter on phase load_pulses mod 4
    test_mode = 1;
    #5;
    for (int p = 0; p < PORTS; p++)
      hdr_valid[p] = 0;
    for (int pulse = 0; pulse < load_pulses; pulse++) begin
      #1.25;
      test_clk = 1;
      if (pulse % 4 == 0)
        model.time_base.advance();
      #1.25;
      test_clk = 0;
    end
    #5;
    test_mode = 0;
    #5;

    // capture
    for (int p = 0; p < PORTS; p++) begin
      hdr_valid[p] = 1;
      hdr_desc[p] = {32'($urandom), random_key()};
    end
    #5;
    clk_run = 1;
    @(posedge clk);
    clk_run = 0;
    #5;
    for (int p = 0; p < PORTS; p++) begin
      hdr_valid[p] = 1;
      hdr_desc[p] = {32'($urandom), random_key()};
    end
    #5;

    // entry, then eight pulses with no header
    test_mode = 1;
    #20;
    check("ports after entering shift mode", {root_flag, exp_valid, csr_ack}, 0);
    for (int p = 0; p < PORTS; p++)
      hdr_valid[p] = 0;
    for (int pulse = 0; pulse < 8; pulse++) begin
      #1.25;
      test_clk = 1;
      if (pulse % 4 == 0)
        model.time_base.advance();
      #1.25;
      test_clk = 0;
    end
    #5;
    test_mode = 0;
    #5;
    clk_run = 1;
    reg_run = 1;
    cycles(10);
    for (int p = 0; p < PORTS; p++)
      slice_read(p, CFG_FLIT_COUNT, data);
    reg_read(ADDR_TIME_LO, data);
    reg_reset(4);
  endtask

  // capture pulses on the four shift clocks, with scan_en low
  task automatic run_shift();
    logic [31:0] data;
    int unsigned shift0_pulses;
    restart();
    wait_csr_idle();
    cycles(4);

    // stop the functional clocks low
    clk_run = 0;
    reg_run = 0;
    #20;
    for (int p = 0; p < PORTS; p++) begin
      hdr_valid[p] = 1;
      hdr_desc[p] = {32'($urandom), random_key()};
    end
    #5;
    test_mode = 1;
    #20;
    check("ports before the first test_clk pulse", {root_flag, exp_valid, csr_ack}, 0);

    // pulse k reaches slice (k - 1) mod 4, so slice P sees P + 1 valid headers
    shift0_pulses = 0;
    for (int pulse = 1; pulse <= 48; pulse++) begin
      bit valid;
      valid = pulse inside {1, 2, 6, 3, 7, 11, 4, 8, 12, 16};
      for (int p = 0; p < PORTS; p++) begin
        hdr_valid[p] = valid;
        hdr_desc[p] = {32'($urandom), random_key()};
        scan_in[p] = 8'($urandom);
      end
      #1.25;
      test_clk = 1;
      if (pulse % 4 == 1)
        shift0_pulses++;
      #1.25;
      test_clk = 0;
      check("ports in shift mode", {root_flag, exp_valid, csr_ack}, 0);
    end

    // leave shift mode with headers present, then restart the clocks
    for (int p = 0; p < PORTS; p++)
      hdr_valid[p] = 1;
    #5;
    test_mode = 0;
    #5;
    for (int p = 0; p < PORTS; p++)
      hdr_valid[p] = 0;
    for (int i = 0; i < shift0_pulses; i++)
      model.time_base.advance();
    for (int p = 0; p < PORTS; p++) begin
      model.slices[p].flit_count += p + 1;
      model.slices[p].running += p + 1;
    end
    #5;
    clk_run = 1;
    reg_run = 1;
    cycles(10);
    for (int p = 0; p < PORTS; p++)
      slice_read(p, CFG_FLIT_COUNT, data);
    reg_read(ADDR_TIME_LO, data);

    // entry into shift mode after a capture, with each phase next
    reg_reset(4);
    for (int load_pulses = 4; load_pulses < 8; load_pulses++)
      shift_entry(load_pulses);

    // both resets before functional use
    restart();
    all_slices_write(CFG_SAMPLE_INTERVAL, 16);
    for (int p = 0; p < PORTS; p++)
      traffic[p] = TRAFFIC_RANDOM;
    cycles(300);
    finish_traffic();
  endtask

  // Continuous shift on every chain, the shift workload for power. The pulses start at
  // SHIFT_START_NS and fill exactly SHIFT_PULSES test_clk periods, because the shift-mode
  // power configurations of both levels take their window from these two numbers.
  localparam real SHIFT_START_NS = 1000.0;
  localparam int  SHIFT_PULSES = 6000;

  task automatic run_shift_load();
    logic [31:0] data;
    logic [7:0]  last_scan_out [PORTS];
    logic [138:0] top_outputs;
    logic [138:0] last_top_outputs;
    int unsigned scan_changes;
    int unsigned top_changes;

    wait_csr_idle();
    cycles(4);

    // stop the functional clocks low
    clk_run = 0;
    reg_run = 0;
    #20;
    if ($realtime > SHIFT_START_NS - 20.0)
      fail($sformatf("shift_load: shift entry at %0t is later than its window", $time));
    else
      #(SHIFT_START_NS - 10.0 - $realtime);

    // entry, with random scan data on every chain
    armed = 0;
    exp_check = 0;
    test_mode = 1;
    #5;
    scan_en = 1;
    for (int p = 0; p < PORTS; p++)
      scan_in[p] = 8'($urandom);
    scan_top_in = 8'($urandom);
    #5;
    for (int p = 0; p < PORTS; p++)
      last_scan_out[p] = scan_out[p];
    last_top_outputs = {root_flag, exp_valid, exp_data, exp_last, csr_ack, csr_rdata, scan_top_out};

    // Pulse j reaches phase (j - 1) mod 4. On the netlists the chains run through the
    // output registers, so the top's outputs may change on phase 0 and scanP_out on
    // phase P, and nothing may change on another phase's pulse.
    scan_changes = 0;
    top_changes = 0;
    for (int pulse = 1; pulse <= SHIFT_PULSES; pulse++) begin
      int phase;
      phase = (pulse - 1) % 4;
      test_clk = 1;
      #1.0;
      for (int p = 0; p < PORTS; p++) begin
        if (scan_out[p] !== last_scan_out[p]) begin
          scan_changes++;
          if (p != phase)
            fail($sformatf("shift_load: scan%0d_out changed on pulse %0d of phase %0d", p, pulse, phase));
        end
        last_scan_out[p] = scan_out[p];
      end
      top_outputs = {root_flag, exp_valid, exp_data, exp_last, csr_ack, csr_rdata, scan_top_out};
      if (top_outputs !== last_top_outputs) begin
        top_changes++;
        if (phase != 0)
          fail($sformatf("shift_load: a top output changed on pulse %0d of phase %0d", pulse, phase));
      end
      last_top_outputs = top_outputs;
      #0.25;
      test_clk = 0;

      // new scan data for the chains just shifted, well before their next edge
      #0.25;
      scan_in[phase] = 8'($urandom);
      if (phase == 0)
        scan_top_in = 8'($urandom);
      #1.0;
    end
    $display("shift_load: %0d test_clk pulses, scan outputs changed %0d times, top outputs on %0d pulses",
             SHIFT_PULSES, scan_changes, top_changes);

    // leave shift mode with every clock low, then both resets as at power-up
    #5;
    scan_en = 0;
    for (int p = 0; p < PORTS; p++)
      scan_in[p] = '0;
    scan_top_in = '0;
    #5;
    test_mode = 0;
    #5;
    clk_run = 1;
    reg_run = 1;
    power_up();

    // the shifted state must not survive the resets
    check("ports after leaving shift mode", {root_flag, exp_valid, csr_ack}, 0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after shift mode");
    reg_expect(ADDR_EXPORT_LEVEL, 0, "EXPORT_LEVEL after shift mode");
    reg_expect(ADDR_EXPORT_PEAK, 0, "EXPORT_PEAK after shift mode");
    reg_read(ADDR_LOG_STATUS, data);
    for (int p = 0; p < PORTS; p++)
      slice_read(p, CFG_FLIT_COUNT, data);
  endtask

  string test_name;

  initial begin : main
    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    power_up();
    case (test_name)
      "workload": run_workload();
      "backlog": run_backlog();
      "export": run_export();
      "sketch": run_sketch();
      "saturate": run_saturate();
      "heavy": run_heavy();
      "roots": run_roots();
      "register": run_register();
      "resets": run_resets();
      "reset_transfers": run_reset_transfers();
      "shift": run_shift();
      "shift_load": run_shift_load();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_csr_idle();
    cycles(20);
    $display("checked %0d records, %0d register reads, root_flag in %0d cycles, %0d cut records, %0d log reads against pending events",
             records_checked, reads_checked, root_cycles_checked, cut_records, model.log_reads_waiting);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed in run %s", failures, test_name);
    $finish;
  end
endmodule
