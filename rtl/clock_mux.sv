// Clock-root select between the functional clock and a shift phase.
// Synthesis keeps each instance apart, because each one is placed at its own clock root.
(* dont_touch = "true" *)
module clock_mux (
  input  logic clk_functional,
  input  logic clk_shift,
  input  logic select_shift,
  output logic clk_out
);

  // The select changes only while both clocks are stopped low, so a plain mux cannot glitch.
  assign clk_out = select_shift ? clk_shift : clk_functional;

endmodule
