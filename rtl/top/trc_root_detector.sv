module trc_root_detector (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic [31:0] backed_up,
  input  logic [31:0] stalled,

  input  logic [15:0] write_data,
  input  logic        root_count_write,
  output logic [15:0] root_count,

  output logic [31:0] root_flag,
  output logic [31:0] root_change
);

  localparam logic [15:0] ROOT_COUNT_RESET = 16'd256;
  localparam logic [15:0] ROOT_COUNT_MIN = 16'd64;

  logic [31:0] condition_q;
  logic [31:0] root_flag_q;
  logic [15:0] root_last_q;

  // slice status, registered at this end of the bus
  always_ff @(posedge clk) begin
    condition_q <= backed_up & ~stalled;
  end

  // Holds ROOT_COUNT - 1, the value that a run counter has reached in the
  // cycle before the flag changes.
  logic count_clk;

  clock_gate u_count_gate (
    .clk        (clk),
    .enable     (root_count_write | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!reset_n) begin
      root_last_q <= ROOT_COUNT_RESET - 16'd1;
    end else if (write_data < ROOT_COUNT_MIN) begin
      root_last_q <= ROOT_COUNT_MIN - 16'd1;
    end else begin
      root_last_q <= write_data - 16'd1;
    end
  end

  assign root_count = root_last_q + 16'd1;

  // pair counters
  logic [31:0] differ;
  logic [31:0] change;

  assign differ = condition_q ^ root_flag_q;

  for (genvar pair = 0; pair < 32; pair++) begin : g_pair
    logic [15:0] run_q;
    logic        run_clk;

    assign change[pair] = differ[pair] & (run_q >= root_last_q);

    clock_gate u_run_gate (
      .clk        (clk),
      .enable     (differ[pair] | (|run_q) | ~reset_n),
      .test_enable(scan_en),
      .gated_clk  (run_clk)
    );

    always_ff @(posedge run_clk) begin
      if (!reset_n || !differ[pair] || change[pair]) begin
        run_q <= '0;
      end else begin
        run_q <= run_q + 16'd1;
      end
    end
  end

  // root flags, placed next to the north pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      root_flag_q <= '0;
    end else begin
      root_flag_q <= root_flag_q ^ change;
    end
  end

  assign root_flag = root_flag_q;
  assign root_change = change;

endmodule
