`timescale 1ns/1ps

module d2d_receiver #(
  parameter int LANES = 4,
  parameter int PORT = 0,
  parameter int CREDITS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  checking,
  input  logic [LANES-1:0]      valid,
  output logic [LANES-1:0]      credit,
  input  logic [LANES-1:0][7:0] delay,      // cycles from a reply to its credit
  input  logic [LANES-1:0]      stall,      // hold the lane's credits
  input  logic                  spurious    // pulse every credit while rst_n is low
);

  import rri_tb_pkg::*;

  int cycle;
  int held [LANES];

  // The array is rounded up to a power of two. For any other size Verilator 5.046 pushes and pops through a
  // shared copy that it never reloads, so at LANES = 3 the lanes' entries mix and credits go missing.
  int due [1 << $clog2(LANES)][$];

  initial begin
    cycle = 0;
    credit = '0;
    for (int lane = 0; lane < LANES; lane++)
      held[lane] = 0;
  end

  // ARRIVALS AND CREDITS
  // Replies are read in the middle of the cycle, and credits change there too, away from the sampling edge.
  // Arrivals are counted before this cycle's credits leave, since the design cannot have seen those yet.
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (rst_n !== 1'b1) begin
      for (int lane = 0; lane < LANES; lane++) begin
        held[lane] = 0;
        due[lane].delete();
        credit[lane] = spurious;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (checking && valid[lane] === 1'b1) begin
          if (held[lane] >= CREDITS)
            check_failed($sformatf("d2d%0d lane %0d overrun: a reply arrived with all %0d credits held, cycle %0d",
                                   PORT, lane, CREDITS, cycle));
          held[lane]++;
          due[lane].push_back(cycle + int'(delay[lane]));
        end else if (checking && valid[lane] !== 1'b0) begin
          check_failed($sformatf("d2d%0d_valid[%0d] unknown after reset, cycle %0d", PORT, lane, cycle));
        end
        if (!stall[lane] && due[lane].size() > 0 && due[lane][0] <= cycle) begin
          credit[lane] = 1'b1;
          void'(due[lane].pop_front());
          held[lane]--;
        end else begin
          credit[lane] = 1'b0;
        end
      end
    end
  end

endmodule
