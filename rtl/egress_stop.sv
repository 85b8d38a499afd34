// Egress stop with one sink scheduler for each ring direction.
module egress_stop #(
  parameter int LANES = rri_pkg::LANES
) (
  input  logic [1:0]             direction_clk,
  input  logic [1:0]             direction_reset,
  input  logic                   scan_en,

  // ring from the last stop
  input  logic [2*LANES*320-1:0] ring_data,
  input  logic [2*LANES-1:0]     ring_valid,
  input  logic [2*LANES-1:0]     ring_open,
  input  logic [2*LANES-1:0]     ring_held,
  input  logic [4*LANES-1:0]     ring_owner,

  // slot state to the closing segment
  output logic [2*LANES-1:0]     return_open,
  output logic [2*LANES-1:0]     return_held,
  output logic [4*LANES-1:0]     return_owner,

  // D2D ports
  output logic [LANES-1:0]       d2d0_valid,
  output logic [LANES*320-1:0]   d2d0_data,
  input  logic [LANES-1:0]       d2d0_credit,
  output logic [LANES-1:0]       d2d1_valid,
  output logic [LANES*320-1:0]   d2d1_data,
  input  logic [LANES-1:0]       d2d1_credit,

  // overflow queues
  output logic [1:0]             overflow_write_valid,
  output logic [2*320-1:0]       overflow_write_data,
  output logic [1:0]             overflow_read_request,
  output logic [1:0]             overflow_pop,
  input  logic [2*320-1:0]       overflow_head,
  input  logic [15:0]            overflow_count,

  // memory BIST
  input  logic                   overflow_stop,
  output logic [1:0]             overflow_quiet
);

  localparam int BITS = rri_pkg::REPLY_BITS;

  // DIRECTION 0
  egress_direction #(
    .LANES (LANES)
  ) u_direction0 (
    .clk                   (direction_clk[0]),
    .reset                 (direction_reset[0]),
    .scan_en               (scan_en),
    .ring_data             (ring_data[0 +: LANES*BITS]),
    .ring_valid            (ring_valid[0 +: LANES]),
    .ring_open             (ring_open[0 +: LANES]),
    .ring_held             (ring_held[0 +: LANES]),
    .ring_owner            (ring_owner[0 +: 2*LANES]),
    .return_open           (return_open[0 +: LANES]),
    .return_held           (return_held[0 +: LANES]),
    .return_owner          (return_owner[0 +: 2*LANES]),
    .d2d_valid             (d2d0_valid),
    .d2d_data              (d2d0_data),
    .d2d_credit            (d2d0_credit),
    .overflow_write_valid  (overflow_write_valid[0]),
    .overflow_write_data   (overflow_write_data[0 +: BITS]),
    .overflow_read_request (overflow_read_request[0]),
    .overflow_pop          (overflow_pop[0]),
    .overflow_head         (overflow_head[0 +: BITS]),
    .overflow_count        (overflow_count[0 +: 8]),
    .overflow_stop         (overflow_stop),
    .overflow_quiet        (overflow_quiet[0])
  );

  // DIRECTION 1
  egress_direction #(
    .LANES (LANES)
  ) u_direction1 (
    .clk                   (direction_clk[1]),
    .reset                 (direction_reset[1]),
    .scan_en               (scan_en),
    .ring_data             (ring_data[LANES*BITS +: LANES*BITS]),
    .ring_valid            (ring_valid[LANES +: LANES]),
    .ring_open             (ring_open[LANES +: LANES]),
    .ring_held             (ring_held[LANES +: LANES]),
    .ring_owner            (ring_owner[2*LANES +: 2*LANES]),
    .return_open           (return_open[LANES +: LANES]),
    .return_held           (return_held[LANES +: LANES]),
    .return_owner          (return_owner[2*LANES +: 2*LANES]),
    .d2d_valid             (d2d1_valid),
    .d2d_data              (d2d1_data),
    .d2d_credit            (d2d1_credit),
    .overflow_write_valid  (overflow_write_valid[1]),
    .overflow_write_data   (overflow_write_data[BITS +: BITS]),
    .overflow_read_request (overflow_read_request[1]),
    .overflow_pop          (overflow_pop[1]),
    .overflow_head         (overflow_head[BITS +: BITS]),
    .overflow_count        (overflow_count[8 +: 8]),
    .overflow_stop         (overflow_stop),
    .overflow_quiet        (overflow_quiet[1])
  );

endmodule
