module trc_sampler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] sample_limit,
  input  logic        valid_c0,
  input  logic [2:0]  vc_c0,
  input  logic        epoch_c0,
  input  logic [31:0] time_c0,
  input  logic [47:0] occupancy_c0,
  output logic        sample_c0,
  output logic [31:0] flit_count,
  output logic [31:0] sample_count,
  output logic [31:0] record_time,
  output logic [2:0]  record_vc,
  output logic [5:0]  record_occupancy,
  output logic        record_epoch,
  output logic [4:0]  record_sequence
);

  logic [15:0] running;
  logic        header_clk;
  logic        sample_clk;

  assign sample_c0 = valid_c0 && running >= sample_limit;

  clock_gate u_header_gate (
    .clk        (clk),
    .enable     (valid_c0 || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (!rst_n || sample_c0) begin
      running <= '0;
    end else begin
      running <= running + 16'd1;
    end
  end

  trc_counter u_flit_count (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .increment(valid_c0),
    .value    (flit_count)
  );

  trc_counter u_sample_count (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .increment(sample_c0),
    .value    (sample_count)
  );

  clock_gate u_sample_gate (
    .clk        (clk),
    .enable     (sample_c0 || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (sample_clk)
  );

  // one copy of the fields is enough, because samples are at least 16 headers
  // apart and each record is queued five edges after its capture
  always_ff @(posedge sample_clk) begin
    record_time <= time_c0;
    record_vc <= vc_c0;
    record_occupancy <= occupancy_c0[6*vc_c0 +: 6];
    record_epoch <= epoch_c0;
    record_sequence <= sample_count[4:0];
  end

endmodule
