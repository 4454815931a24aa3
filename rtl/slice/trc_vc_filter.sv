module trc_vc_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        raw,
  input  logic [15:0] limit,
  output logic        state
);

  logic [15:0] run;
  logic        run_clk;
  logic        differs;
  logic        done;

  assign differs = raw != state;
  assign done = run >= limit;

  // the run counter only clocks while it counts or must return to zero
  clock_gate u_gate (
    .clk        (clk),
    .enable     (differs || run != '0 || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (run_clk)
  );

  always_ff @(posedge run_clk) begin
    if (!rst_n || !differs || done) begin
      run <= '0;
    end else begin
      run <= run + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= 1'b0;
    end else if (differs && done) begin
      state <= raw;
    end
  end

endmodule
