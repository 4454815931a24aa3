module clock_mux (
  input  logic select,
  input  logic clock_0,
  input  logic clock_1,
  output logic clock_out
);

  logic select_n;

  // Kit cells are instantiated by name so that synthesis keeps the mux. The
  // clocks are stopped low whenever select changes, and the AO22 cannot glitch.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_clock_select (
    .A1(clock_0),
    .A2(select_n),
    .B1(clock_1),
    .B2(select),
    .Y (clock_out)
  );

endmodule
