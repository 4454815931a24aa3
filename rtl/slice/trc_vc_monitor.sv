module trc_vc_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [47:0] occupancy,
  input  logic [7:0]  stall,
  input  logic [5:0]  occ_threshold,
  input  logic [15:0] limit,
  output logic [7:0]  backed_up,
  output logic [7:0]  stalled
);

  for (genvar v = 0; v < 8; v++) begin : g_vc
    trc_vc_filter u_backed_up (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .raw    (occupancy[6*v +: 6] >= occ_threshold),
      .limit  (limit),
      .state  (backed_up[v])
    );

    trc_vc_filter u_stalled (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .raw    (stall[v]),
      .limit  (limit),
      .state  (stalled[v])
    );
  end

endmodule
