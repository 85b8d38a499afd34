// Per-lane slot registers and the one-cycle inject, release or mark decision.
module inject_arbiter
  import rri_pkg::*;
#(
  parameter int GROUPS = 8
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [OWNER_BITS-1:0] stop_id,
  input  logic                  ring_in_valid,
  input  logic                  ring_in_open,
  input  logic                  ring_in_held,
  input  logic [OWNER_BITS-1:0] ring_in_owner,
  input  logic [REPLY_BITS-1:0] ring_in_data,
  output logic                  ring_out_valid,
  output logic                  ring_out_open,
  output logic                  ring_out_held,
  output logic [OWNER_BITS-1:0] ring_out_owner,
  output logic [REPLY_BITS-1:0] ring_out_data,
  input  logic                  head_valid,
  input  logic [REPLY_BITS-1:0] head_data,
  output logic                  pop,
  input  logic                  wait_past,
  input  logic                  mark_out,
  output logic                  mark_set,
  output logic                  mark_clear
);

  localparam int GROUP_BITS = REPLY_BITS / GROUPS;
  localparam int CONTROL = GROUPS;      // the last copy drives the state bits, pop and marks

  // SLOT INPUT REGISTER
  // The slot state is registered once for every data group and once more for control, so each
  // copy of the decision drives only its own group of mux selects.
  logic [GROUPS:0]       slot_valid;
  logic [GROUPS:0]       slot_open;
  logic [GROUPS:0]       slot_held;
  logic [OWNER_BITS-1:0] slot_owner [GROUPS+1];
  logic [REPLY_BITS-1:0] slot_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      slot_open <= '0;
      slot_held <= '0;
      slot_data <= '0;
    end else begin
      slot_valid <= {(GROUPS + 1){ring_in_valid}};
      slot_open <= {(GROUPS + 1){ring_in_open}};
      slot_held <= {(GROUPS + 1){ring_in_held}};
      slot_data <= ring_in_data;
    end
  end

  for (genvar copy = 0; copy <= GROUPS; copy++) begin : g_owner
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_owner[copy] <= '0;
      end else begin
        slot_owner[copy] <= ring_in_owner;
      end
    end
  end

  // DECISION
  logic [GROUPS:0] mine;
  logic [GROUPS:0] inject;

  for (genvar copy = 0; copy <= GROUPS; copy++) begin : g_decision
    assign mine[copy] = slot_held[copy] && slot_owner[copy] == stop_id;
    assign inject[copy] = !slot_valid[copy] && slot_open[copy] && (!slot_held[copy] || mine[copy]) && head_valid;
  end

  logic release_held;

  assign pop = inject[CONTROL];
  assign release_held = !slot_valid[CONTROL] && mine[CONTROL] && !head_valid;
  assign mark_set = !slot_held[CONTROL] && wait_past && !mark_out && !inject[CONTROL];
  assign mark_clear = (inject[CONTROL] && mine[CONTROL]) || release_held;

  // SLOT MUX
  logic [REPLY_BITS-1:0] next_data;

  for (genvar group = 0; group < GROUPS; group++) begin : g_mux
    localparam int LOW = group * GROUP_BITS;
    localparam int WIDTH = (group == GROUPS - 1) ? REPLY_BITS - LOW : GROUP_BITS;

    assign next_data[LOW +: WIDTH] = inject[group] ? head_data[LOW +: WIDTH] : slot_data[LOW +: WIDTH];
  end

  logic                  next_held;
  logic [OWNER_BITS-1:0] next_owner;

  assign next_held = mark_set || (slot_held[CONTROL] && !inject[CONTROL] && !release_held);
  assign next_owner = mark_set ? stop_id : ((inject[CONTROL] || release_held) ? '0 : slot_owner[CONTROL]);

  // SLOT OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
      ring_out_open <= 1'b0;
      ring_out_held <= 1'b0;
      ring_out_owner <= '0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= slot_valid[CONTROL] || inject[CONTROL];
      ring_out_open <= slot_open[CONTROL];
      ring_out_held <= next_held;
      ring_out_owner <= next_owner;
      ring_out_data <= next_data;
    end
  end

endmodule
