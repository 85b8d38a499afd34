`timescale 1ns/1ps

package rri_tb_pkg;

  // RESULT
  int failures = 0;
  string first_failure = "";

  // Some simulators end the run at the first $error, so the verdict line is printed ahead of it.
  function automatic void check_failed(string message);
    if (failures == 0) begin
      first_failure = message;
      $display("BENCH FAIL %s", message);
    end
    failures++;
    $error("%s", message);
  endfunction

  function automatic void finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d failed checks)", first_failure, failures);
    $finish;
  endfunction

  // RANDOM NUMBERS
  // The bench draws from its own xorshift generators so that a seed gives the same run in every simulator.
  // Each owner keeps its state and steps it with next_state, because an inout argument that updates a module
  // variable was seen to go wrong in an optimized Verilator build.
  function automatic int unsigned next_state(int unsigned state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int unsigned seed_state(int unsigned seed, int unsigned stream);
    int unsigned state;
    state = (seed * 32'h9E37_79B9) ^ (stream * 32'h85EB_CA6B) ^ 32'h2545_F491;
    if (state == 0)
      state = 32'h1234_5678;
    state = next_state(state);
    state = next_state(state);
    return state;
  endfunction

  // REPLY HEADER
  // The opaque header bits carry the sending slice and its sequence number.
  function automatic logic [31:0] make_header(int slice, int unsigned sequence_number, bit direction);
    return {sequence_number[27:0], slice[2:0], direction};
  endfunction

  function automatic int header_slice(logic [31:0] header);
    return int'(header[3:1]);
  endfunction

  function automatic int unsigned header_sequence(logic [31:0] header);
    return {4'd0, header[31:4]};
  endfunction

  // REGISTER RING FRAMES
  typedef struct packed {
    logic [127:0] beats;    // beat k in [16*k +: 16], up to eight kept
    logic [7:0]   length;
    logic [31:0]  cycle;    // rr_clk cycle of the first beat
  } frame_t;

  function automatic logic [15:0] frame_command(bit write, int node, int address);
    return {write, 3'(node), 4'd0, 8'(address)};
  endfunction

  // LANE MAP
  function automatic int first_lane(int half, int lanes);
    return (half == 0) ? 0 : (lanes + 1) / 2;
  endfunction

  function automatic int last_lane(int half, int lanes);
    return (half == 0) ? (lanes + 1) / 2 - 1 : lanes - 1;
  endfunction

  // A lane enable word is taken only if each slice keeps a lane in each direction.
  function automatic bit lane_enable_allowed(logic [31:0] value, int lanes);
    for (int half = 0; half < 2; half++)
      for (int direction = 0; direction < 2; direction++) begin
        bit any;
        any = 0;
        for (int lane = first_lane(half, lanes); lane <= last_lane(half, lanes); lane++)
          if (value[direction * lanes + lane])
            any = 1;
        if (!any)
          return 0;
      end
    return 1;
  endfunction

endpackage
