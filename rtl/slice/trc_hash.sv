module trc_hash #(
  parameter int ROW = 0
) (
  input  logic [63:0] key,
  output logic [8:0]  index
);

  // key bit i contributes bits 8:0 of a 32-bit xorshift (13, 17, 5) after
  // i + 1 steps from the seed 0x9E3779B9 * (ROW + 1)
  function automatic logic [64*9-1:0] matrix(int row);
    logic [31:0]     state;
    logic [64*9-1:0] result;
    state = 32'h9E37_79B9 * (row + 1);
    for (int i = 0; i < 64; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      result[9*i +: 9] = state[8:0];
    end
    return result;
  endfunction

  localparam logic [64*9-1:0] MATRIX = matrix(ROW);

  always_comb begin
    index = '0;
    for (int i = 0; i < 64; i++) begin
      index = index ^ ({9{key[i]}} & MATRIX[9*i +: 9]);
    end
  end

endmodule
