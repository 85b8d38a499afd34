// Closing segment registers C1 and C2, carrying slot state from the egress back to the first stop.
module closing_pipe #(
  parameter int LANES = rri_pkg::LANES
) (
  input  logic               clk,
  input  logic               reset,
  input  logic [2*LANES-1:0] return_open,
  input  logic [2*LANES-1:0] return_held,
  input  logic [4*LANES-1:0] return_owner,
  output logic [2*LANES-1:0] closing_open,
  output logic [2*LANES-1:0] closing_held,
  output logic [4*LANES-1:0] closing_owner
);

  // C1
  logic [2*LANES-1:0] first_open;
  logic [2*LANES-1:0] first_held;
  logic [4*LANES-1:0] first_owner;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_open <= '0;
      first_held <= '0;
      first_owner <= '0;
    end else begin
      first_open <= return_open;
      first_held <= return_held;
      first_owner <= return_owner;
    end
  end

  // C2
  always_ff @(posedge clk) begin
    if (reset) begin
      closing_open <= '0;
      closing_held <= '0;
      closing_owner <= '0;
    end else begin
      closing_open <= first_open;
      closing_held <= first_held;
      closing_owner <= first_owner;
    end
  end

endmodule
