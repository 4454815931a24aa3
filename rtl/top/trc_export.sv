module trc_export (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic [127:0] head_record,
  output logic         pop,

  input  logic         exp_ready,
  output logic         exp_valid,
  output logic [63:0]  exp_data,
  output logic         exp_last,

  output logic [31:0]  export_count
);

  logic        valid_q;
  logic        last_q;
  logic [63:0] data_q;
  logic        second_valid_q;
  logic [63:0] second_q;
  logic        load;
  logic        second_beat;
  logic        sent_last;

  // exp_ready is the load enable itself, so a beat is never sent twice
  assign load = exp_ready | ~valid_q;
  assign second_beat = load & second_valid_q;
  assign pop = load & ~second_valid_q & head_valid;
  assign sent_last = valid_q & last_q & exp_ready;

  // A core reset drops exp_valid at once, even in the middle of a record.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
      last_q <= 1'b0;
      second_valid_q <= 1'b0;
    end else if (load) begin
      valid_q <= second_valid_q | head_valid;
      last_q <= second_valid_q;
      second_valid_q <= ~second_valid_q & head_valid;
    end
  end

  // output data, first beat from the prefetch head, second from its copy
  logic data_clk;

  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (second_beat | pop),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= second_valid_q ? second_q : head_record[127:64];
  end

  // Taking the second beat out of the slot lets the slot refill while the
  // first beat waits, which the rate of one record per two cycles needs.
  logic second_clk;

  clock_gate u_second_gate (
    .clk        (clk),
    .enable     (pop),
    .test_enable(scan_en),
    .gated_clk  (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_q <= head_record[63:0];
  end

  // EXPORT_COUNT
  trc_long_counter #(
    .WIDTH(32)
  ) u_export_count (
    .clk      (clk),
    .scan_en  (scan_en),
    .clear    (~reset_n),
    .increment(sent_last),
    .count    (export_count)
  );

  assign exp_valid = valid_q;
  assign exp_data = data_q;
  assign exp_last = last_q;

endmodule
