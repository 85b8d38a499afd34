`timescale 1ns/1ps

module slice_driver #(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  int unsigned  seed,
  input  logic         enable,
  input  int           rate,              // percent of cycles that offer a reply
  input  int           direction_mode,    // 0 random, 1 direction 0, 2 direction 1, 3 alternate
  input  logic         withdraw,          // allow valid to drop before a transfer
  input  int           limit,             // transfers still allowed, negative for no limit
  output logic         valid,
  input  logic         ready,
  output logic [319:0] data,
  output int           transfers
);

  import rri_tb_pkg::*;

  int unsigned random_state;
  bit          seeded;
  int unsigned sequence_number;
  logic        accepted;
  logic        alternate;

  initial begin
    random_state = 0;
    seeded = 0;
    sequence_number = 0;
    accepted = 1'b0;
    alternate = 1'b0;
    transfers = 0;
    valid = 1'b0;
    data = '0;
  end

  function automatic int unsigned draw();
    random_state = next_state(random_state);
    return random_state;
  endfunction

  function automatic int below(int unsigned limit);
    int unsigned value;
    value = draw();
    return int'(value % limit);
  endfunction

  function automatic bit next_direction(logic [31:0] drawn);
    bit direction;
    case (direction_mode)
      1: direction = 1'b0;
      2: direction = 1'b1;
      3: direction = alternate;
      default: direction = drawn[31];
    endcase
    if (direction_mode == 3)
      alternate = !alternate;
    return direction;
  endfunction

  // OFFER
  // Inputs change at the falling edge, away from the edge that the design samples, and ready is read at the
  // same time because it holds until that edge.
  always @(negedge clk) begin
    bit offer;
    bit keep;
    int remaining;

    // the seed is read at the first edge, after the bench has parsed it
    if (!seeded) begin
      random_state = seed_state(seed, 32'(SLICE) + 1);
      seeded = 1;
    end

    if (accepted)
      transfers = transfers + 1;
    remaining = limit - transfers;

    keep = valid && !accepted;
    if (keep && withdraw && below(100) < 10)
      keep = 1'b0;

    offer = enable && (limit < 0 || remaining > 0) && (keep || below(100) < rate);
    if (offer && !keep) begin
      for (int word = 0; word < 9; word++)
        data[32 * word +: 32] = draw();
      data[319:288] = make_header(SLICE, sequence_number, next_direction(data[31:0]));
      sequence_number++;
    end
    valid = offer;
    accepted = offer && (ready === 1'b1);
  end

endmodule
