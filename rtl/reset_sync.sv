// Reset synchronizer for one clock domain with branches of equal register depth.
module reset_sync #(
  parameter int BRANCHES = 5,
  parameter int DEPTH = 2
) (
  input  logic                clk,
  input  logic                reset_n,      // asynchronous pin
  output logic [BRANCHES-1:0] reset         // synchronous, active high
);

  // SYNCHRONIZER
  // The pin also drives the synchronizer's own reset, so reset asserts at the next edge while its
  // release passes both stages.
  logic synchronized;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync (
    .clk   (clk),
    .reset (!reset_n),
    .d     (1'b0),
    .q     (synchronized)
  );

  // DISTRIBUTION
  // Each branch has its own chain, so every block leaves reset in the same cycle.
  logic [BRANCHES-1:0][DEPTH-1:0] stage;

  always_ff @(posedge clk) begin
    if (synchronized) begin
      stage <= '1;
    end else begin
      for (int branch = 0; branch < BRANCHES; branch++) begin
        stage[branch] <= stage[branch] << 1;
      end
    end
  end

  always_comb begin
    for (int branch = 0; branch < BRANCHES; branch++) begin
      reset[branch] = stage[branch][DEPTH-1];
    end
  end

endmodule
