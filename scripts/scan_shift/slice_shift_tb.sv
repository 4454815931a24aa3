`timescale 1ns/1ps

module slice_shift_tb;

  logic       clk = 1'b0;
  logic       strobe = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // functional inputs, with those that the top drives
  logic        hdr_valid = 1'b0;
  logic [95:0] hdr_desc = '0;
  logic [47:0] vc_occupancy = '0;
  logic [7:0]  vc_stall = '0;
  logic [31:0] time_now = '0;
  logic        epoch_now = 1'b0;
  logic        epoch_roll = 1'b0;
  logic        rec_ready = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [9:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [1:0]  slice_id = '0;

  trc_slice dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .hdr_valid     (hdr_valid),
    .hdr_desc      (hdr_desc),
    .vc_occupancy  (vc_occupancy),
    .vc_stall      (vc_stall),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cong_backed_up(),
    .cong_stalled  (),
    .rec_valid     (),
    .rec_data      (),
    .rec_last      (),
    .cfg_rdata     (),
    .time_now      (time_now),
    .epoch_now     (epoch_now),
    .epoch_roll    (epoch_roll),
    .rec_ready     (rec_ready),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .slice_id      (slice_id)
  );

  scan_chains #(
    .NAME("scan_in"),
    .SEED(0)
  ) u_chains (
    .strobe  (strobe),
    .scan_out(scan_out),
    .scan_in (scan_in)
  );

  // shift clock of 10 ns, strobe 1 ns after each rising edge
  initial begin
    #10;
    while (!u_chains.done) begin
      clk = 1'b1;
      #1 strobe = 1'b1;
      #4 clk = 1'b0;
      strobe = 1'b0;
      #5;
    end
  end

  // The shift-mode constraints give these inputs no hold requirement, because no flop
  // captures them in shift mode. They change on a 1.25 ns grid that holds every edge of
  // clk, and again 0.6 ns after each grid point, and the flush shows that no chain sees
  // them. +quiet_inputs holds them at 0 instead.
  bit quiet_inputs = 1'b0;
  int input_changes = 0;

  task automatic scramble_inputs();
    hdr_valid = 1'($urandom);
    hdr_desc = {$urandom, $urandom, $urandom};
    vc_occupancy = {16'($urandom), $urandom};
    vc_stall = 8'($urandom);
    time_now = $urandom;
    epoch_now = 1'($urandom);
    epoch_roll = 1'($urandom);
    rec_ready = 1'($urandom);
    cfg_req = 1'($urandom);
    cfg_write = 1'($urandom);
    cfg_addr = 10'($urandom);
    cfg_wdata = $urandom;
    slice_id = 2'($urandom);
    input_changes++;
  endtask

  initial begin
    quiet_inputs = $test$plusargs("quiet_inputs");
    @(posedge clk);
    while (!quiet_inputs && !u_chains.done) begin
      scramble_inputs();
      #0.6 scramble_inputs();
      #0.65;
    end
  end

  initial begin
    int expected_flops = -1;
    int flops;
    int shortest;
    int longest;
    int failed;
    void'($value$plusargs("slice_flops=%d", expected_flops));
    wait (u_chains.done);
    if (quiet_inputs) begin
      $display("chains shifted with every functional input held at 0");
    end else begin
      $display("chains shifted with every functional input driven at random: %0d changes, on a 1.25 ns grid with every clk edge and 0.6 ns after each point",
               input_changes);
    end
    failed = u_chains.report(flops, shortest, longest);
    if (flops != expected_flops) begin
      $display("FAIL chains hold %0d flops, the netlist has %0d scan flops", flops, expected_flops);
      failed++;
    end
    if (longest - shortest > 1) begin
      $display("FAIL chain lengths %0d to %0d differ by more than one flop", shortest, longest);
      failed++;
    end
    $display("chains of trc_slice: %0d flops, %0d to %0d a chain", flops, shortest, longest);
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL (%0d)", failed);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
