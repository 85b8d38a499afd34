// Four scan shift phases gated from the test clock, one test clock period apart.
module shift_clock_gen (
  input  logic       test_clk,
  input  logic       test_mode,
  output logic [3:0] shift_clk
);

  // PHASE COUNTER
  // test_clk does not run while test_mode is low, so these flops take an asynchronous clear from
  // test_mode instead of a synchronous reset. They are the only flops kept out of scan.
  logic [3:0] phase;

  always_ff @(posedge test_clk or negedge test_mode) begin
    if (!test_mode)
      phase <= 4'b0001;
    else
      phase <= {phase[2:0], phase[3]};
  end

  // PHASE GATES
  for (genvar k = 0; k < 4; k++) begin : g_phase
    clock_gate u_clock_gate (
      .clk       (test_clk),
      .enable    (phase[k]),
      .scan_en   (1'b0),
      .gated_clk (shift_clk[k])
    );
  end

endmodule
