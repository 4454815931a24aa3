module trc_exp_checker (
  input logic        clk,
  input logic        enable,
  input logic        exp_valid,
  input logic        exp_ready,
  input logic [63:0] exp_data,
  input logic        exp_last
);

  // beat held until taken
  a_valid_held: assert property (@(posedge clk) disable iff (!enable)
    exp_valid && !exp_ready |=> exp_valid)
    else $display("BENCH FAIL %t exp: exp_valid withdrawn before exp_ready", $realtime);

  a_data_held: assert property (@(posedge clk) disable iff (!enable)
    exp_valid && !exp_ready |=> $stable({exp_data, exp_last}))
    else $display("BENCH FAIL %t exp: exp_data or exp_last changed before exp_ready", $realtime);

endmodule
