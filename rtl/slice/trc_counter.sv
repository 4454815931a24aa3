module trc_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        increment,
  output logic [31:0] value
);

  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;
  logic        count_clk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (increment || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  // low_full tracks low == 16'hFFFF, so the upper half needs no 32-bit carry
  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      low <= '0;
      high <= '0;
      low_full <= 1'b0;
    end else begin
      low <= low + 16'd1;
      low_full <= low == 16'hFFFE;
      if (low_full) begin
        high <= high + 16'd1;
      end
    end
  end

  assign value = {high, low};

endmodule
