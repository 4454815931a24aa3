module trc_shift_clocks (
  input  logic       test_clk,
  input  logic       test_mode,
  output logic [3:0] shift_clk
);

  logic [1:0] phase_n;
  logic [3:0] phase_enable;

  // johnson counter, cleared while test_mode is low
  DFFASRHQNx1_ASAP7_75t_R u_phase_0 (
    .CLK   (test_clk),
    .D     (phase_n[1]),
    .RESETN(test_mode),
    .SETN  (1'b1),
    .QN    (phase_n[0])
  );

  DFFASRHQNx1_ASAP7_75t_R u_phase_1 (
    .CLK   (test_clk),
    .D     (~phase_n[0]),
    .RESETN(test_mode),
    .SETN  (1'b1),
    .QN    (phase_n[1])
  );

  // one state per phase, starting with phase 0 from the cleared state
  assign phase_enable[0] = phase_n[1] & phase_n[0];
  assign phase_enable[1] = phase_n[1] & ~phase_n[0];
  assign phase_enable[2] = ~phase_n[1] & ~phase_n[0];
  assign phase_enable[3] = ~phase_n[1] & phase_n[0];

  // The test enable stays low here. scan_en is high through the whole shift,
  // and on these gates it would pass every test_clk pulse to all four phases.
  for (genvar phase = 0; phase < 4; phase++) begin : g_phase
    clock_gate u_gate (
      .clk        (test_clk),
      .enable     (phase_enable[phase]),
      .test_enable(1'b0),
      .gated_clk  (shift_clk[phase])
    );
  end

endmodule
