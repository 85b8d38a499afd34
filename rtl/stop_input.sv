// Input register of one slice, with the bank choice and a registered ready.
module stop_input
  import rri_pkg::*;
#(
  parameter int LANE_COUNT = 2          // lanes of this slice in each direction
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         slice_valid,
  output logic                         slice_ready,
  input  logic [REPLY_BITS-1:0]        slice_data,
  input  logic                         accept,         // settings arrived and no memory test
  input  logic [2*LANE_COUNT-1:0]      lane_enable,    // index direction * LANE_COUNT + lane
  input  logic [2*LANE_COUNT-1:0][7:0] bank_entries,
  output logic [2*LANE_COUNT-1:0]      bank_write,
  output logic [REPLY_BITS-1:0]        write_data,
  output logic                         idle
);

  localparam int BANKS = 2 * LANE_COUNT;

  // Ready needs room in the enabled banks of each direction for every reply promised: the reply held
  // now if it goes that way, one taken at this edge (counted whenever ready is high) and the one that
  // the raised ready admits. This slice is the only writer of those banks, and each write goes to the
  // bank with the most free entries, so free entries summed over the banks are enough.
  localparam int FREE_CAP = 3;

  // INPUT REGISTER
  logic transfer;
  logic load;
  logic gated_clk;
  logic occupied;
  logic written;

  assign transfer = slice_valid && slice_ready;
  assign load = reset || transfer;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      write_data <= '0;
    end else begin
      write_data <= slice_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= 1'b0;
    end else begin
      occupied <= transfer || (occupied && !written);
    end
  end

  // LANE ENABLES IN USE
  // New enables are taken only while nothing is promised, so ready never counts on a lane
  // that the choice below has stopped using.
  logic [BANKS-1:0] enable_used;
  logic             settled;

  assign settled = enable_used == lane_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_used <= '1;
    end else if (!settled && !slice_ready && !occupied) begin
      enable_used <= lane_enable;
    end
  end

  // BANK CHOICE
  logic                       direction;
  logic [1:0][LANE_COUNT-1:0] chosen;
  logic [1:0]                 found;
  logic [1:0][7:0]            fewest;
  logic [1:0][3:0]            free;           // free entries over the enabled banks, each bank capped at 3
  logic [1:0][1:0]            promised;
  logic [1:0]                 room;

  assign direction = write_data[DIRECTION_BIT];

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      chosen[side] = '0;
      found[side] = 1'b0;
      fewest[side] = 8'd0;
      free[side] = 4'd0;
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        if (enable_used[side*LANE_COUNT + lane]) begin
          if (!found[side] || bank_entries[side*LANE_COUNT + lane] < fewest[side]) begin
            chosen[side] = '0;
            chosen[side][lane] = 1'b1;
            fewest[side] = bank_entries[side*LANE_COUNT + lane];
          end
          found[side] = 1'b1;
          if (bank_entries[side*LANE_COUNT + lane] <= 8'(BANK_DEPTH - FREE_CAP)) begin
            free[side] = free[side] + 4'(FREE_CAP);
          end else begin
            free[side] = free[side] + 4'(8'(BANK_DEPTH) - bank_entries[side*LANE_COUNT + lane]);
          end
        end
      end
      promised[side] = 2'd1 + 2'(slice_ready) + 2'(occupied && direction == side[0]);
      room[side] = free[side] >= 4'(promised[side]);
    end
  end

  for (genvar side = 0; side < 2; side++) begin : g_side
    for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane
      assign bank_write[side*LANE_COUNT + lane] = occupied && direction == side[0] && chosen[side][lane]
                                                  && bank_entries[side*LANE_COUNT + lane] < 8'(BANK_DEPTH);
    end
  end

  assign written = bank_write != '0;

  // READY
  always_ff @(posedge clk) begin
    if (reset) begin
      slice_ready <= 1'b0;
    end else begin
      slice_ready <= accept && settled && room[0] && room[1];
    end
  end

  assign idle = !occupied && !slice_ready;

`ifndef SYNTHESIS
  // A two-state simulation starts from any state, and scan shifts any data into the registers, so the checks
  // wait for the next reset after either.
  logic checks_armed = 1'b0;
  always @(posedge clk)
    if (scan_en !== 1'b0)
      checks_armed <= 1'b0;
    else if (reset === 1'b1)
      checks_armed <= 1'b1;

  // RULES
  held_reply_written : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) occupied |-> written);
`endif

endmodule
