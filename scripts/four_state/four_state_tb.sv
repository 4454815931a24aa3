`timescale 1ns/1ps

module four_state_tb;

  // clk rises at k + 0.5 ns, reg_clk at 3.3 + 10k ns, so no two edges meet
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever begin
      reg_clk = ~reg_clk;
      #5;
    end
  end

  // pins, with X wherever the interface lets the value be ignored
  logic        rst_n = 1'b1;
  logic        reg_rst_n = 1'b0;
  logic [3:0]  hdr_valid = '0;
  logic [95:0] hdr_desc [4];
  logic [47:0] vc_occupancy [4];
  logic [7:0]  vc_stall [4];
  logic        exp_ready = 1'b0;
  logic        csr_req = 1'b0;
  logic        csr_write = 1'bx;
  logic [15:0] csr_addr = 'x;
  logic [31:0] csr_wdata = 'x;
  logic [31:0] root_flag;
  logic        exp_valid;
  logic [63:0] exp_data;
  logic        exp_last;
  logic        csr_ack;
  logic [31:0] csr_rdata;

  initial begin
    for (int port = 0; port < 4; port++) begin
      hdr_desc[port] = 'x;
      vc_occupancy[port] = '0;
      vc_stall[port] = '0;
    end
  end

  trc_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .test_clk     (1'b0),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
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
    .root_flag    (root_flag),
    .exp_valid    (exp_valid),
    .exp_ready    (exp_ready),
    .exp_data     (exp_data),
    .exp_last     (exp_last),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .scan0_in     (8'hxx),
    .scan0_out    (),
    .scan1_in     (8'hxx),
    .scan1_out    (),
    .scan2_in     (8'hxx),
    .scan2_out    (),
    .scan3_in     (8'hxx),
    .scan3_out    (),
    .scan_top_in  (8'hxx),
    .scan_top_out ()
  );

  // control outputs, sampled between clk edges once both resets have acted
  logic [34:0] control;
  bit          checking = 0;
  int          unknown_count [35];
  realtime     first_unknown [35];

  assign control = {csr_ack, exp_valid, exp_last, root_flag};

  function automatic string control_name(int index);
    if (index == 34) return "csr_ack";
    if (index == 33) return "exp_valid";
    if (index == 32) return "exp_last";
    return $sformatf("root_flag[%0d]", index);
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      for (int index = 0; index < 35; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown_count[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown_count[index]++;
        end
      end
    end
  end

  // activity, so that a quiet run cannot pass
  int records = 0;
  int root_rises = 0;
  logic root_before = 1'b0;

  always @(posedge clk) begin
    if (exp_valid === 1'b1 && exp_ready === 1'b1 && exp_last === 1'b1) begin
      records++;
    end
    if (root_flag[0] === 1'b1 && root_before === 1'b0) begin
      root_rises++;
    end
    root_before = root_flag[0];
  end

  // headers with a few keys, so the sketch counts and the heavy-hitter table fill
  bit traffic = 0;

  always @(negedge clk) begin
    for (int port = 0; port < 4; port++) begin
      hdr_valid[port] = traffic ? $urandom_range(1) : 1'b0;
      hdr_desc[port] = hdr_valid[port] ? {29'bx, 3'($urandom_range(7)), 64'($urandom_range(7))} : 'x;
    end
    exp_ready = traffic ? ($urandom_range(3) != 0) : 1'b0;
  end

  // four-phase transfer on reg_clk
  int register_errors = 0;

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    @(negedge reg_clk);
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
    for (int cycle = 0; cycle < 50 && csr_ack !== 1'b1; cycle++) begin
      @(negedge reg_clk);
    end
    if (csr_ack !== 1'b1) begin
      $display("FAIL register access to 0x%h was not acknowledged", address);
      register_errors++;
    end
    read_data = csr_rdata;
    csr_req = 1'b0;
    csr_write = 1'bx;
    csr_addr = 'x;
    csr_wdata = 'x;
    for (int cycle = 0; cycle < 50 && csr_ack !== 1'b0; cycle++) begin
      @(negedge reg_clk);
    end
    if (csr_ack !== 1'b0) begin
      $display("FAIL the acknowledge of 0x%h did not fall", address);
      register_errors++;
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] read_data;
    register_access(1'b0, address, 'x, read_data);
    if (read_data !== expected) begin
      $display("FAIL 0x%h reads 0x%h, expected 0x%h", address, read_data, expected);
      register_errors++;
    end
  endtask

  initial begin
    logic [31:0] read_data;
    logic [31:0] expected_id;
    int          failed;
    failed = 0;
    if (!$value$plusargs("expected_id=%h", expected_id)) begin
      $display("FAIL no +expected_id, the ID read has nothing to be checked against");
      failed++;
    end

    // Both resets at their minimum lengths, reg_rst_n for 4 reg_clk cycles and rst_n for
    // 16 clk cycles, with rst_n rising after reg_rst_n as the interface requires.
    #24.2 rst_n = 1'b0;
    #15.8 reg_rst_n = 1'b1;
    #0.2 rst_n = 1'b1;
    checking = 1;

    // port 0 VC 0 backed up without stall makes a root, port 1 VC 2 is stalled as well
    vc_occupancy[0][5:0] = 6'd63;
    vc_occupancy[1][17:12] = 6'd63;
    vc_stall[1][2] = 1'b1;
    #5 traffic = 1;

    register_access(1'b1, 16'h0014, 32'd64, read_data);
    register_access(1'b1, 16'h4000, 32'd16, read_data);
    register_access(1'b1, 16'h6000, 32'd16, read_data);
    expect_read(16'h0000, expected_id);
    expect_read(16'h4000, 32'd16);

    // each reset alone in mid-traffic, at its minimum length
    #300 rst_n = 1'b0;
    #16 rst_n = 1'b1;
    #200 reg_rst_n = 1'b0;
    #40 reg_rst_n = 1'b1;
    register_access(1'b1, 16'h0014, 32'd64, read_data);
    expect_read(16'h0000, expected_id);
    #600;

    checking = 0;
    for (int index = 34; index >= 0; index--) begin
      if (unknown_count[index] != 0) begin
        $display("FAIL %s unknown in %0d samples from %.1f ns", control_name(index), unknown_count[index],
                 first_unknown[index]);
        failed++;
      end
    end
    $display("activity: %0d records exported, root_flag[0] rose %0d times", records, root_rises);
    if (records == 0 || root_rises == 0) begin
      $display("FAIL the run exported no record or made no root, so it shows little");
      failed++;
    end
    failed += register_errors;
    if (failed != 0) begin
      $display("FOUR STATE FAIL (%0d)", failed);
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule
