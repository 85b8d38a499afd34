// Head wait counters and the stop's outstanding marks, one of each a lane.
module reservation_unit #(
  parameter int LANE_COUNT = 8
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [7:0]            reservation_count,
  input  logic [LANE_COUNT-1:0] head_valid,
  input  logic [LANE_COUNT-1:0] pop,
  input  logic [LANE_COUNT-1:0] mark_set,
  input  logic [LANE_COUNT-1:0] mark_clear,
  output logic [LANE_COUNT-1:0] wait_past,
  output logic [LANE_COUNT-1:0] mark_out
);

  // COUNT DISABLE
  // A count of 255 can never be exceeded, since the counters saturate there.
  logic count_enabled;

  assign count_enabled = reservation_count != 8'd255;

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane

    // WAIT COUNTER
    logic [7:0] waited;
    logic       waiting;
    logic       reached;

    assign waiting = head_valid[lane] && !pop[lane];
    assign reached = waited >= reservation_count && count_enabled;

    always_ff @(posedge clk) begin
      if (reset || !waiting) begin
        waited <= 8'd0;
      end else if (waited != 8'd255) begin
        waited <= waited + 8'd1;
      end
    end

    // The flag is the next cycle's compare, so the arbiter reads it from a register.
    always_ff @(posedge clk) begin
      if (reset) begin
        wait_past[lane] <= 1'b0;
      end else begin
        wait_past[lane] <= waiting && reached;
      end
    end

    // MARK
    always_ff @(posedge clk) begin
      if (reset) begin
        mark_out[lane] <= 1'b0;
      end else if (mark_set[lane]) begin
        mark_out[lane] <= 1'b1;
      end else if (mark_clear[lane]) begin
        mark_out[lane] <= 1'b0;
      end
    end

  end

`ifndef SYNTHESIS
  // A two-state simulation starts from any state, so the checks wait until reset has been seen.
  logic checks_armed = 1'b0;
  always @(posedge clk)
    if (reset === 1'b1)
      checks_armed <= 1'b1;

  // RULES
  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_check
    mark_single : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) mark_set[lane] |-> !mark_out[lane]);
  end
`endif

endmodule
