// Memory BIST start for every engine and collection of their results.
module mbist_control #(
  parameter int STOPS = rri_pkg::STOPS
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             mbist_en,          // asynchronous pin
  output logic             mbist_enable,      // to the stops and the top engine
  input  logic [STOPS-1:0] stop_done,
  input  logic [STOPS-1:0] stop_fail,
  input  logic             engine_done,
  input  logic             engine_fail,
  output logic [STOPS+2:0] status             // all done, any fail, fail by stop and top engine
);

  // ENABLE SYNCHRONIZER
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .reset (reset),
    .d     (mbist_en),
    .q     (mbist_enable)
  );

  // RESULT COLLECTION
  logic [STOPS:0] done_seen;
  logic [STOPS:0] fail_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      done_seen <= '0;
      fail_seen <= '0;
      status <= '0;
    end else begin
      done_seen <= {engine_done, stop_done};
      fail_seen <= {engine_fail, stop_fail};
      status <= {fail_seen, |fail_seen, &done_seen};
    end
  end

endmodule
