module trc_word_flags (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       epoch_roll,
  input  logic       write_enable,
  input  logic [6:0] write_address,
  input  logic       write_current,
  input  logic [6:0] read_address,
  output logic       read_stale
);

  logic [127:0] touched;
  logic [127:0] stale;
  logic [127:0] write_hit;
  logic         flags_clk;

  clock_gate u_flags_gate (
    .clk        (clk),
    .enable     (!rst_n || epoch_roll || write_enable),
    .test_enable(scan_en),
    .gated_clk  (flags_clk)
  );

  always_comb begin
    write_hit = '0;
    write_hit[write_address] = write_enable;
  end

  // a late write (flit of the previous epoch) clears stale but leaves touched,
  // and wins over the roll at the same edge
  always_ff @(posedge flags_clk) begin
    for (int w = 0; w < 128; w++) begin
      if (!rst_n) begin
        touched[w] <= 1'b0;
        stale[w] <= 1'b1;
      end else begin
        touched[w] <= (write_hit[w] && write_current) || (touched[w] && !epoch_roll);
        stale[w] <= !write_hit[w] && (epoch_roll ? !touched[w] : stale[w]);
      end
    end
  end

  assign read_stale = stale[read_address];

endmodule
