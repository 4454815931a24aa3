module trc_hh_entry (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        epoch_now,
  input  logic        epoch_roll,
  input  logic        write,
  input  logic        write_epoch,
  input  logic [63:0] write_key,
  input  logic [14:0] write_count,
  output logic        valid,
  output logic        epoch,
  output logic [63:0] key,
  output logic [14:0] count
);

  logic entry_clk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (write || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (entry_clk)
  );

  // the write bus is zero during reset
  always_ff @(posedge entry_clk) begin
    epoch <= write_epoch;
    key <= write_key;
    count <= write_count;
  end

  // a roll clears an entry two epochs old, unless it is written at the same edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (write) begin
      valid <= 1'b1;
    end else if (epoch_roll && epoch == epoch_now) begin
      valid <= 1'b0;
    end
  end

endmodule
