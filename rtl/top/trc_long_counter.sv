module trc_long_counter #(
  parameter int               WIDTH = 32,
  parameter logic [WIDTH-1:0] START = '0,
  parameter bit               FREE_RUNNING = 1'b0
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             increment,
  output logic [WIDTH-1:0] count
);

  // The count is cut into 16-bit parts. Each part keeps a flag that it is
  // all ones, so the carry into the parts above is ready a cycle ahead and
  // no increment is wider than 16 bits.
  localparam int PARTS = (WIDTH + 15) / 16;

  logic [PARTS-1:0] carry;

  assign carry[0] = increment;

  for (genvar part = 0; part < PARTS; part++) begin : g_part
    localparam int LOW = 16 * part;
    localparam int SIZE = (WIDTH - LOW < 16) ? WIDTH - LOW : 16;
    localparam logic [SIZE-1:0] PART_START = START[LOW +: SIZE];
    localparam logic [SIZE-1:0] BEFORE_FULL = {{(SIZE - 1){1'b1}}, 1'b0};

    logic [SIZE-1:0] value_q;

    // The lowest part of a free-running count would get a gate that is
    // always open, so it keeps a plain enable.
    if (part == 0 && FREE_RUNNING) begin : g_lowest
      always_ff @(posedge clk) begin
        if (clear) begin
          value_q <= PART_START;
        end else if (increment) begin
          value_q <= value_q + 1'b1;
        end
      end
    end else begin : g_gated
      logic part_clk;

      clock_gate u_part_gate (
        .clk        (clk),
        .enable     (clear | carry[part]),
        .test_enable(scan_en),
        .gated_clk  (part_clk)
      );

      always_ff @(posedge part_clk) begin
        if (clear) begin
          value_q <= PART_START;
        end else begin
          value_q <= value_q + 1'b1;
        end
      end
    end

    // carry into the next part
    if (part < PARTS - 1) begin : g_carry
      logic full_q;

      always_ff @(posedge clk) begin
        if (clear) begin
          full_q <= &PART_START;
        end else if (carry[part]) begin
          full_q <= value_q == BEFORE_FULL;
        end
      end

      assign carry[part + 1] = carry[part] & full_q;
    end

    assign count[LOW +: SIZE] = value_q;
  end

endmodule
