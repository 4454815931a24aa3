`timescale 1ns/1ps

module top_shift_tb;

  logic       test_clk = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [4:0] strobe = '0;
  logic [7:0] scan_in [5];
  logic [7:0] scan_out [5];
  bit   [4:0] done;

  // functional inputs
  logic [3:0]  hdr_valid = '0;
  logic [95:0] hdr_desc [4] = '{default: '0};
  logic [47:0] vc_occupancy [4] = '{default: '0};
  logic [7:0]  vc_stall [4] = '{default: '0};
  logic        exp_ready = 1'b0;
  logic        csr_req = 1'b0;
  logic        csr_write = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;

  trc_top dut (
    .clk          (1'b0),
    .rst_n        (1'b0),
    .reg_clk      (1'b0),
    .reg_rst_n    (1'b0),
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .hdr0_valid   (hdr_valid[0]),
    .hdr0_desc    (hdr_desc[0]),
    .hdr1_valid   (hdr_valid[1]),
    .hdr1_desc    (hdr_desc[1]),
    .hdr2_valid   (hdr_valid[2]),
    .hdr2_desc    (hdr_desc[2]),
    .hdr3_valid   (hdr_valid[3]),
    .hdr3_desc    (hdr_desc[3]),
    .vc0_occupancy(vc_occupancy[0]),
    .vc0_stall    (vc_stall[0]),
    .vc1_occupancy(vc_occupancy[1]),
    .vc1_stall    (vc_stall[1]),
    .vc2_occupancy(vc_occupancy[2]),
    .vc2_stall    (vc_stall[2]),
    .vc3_occupancy(vc_occupancy[3]),
    .vc3_stall    (vc_stall[3]),
    .root_flag    (),
    .exp_valid    (),
    .exp_ready    (exp_ready),
    .exp_data     (),
    .exp_last     (),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (),
    .csr_rdata    (),
    .scan0_in     (scan_in[0]),
    .scan0_out    (scan_out[0]),
    .scan1_in     (scan_in[1]),
    .scan1_out    (scan_out[1]),
    .scan2_in     (scan_in[2]),
    .scan2_out    (scan_out[2]),
    .scan3_in     (scan_in[3]),
    .scan3_out    (scan_out[3]),
    .scan_top_in  (scan_in[4]),
    .scan_top_out (scan_out[4])
  );

  // slice P shifts on phase P, the top's own chains on phase 0
  for (genvar group = 0; group < 5; group++) begin : g_group
    scan_chains #(
      .NAME(group < 4 ? $sformatf("scan%0d_in", group) : "scan_top_in"),
      .SEED(group)
    ) u_chains (
      .strobe  (strobe[group]),
      .scan_out(scan_out[group]),
      .scan_in (scan_in[group])
    );
    assign done[group] = u_chains.done;
  end

  function automatic int phase_of(int group);
    return group < 4 ? group : 0;
  endfunction

  // Shift mode is entered with every clock stopped low. Test clock pulse j (from 1)
  // belongs to phase (j - 1) mod 4, and the groups of that phase are strobed 1 ns after it.
  // A scan output that changes on a pulse of another phase fails the stagger.
  int          stagger_errors = 0;
  logic [7:0]  last_out [5];

  initial begin
    int pulse = 0;
    #10 test_mode = 1'b1;
    #10 scan_en = 1'b1;
    #10;
    for (int group = 0; group < 5; group++) begin
      last_out[group] = scan_out[group];
    end
    while (done != '1) begin
      pulse++;
      test_clk = 1'b1;
      #1;
      for (int group = 0; group < 5; group++) begin
        if (phase_of(group) == (pulse - 1) % 4) begin
          strobe[group] = 1'b1;
        end else if (scan_out[group] !== last_out[group]) begin
          if (stagger_errors < 10) begin
            $display("FAIL %s changed on test clock pulse %0d, which is not its phase",
                     group < 4 ? $sformatf("scan%0d_out", group) : "scan_top_out", pulse);
          end
          stagger_errors++;
        end
        last_out[group] = scan_out[group];
      end
      #0.25 test_clk = 1'b0;
      strobe = '0;
      #1.25;
    end
  end

  // The shift-mode constraints give these inputs no hold requirement, because no flop
  // captures them in shift mode. They change at every test clock edge and again 0.6 ns
  // after it, and the flush shows that no chain sees them. +quiet_inputs holds them at 0
  // instead.
  bit quiet_inputs = 1'b0;
  int input_changes = 0;

  task automatic scramble_inputs();
    for (int port = 0; port < 4; port++) begin
      hdr_valid[port] = 1'($urandom);
      hdr_desc[port] = {$urandom, $urandom, $urandom};
      vc_occupancy[port] = {16'($urandom), $urandom};
      vc_stall[port] = 8'($urandom);
    end
    exp_ready = 1'($urandom);
    csr_req = 1'($urandom);
    csr_write = 1'($urandom);
    csr_addr = 16'($urandom);
    csr_wdata = $urandom;
    input_changes++;
  endtask

  initial begin
    quiet_inputs = $test$plusargs("quiet_inputs");
    wait (scan_en);
    while (!quiet_inputs && done != '1) begin
      @(test_clk);
      scramble_inputs();
      #0.6 scramble_inputs();
    end
  end

  initial begin
    int slice_flops = -1;
    int top_flops = -1;
    int flops;
    int shortest;
    int longest;
    int slice_shortest = 0;
    int failed = 0;
    void'($value$plusargs("slice_flops=%d", slice_flops));
    void'($value$plusargs("top_flops=%d", top_flops));
    wait (done == '1);
    if (quiet_inputs) begin
      $display("chains shifted with every functional input held at 0");
    end else begin
      $display("chains shifted with every functional input driven at random: %0d changes, at each test clock edge and 0.6 ns after it",
               input_changes);
    end
    for (int group = 0; group < 5; group++) begin
      case (group)
        0: failed += g_group[0].u_chains.report(flops, shortest, longest);
        1: failed += g_group[1].u_chains.report(flops, shortest, longest);
        2: failed += g_group[2].u_chains.report(flops, shortest, longest);
        3: failed += g_group[3].u_chains.report(flops, shortest, longest);
        default: failed += g_group[4].u_chains.report(flops, shortest, longest);
      endcase
      if (group < 4) begin
        if (flops != slice_flops) begin
          $display("FAIL slice %0d chains hold %0d flops, its netlist has %0d scan flops", group, flops, slice_flops);
          failed++;
        end
        if (longest - shortest > 1) begin
          $display("FAIL slice %0d chain lengths %0d to %0d differ by more than one flop", group, shortest, longest);
          failed++;
        end
        if (slice_shortest == 0 || shortest < slice_shortest) begin
          slice_shortest = shortest;
        end
        $display("chains of slice %0d on phase %0d: %0d flops, %0d to %0d a chain", group, group, flops, shortest, longest);
      end else begin
        if (flops != top_flops) begin
          $display("FAIL top chains hold %0d flops, its netlist has %0d scan flops", flops, top_flops);
          failed++;
        end
        if (longest > slice_shortest) begin
          $display("FAIL a top chain of %0d flops is longer than a slice chain (%0d)", longest, slice_shortest);
          failed++;
        end
        $display("chains of the top on phase 0: %0d flops, %0d to %0d a chain", flops, shortest, longest);
      end
    end
    failed += stagger_errors;
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL (%0d)", failed);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
