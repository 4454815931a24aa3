module trc_csr_checker (
  input logic        reg_clk,
  input logic        enable,
  input logic        csr_req,
  input logic        csr_write,
  input logic [15:0] csr_addr,
  input logic [31:0] csr_wdata,
  input logic        csr_ack,
  input logic [31:0] csr_rdata
);

  // Request held until acknowledged. The master reacts to csr_ack in the cycle after it
  // rises, so the value sampled at that edge is exempt.
  a_request_stable: assert property (@(posedge reg_clk) disable iff (!enable)
    csr_req && !csr_ack |=> csr_ack || $stable({csr_write, csr_addr, csr_wdata}))
    else $display("BENCH FAIL %t csr: write, address or data changed before csr_ack", $realtime);

  a_request_held: assert property (@(posedge reg_clk) disable iff (!enable)
    csr_req && !csr_ack |=> csr_ack || csr_req)
    else $display("BENCH FAIL %t csr: csr_req fell before csr_ack", $realtime);

  // four-phase order on the acknowledge
  a_ack_after_request: assert property (@(posedge reg_clk) disable iff (!enable)
    $rose(csr_ack) |-> $past(csr_req))
    else $display("BENCH FAIL %t csr: csr_ack rose without csr_req", $realtime);

  a_ack_falls_after_request: assert property (@(posedge reg_clk) disable iff (!enable)
    $fell(csr_ack) |-> !$past(csr_req))
    else $display("BENCH FAIL %t csr: csr_ack fell while csr_req was high", $realtime);

  a_ack_held: assert property (@(posedge reg_clk) disable iff (!enable)
    csr_ack && csr_req |=> csr_ack)
    else $display("BENCH FAIL %t csr: csr_ack withdrawn while csr_req was high", $realtime);

  a_read_data_stable: assert property (@(posedge reg_clk) disable iff (!enable)
    csr_ack && $past(csr_ack) |-> $stable(csr_rdata))
    else $display("BENCH FAIL %t csr: csr_rdata changed while csr_ack was high", $realtime);

endmodule
