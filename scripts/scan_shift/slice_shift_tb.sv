`timescale 1ns/1ps

module slice_shift_tb;

  logic       clk = 1'b0;
  logic       strobe = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  trc_slice dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .hdr_valid     (1'b0),
    .hdr_desc      (96'd0),
    .vc_occupancy  (48'd0),
    .vc_stall      (8'd0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cong_backed_up(),
    .cong_stalled  (),
    .rec_valid     (),
    .rec_data      (),
    .rec_last      (),
    .cfg_rdata     (),
    .time_now      (32'd0),
    .epoch_now     (1'b0),
    .epoch_roll    (1'b0),
    .rec_ready     (1'b0),
    .cfg_req       (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (10'd0),
    .cfg_wdata     (32'd0),
    .slice_id      (2'd0)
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

  initial begin
    int expected_flops = -1;
    int flops;
    int shortest;
    int longest;
    int failed;
    void'($value$plusargs("slice_flops=%d", expected_flops));
    wait (u_chains.done);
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
