module trc_minimum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid_c4,
  input  logic [14:0] count_0,
  input  logic [14:0] count_1,
  input  logic [14:0] count_2,
  input  logic [14:0] count_3,
  input  logic [14:0] admit_threshold_next,
  output logic [14:0] estimate_c5,
  output logic        admit_c5
);

  logic        clk_c5;
  logic        pick_0;
  logic        pick_1;
  logic        pick_2;
  logic        pick_3;
  logic [14:0] minimum;

  // minimum of four
  assign pick_0 = count_0 <= count_1 && count_0 <= count_2 && count_0 <= count_3;
  assign pick_1 = count_1 < count_0 && count_1 <= count_2 && count_1 <= count_3;
  assign pick_2 = count_2 < count_0 && count_2 < count_1 && count_2 <= count_3;
  assign pick_3 = count_3 < count_0 && count_3 < count_1 && count_3 < count_2;

  assign minimum = ({15{pick_0}} & count_0)
                 | ({15{pick_1}} & count_1)
                 | ({15{pick_2}} & count_2)
                 | ({15{pick_3}} & count_3);

  clock_gate u_gate (
    .clk        (clk),
    .enable     (valid_c4 || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_c5)
  );

  // the minimum is at or above the threshold exactly when all four counts are,
  // so admission is decided here against the threshold of the next cycle
  always_ff @(posedge clk_c5) begin
    estimate_c5 <= minimum;
    admit_c5 <= count_0 >= admit_threshold_next
             && count_1 >= admit_threshold_next
             && count_2 >= admit_threshold_next
             && count_3 >= admit_threshold_next;
  end

endmodule
