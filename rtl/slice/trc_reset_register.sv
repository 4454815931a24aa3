// One of the slice's reset registers. The rst_n pin drives only these, one
// for each unit group, and each group's synchronous resets and clock-gate
// enables take their reset from its own register, so the pin reaches no
// logic across the slice in the cycle in which it is sampled. The register
// is kept apart from its siblings, which synthesis would otherwise merge
// into one.
module trc_reset_register (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n
);

  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

endmodule
