module trc_time_base (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic [31:0] write_data,
  input  logic        epoch_length_write,
  input  logic        time_capture,

  output logic [47:0] timestamp,
  output logic [31:0] epoch_length,
  output logic [31:0] epoch_count,
  output logic [15:0] time_high,
  output logic        epoch_roll
);

  localparam logic [31:0] EPOCH_LENGTH_RESET = 32'd65536;
  localparam logic [31:0] EPOCH_LENGTH_MIN = 32'd16;

  logic [47:0] timestamp_q;
  logic [31:0] epoch_elapsed_q;
  logic [31:0] epoch_length_q;
  logic [31:0] epoch_count_q;
  logic        epoch_roll_q;
  logic [15:0] time_high_q;
  logic        roll;

  // timestamp
  trc_long_counter #(
    .WIDTH       (48),
    .FREE_RUNNING(1'b1)
  ) u_timestamp (
    .clk      (clk),
    .scan_en  (scan_en),
    .clear    (~reset_n),
    .increment(1'b1),
    .count    (timestamp_q)
  );

  // Counts epoch_cycle + 1, the cycles of the epoch so far including this
  // one, so that the roll compares it with EPOCH_LENGTH directly.
  assign roll = epoch_elapsed_q >= epoch_length_q;

  trc_long_counter #(
    .WIDTH       (32),
    .START       (32'd1),
    .FREE_RUNNING(1'b1)
  ) u_epoch_elapsed (
    .clk      (clk),
    .scan_en  (scan_en),
    .clear    (~reset_n | roll),
    .increment(1'b1),
    .count    (epoch_elapsed_q)
  );

  always_ff @(posedge clk) begin
    epoch_roll_q <= reset_n & roll;
  end

  // epoch length
  logic length_clk;

  clock_gate u_length_gate (
    .clk        (clk),
    .enable     (epoch_length_write | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (length_clk)
  );

  always_ff @(posedge length_clk) begin
    if (!reset_n) begin
      epoch_length_q <= EPOCH_LENGTH_RESET;
    end else if (write_data < EPOCH_LENGTH_MIN) begin
      epoch_length_q <= EPOCH_LENGTH_MIN;
    end else begin
      epoch_length_q <= write_data;
    end
  end

  // epoch count
  trc_long_counter #(
    .WIDTH(32)
  ) u_epoch_count (
    .clk      (clk),
    .scan_en  (scan_en),
    .clear    (~reset_n),
    .increment(roll),
    .count    (epoch_count_q)
  );

  // time holding register
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (time_capture | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!reset_n) begin
      time_high_q <= '0;
    end else begin
      time_high_q <= timestamp_q[47:32];
    end
  end

  assign timestamp = timestamp_q;
  assign epoch_length = epoch_length_q;
  assign epoch_count = epoch_count_q;
  assign time_high = time_high_q;
  assign epoch_roll = epoch_roll_q;

endmodule
