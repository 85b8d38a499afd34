// Sink scheduler, credit counters and D2D output registers of one ring direction.
module egress_direction #(
  parameter int LANES = rri_pkg::LANES
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // ring from the last stop
  input  logic [LANES*320-1:0] ring_data,
  input  logic [LANES-1:0]     ring_valid,
  input  logic [LANES-1:0]     ring_open,
  input  logic [LANES-1:0]     ring_held,
  input  logic [2*LANES-1:0]   ring_owner,

  // slot state sent back (E1)
  output logic [LANES-1:0]     return_open,
  output logic [LANES-1:0]     return_held,
  output logic [2*LANES-1:0]   return_owner,

  // D2D port
  output logic [LANES-1:0]     d2d_valid,
  output logic [LANES*320-1:0] d2d_data,
  input  logic [LANES-1:0]     d2d_credit,

  // overflow queue
  output logic                 overflow_write_valid,
  output logic [319:0]         overflow_write_data,
  output logic                 overflow_read_request,
  output logic                 overflow_pop,
  input  logic [319:0]         overflow_head,
  input  logic [7:0]           overflow_count,

  // memory BIST
  input  logic                 overflow_stop,   // book no slot for the overflow queue
  output logic                 overflow_quiet
);

  localparam int BITS = rri_pkg::REPLY_BITS;
  localparam int OWNER = rri_pkg::OWNER_BITS;
  localparam int LOOP = rri_pkg::LOOP_CYCLES;
  localparam int DEPTH = rri_pkg::BANK_DEPTH;
  localparam int DUE_STAGE = LOOP - 1;
  localparam int READ_STAGE = LOOP - 4;                          // decoded a cycle ahead of the queue read
  localparam int CREDIT_BITS = $clog2(rri_pkg::D2D_CREDITS + 3);
  localparam int BOOKED_BITS = $clog2(LOOP + 1);
  localparam int COUNT_BITS = 9;                                 // entries plus bookings, up to DEPTH + LOOP

  // SINK CODES
  // Bit 0 set means the booking holds one of the lane's credits.
  localparam logic [1:0] SINK_NONE = 2'd0;
  localparam logic [1:0] SINK_CREDIT = 2'd1;
  localparam logic [1:0] SINK_OVERFLOW = 2'd2;
  localparam logic [1:0] SINK_DRAIN = 2'd3;

  function automatic logic [LANES-1:0] lowest_lane(input logic [LANES-1:0] request);
    logic seen;
    seen = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      lowest_lane[lane] = request[lane] & !seen;
      seen = seen | request[lane];
    end
  endfunction

  // E0 LANE INPUT REGISTERS
  logic [LANES-1:0][BITS-1:0]  arrived_data;
  logic [LANES-1:0]            arrived_valid;
  logic [LANES-1:0]            arrived_open;
  logic [LANES-1:0]            arrived_held;
  logic [LANES-1:0][OWNER-1:0] arrived_owner;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrived_data <= '0;
      arrived_valid <= '0;
      arrived_open <= '0;
      arrived_held <= '0;
      arrived_owner <= '0;
    end else begin
      arrived_data <= ring_data;
      arrived_valid <= ring_valid;
      arrived_open <= ring_open;
      arrived_held <= ring_held;
      arrived_owner <= ring_owner;
    end
  end

  // SCHEDULER STATE
  logic [LANES-1:0]                  credit_free;
  logic [LANES-1:0][CREDIT_BITS-1:0] credit;
  logic [LANES-1:0]                  credit_port;
  logic                              overflow_free;
  logic                              drain_wanted;
  logic [BOOKED_BITS-1:0]            overflow_booked;
  logic [BOOKED_BITS-1:0]            drain_booked;
  logic [LOOP-1:0][LANES-1:0][1:0]   booking_line;

  // BOOKING DECISION
  // Every lane with a free credit books it (CREDIT, or DRAIN for the one drain lane), so the credit
  // counters never wait for the priority logic. Only the single overflow write port is contended.
  logic [LANES-1:0]       held_short;
  logic [LANES-1:0]       other_short;
  logic [LANES-1:0]       port_lane;
  logic [LANES-1:0]       book_overflow;
  logic [LANES-1:0]       book_drain;
  logic [LANES-1:0]       book_credit;
  logic [LANES-1:0][1:0]  booking;
  logic                   any_book_overflow;
  logic                   any_book_drain;

  assign held_short = arrived_held & ~credit_free;
  assign other_short = ~arrived_held & ~credit_free;
  assign port_lane = (|held_short) ? lowest_lane(held_short) : lowest_lane(other_short);
  assign book_overflow = overflow_free ? port_lane : '0;
  assign book_drain = drain_wanted ? lowest_lane(~arrived_held & credit_free) : '0;
  assign book_credit = credit_free & ~book_drain;
  assign any_book_overflow = overflow_free & ~(&credit_free);
  assign any_book_drain = drain_wanted & (|(~arrived_held & credit_free));

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (book_drain[lane])
        booking[lane] = SINK_DRAIN;
      else if (book_credit[lane])
        booking[lane] = SINK_CREDIT;
      else if (book_overflow[lane])
        booking[lane] = SINK_OVERFLOW;
      else
        booking[lane] = SINK_NONE;
    end
  end

  // E1 SLOT STATE SENT BACK
  always_ff @(posedge clk) begin
    if (reset) begin
      return_open <= '0;
      return_held <= '0;
      return_owner <= '0;
    end else begin
      return_open <= book_credit | book_overflow;
      return_held <= arrived_held;
      return_owner <= arrived_owner;
    end
  end

  // BOOKING DELAY LINE
  always_ff @(posedge clk) begin
    if (reset)
      booking_line <= '0;
    else
      booking_line <= {booking_line[LOOP-2:0], booking};
  end

  // DELIVERY AT E0
  logic [LANES-1:0] due_credit;
  logic [LANES-1:0] due_overflow;
  logic [LANES-1:0] due_drain;
  logic [LANES-1:0] due_read;
  logic [LANES-1:0] deliver;
  logic [LANES-1:0] credit_back;
  logic [LANES-1:0] write_lane;
  logic             overflow_return;
  logic             overflow_release;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      due_credit[lane] = booking_line[DUE_STAGE][lane] == SINK_CREDIT;
      due_overflow[lane] = booking_line[DUE_STAGE][lane] == SINK_OVERFLOW;
      due_drain[lane] = booking_line[DUE_STAGE][lane] == SINK_DRAIN;
      due_read[lane] = booking_line[READ_STAGE][lane] == SINK_DRAIN;
    end
  end

  assign deliver = (arrived_valid & due_credit) | due_drain;
  assign credit_back = ~arrived_valid & due_credit;
  assign write_lane = arrived_valid & due_overflow;
  assign overflow_return = |due_overflow;
  assign overflow_release = |(~arrived_valid & due_overflow);

  // OVERFLOW QUEUE PORTS
  assign overflow_write_valid = |write_lane;
  assign overflow_pop = |due_drain;

  // The read request leaves a register because it fans out to the enables of five macros.
  always_ff @(posedge clk) begin
    if (reset)
      overflow_read_request <= 1'b0;
    else
      overflow_read_request <= |due_read;
  end

  always_comb begin
    overflow_write_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      overflow_write_data = overflow_write_data | (arrived_data[lane] & {BITS{write_lane[lane]}});
    end
  end

  // D2D OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset)
      d2d_valid <= '0;
    else
      d2d_valid <= deliver;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_d2d
    logic            load;
    logic            gated_clk;
    logic [BITS-1:0] word;

    assign load = reset || deliver[lane];

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset)
        word <= '0;
      else
        word <= due_drain[lane] ? overflow_head : arrived_data[lane];
    end

    assign d2d_data[lane*BITS +: BITS] = word;
  end

  // CREDIT COUNTERS
  logic [LANES-1:0][CREDIT_BITS-1:0] credit_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      credit_next[lane] = credit[lane] + CREDIT_BITS'(credit_port[lane]) + CREDIT_BITS'(credit_back[lane])
                          - CREDIT_BITS'(credit_free[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_port <= '0;
      credit <= {LANES{CREDIT_BITS'(rri_pkg::D2D_CREDITS)}};
      credit_free <= '1;
    end else begin
      credit_port <= d2d_credit;
      credit <= credit_next;
      for (int lane = 0; lane < LANES; lane++) begin
        credit_free[lane] <= credit_next[lane] != '0;
      end
    end
  end

  // OVERFLOW ACCOUNTING
  // Committed entries are held or booked for a write. Undrained entries are held and not yet booked
  // for a drain.
  logic [COUNT_BITS-1:0]  committed_next;
  logic [COUNT_BITS-1:0]  undrained_next;
  logic [BOOKED_BITS-1:0] overflow_booked_next;
  logic [BOOKED_BITS-1:0] drain_booked_next;

  assign committed_next = COUNT_BITS'(overflow_count) + COUNT_BITS'(overflow_booked)
                          + COUNT_BITS'(any_book_overflow) - COUNT_BITS'(overflow_release)
                          - COUNT_BITS'(overflow_pop);
  assign undrained_next = COUNT_BITS'(overflow_count) + COUNT_BITS'(overflow_write_valid)
                          - COUNT_BITS'(drain_booked) - COUNT_BITS'(any_book_drain);
  assign overflow_booked_next = overflow_booked + BOOKED_BITS'(any_book_overflow)
                                - BOOKED_BITS'(overflow_return);
  assign drain_booked_next = drain_booked + BOOKED_BITS'(any_book_drain) - BOOKED_BITS'(overflow_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_booked <= '0;
      drain_booked <= '0;
      overflow_free <= 1'b1;
      drain_wanted <= 1'b0;
    end else begin
      overflow_booked <= overflow_booked_next;
      drain_booked <= drain_booked_next;
      overflow_free <= committed_next < COUNT_BITS'(DEPTH) && !overflow_stop;
      drain_wanted <= undrained_next != '0;
    end
  end

  // The queue's macros can be handed to the BIST engine once no slot can be booked for them, no
  // booked write or drain is still on its way round and the queue is empty.
  assign overflow_quiet = !overflow_free && overflow_booked == '0 && drain_booked == '0 && overflow_count == '0;

`ifndef SYNTHESIS
  // A two-state simulation starts from any state, and scan shifts any data into the registers, so the checks
  // wait for the next reset after either.
  logic checks_armed = 1'b0;
  always @(posedge clk)
    if (scan_en !== 1'b0)
      checks_armed <= 1'b0;
    else if (reset === 1'b1)
      checks_armed <= 1'b1;

  // CHECKS
  // They are also off while reset is still unknown, in the first cycles of a four-state simulation.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    full_slot_has_sink: assert property (
      @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
      arrived_valid[lane] |-> (due_credit[lane] || due_overflow[lane]));

    open_matches_booking: assert property (
      @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
      arrived_open[lane] == (due_credit[lane] || due_overflow[lane]));

    credit_within_limit: assert property (
      @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
      credit[lane] <= CREDIT_BITS'(rri_pkg::D2D_CREDITS));
  end

  overflow_within_depth: assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    COUNT_BITS'(overflow_count) + COUNT_BITS'(overflow_booked) <= COUNT_BITS'(DEPTH));
`endif

endmodule
