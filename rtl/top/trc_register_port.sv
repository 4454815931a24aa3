module trc_register_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        csr_req,
  input  logic        csr_write,
  // byte address, of which bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] csr_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  output logic        request,
  output logic        write,
  output logic [13:0] address,
  output logic [31:0] write_data,
  input  logic        core_ack,
  input  logic [31:0] core_read_data
);

  logic        request_q;
  logic        write_q;
  logic [13:0] address_q;
  logic [31:0] write_data_q;
  logic        ack_sync;
  logic        ack_q;
  logic        ack_start;

  sync_2ff u_ack_sync (
    .clk     (clk),
    .data_in (core_ack),
    .data_out(ack_sync)
  );

  // The request register rises only while the synchronized acknowledge is
  // low. After a reset of this port alone the core can still hold the
  // acknowledge of a cut transfer, and it must never answer the next one.
  always_ff @(posedge clk) begin
    request_q <= reset_n & csr_req & (request_q | ~ack_sync);
  end

  // Address and data are taken while no request is held and then stay
  // still, so the core can sample them as qualified data.
  logic command_clk;

  clock_gate u_command_gate (
    .clk        (clk),
    .enable     (~request_q),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk) begin
    write_q <= csr_write;
    address_q <= csr_addr[15:2];
    write_data_q <= csr_wdata;
  end

  // acknowledge, falling with the core's
  assign ack_start = request_q & ack_sync & ~ack_q;

  always_ff @(posedge clk) begin
    ack_q <= reset_n & ack_sync & (ack_q | request_q);
  end

  // read data, loaded as the acknowledge rises
  logic [31:0] read_data_q;
  logic        read_clk;

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (ack_start | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= reset_n ? core_read_data : '0;
  end

  assign csr_ack = ack_q;
  assign csr_rdata = read_data_q;
  assign request = request_q;
  assign write = write_q;
  assign address = address_q;
  assign write_data = write_data_q;

endmodule
