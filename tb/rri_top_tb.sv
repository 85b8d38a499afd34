`timescale 1ns/1ps

module rri_top_tb;

  import rri_tb_pkg::*;

  parameter int LANES = rri_pkg::LANES;

  localparam int CREDITS = 16;
  localparam int STOPS = 4;
  localparam int NODES = 5;
  localparam int RR_LATENCY = NODES + 1;    // input register and one rr_clk register a node
  localparam int RR_RESET_CYCLES = 8;       // shortest rr_rst_n
  localparam int RESET_CYCLES = 16;         // shortest rst_n
  localparam int FIRST_FRAME_WAIT = 8;      // rr_clk cycles from rr_rst_n rising to the first frame
  localparam int SETTINGS_WAIT = 24;        // rr_clk cycles from a write to its use in clk
  localparam int READY_WAIT = 32;           // rr_clk cycles from rst_n to ready
  localparam int RESET_LATENCY = 8;         // cycles for a reset edge to reach the logic
  localparam int BIST_CYCLES = 4096;        // clk cycles from mbist_en to done
  localparam int BIST_ACCESSES = 10 * 128;  // March C- accesses over 128 words
  localparam int WORKLOAD_GOAL = 1900 * LANES; // replies per 1,000 cycles
  localparam int DRAIN_SLACK = 32;          // drain bound is N + 32 cycles
  localparam int BANK_DEPTH = 128;          // replies a lane's bank holds
  localparam int OVERFLOW_DEPTH = 128;      // replies a direction's overflow queue holds
  localparam logic [31:0] ALL_LANES = (32'd1 << (2 * LANES)) - 1;

  // CLOCKS
  real  period_ns;
  int   clk_high_ps;
  int   clk_low_ps;
  logic clk;
  logic rr_clk;
  logic test_clk;
  bit   clk_running;
  bit   rr_clk_running;
  bit   test_clk_running;

  initial begin
    period_ns = 0.909;
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      period_ns = 0.909;
    clk_high_ps = int'(period_ns * 1000.0) / 2;
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    clk = 1'b0;
    forever begin
      #(clk_low_ps * 1ps);
      if (clk_running)
        clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  initial begin
    rr_clk = 1'b0;
    forever begin
      #5ns;
      if (rr_clk_running)
        rr_clk = 1'b1;
      #5ns;
      rr_clk = 1'b0;
    end
  end

  initial begin
    test_clk = 1'b0;
    forever begin
      #625ps;
      if (test_clk_running)
        test_clk = 1'b1;
      #625ps;
      test_clk = 1'b0;
    end
  end

  // DESIGN PORTS
  logic                      rst_n;
  logic                      rr_rst_n;
  logic [7:0]                slice_valid;
  logic [7:0]                slice_ready;
  logic [7:0][319:0]         slice_data;
  logic [1:0][LANES-1:0]     d2d_valid;
  logic [1:0][LANES*320-1:0] d2d_data;
  logic [1:0][LANES-1:0]     d2d_credit;
  logic                      rr_in_valid;
  logic [15:0]               rr_in_data;
  logic                      rr_out_valid;
  logic [15:0]               rr_out_data;
  logic                      test_mode;
  logic                      scan_en;
  logic [31:0]               scan_in;
  logic [31:0]               scan_out;
  logic                      mbist_en;

  rri_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .slice0_valid  (slice_valid[0]),
    .slice0_ready  (slice_ready[0]),
    .slice0_data   (slice_data[0]),
    .slice1_valid  (slice_valid[1]),
    .slice1_ready  (slice_ready[1]),
    .slice1_data   (slice_data[1]),
    .slice2_valid  (slice_valid[2]),
    .slice2_ready  (slice_ready[2]),
    .slice2_data   (slice_data[2]),
    .slice3_valid  (slice_valid[3]),
    .slice3_ready  (slice_ready[3]),
    .slice3_data   (slice_data[3]),
    .slice4_valid  (slice_valid[4]),
    .slice4_ready  (slice_ready[4]),
    .slice4_data   (slice_data[4]),
    .slice5_valid  (slice_valid[5]),
    .slice5_ready  (slice_ready[5]),
    .slice5_data   (slice_data[5]),
    .slice6_valid  (slice_valid[6]),
    .slice6_ready  (slice_ready[6]),
    .slice6_data   (slice_data[6]),
    .slice7_valid  (slice_valid[7]),
    .slice7_ready  (slice_ready[7]),
    .slice7_data   (slice_data[7]),
    .d2d0_valid    (d2d_valid[0]),
    .d2d0_data     (d2d_data[0]),
    .d2d0_credit   (d2d_credit[0]),
    .d2d1_valid    (d2d_valid[1]),
    .d2d1_data     (d2d_data[1]),
    .d2d1_credit   (d2d_credit[1]),
    .rr_clk        (rr_clk),
    .rr_rst_n      (rr_rst_n),
    .rr_in_valid   (rr_in_valid),
    .rr_in_data    (rr_in_data),
    .rr_out_valid  (rr_out_valid),
    .rr_out_data   (rr_out_data),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_en      (mbist_en)
  );

  // BENCH CONTROL
  int unsigned               seed;
  string                     test_name;
  string                     fault_text;
  logic [7:0]                slice_enable;
  int                        slice_rate [8];
  int                        slice_direction [8];
  logic [7:0]                slice_withdraw;
  int                        slice_limit [8];
  int                        slice_transfers [8];
  logic [1:0][LANES-1:0][7:0] receiver_delay;
  logic [1:0][LANES-1:0]     receiver_stall;
  logic                      receiver_spurious;
  logic                      receivers_checking;
  logic                      ring_checking;
  int unsigned               random_state;
  logic [STOPS-1:0]          enable_written;

  // SLICES
  for (genvar slice = 0; slice < 8; slice++) begin : gen_slice
    slice_driver #(.SLICE(slice)) u_driver (
      .clk            (clk),
      .seed           (seed),
      .enable         (slice_enable[slice]),
      .rate           (slice_rate[slice]),
      .direction_mode (slice_direction[slice]),
      .withdraw       (slice_withdraw[slice]),
      .limit          (slice_limit[slice]),
      .valid          (slice_valid[slice]),
      .ready          (slice_ready[slice]),
      .data           (slice_data[slice]),
      .transfers      (slice_transfers[slice])
    );
  end

  // D2D RECEIVERS
  for (genvar port = 0; port < 2; port++) begin : gen_receiver
    d2d_receiver #(.LANES(LANES), .PORT(port), .CREDITS(CREDITS)) u_receiver (
      .clk      (clk),
      .rst_n    (rst_n),
      .checking (receivers_checking),
      .valid    (d2d_valid[port]),
      .credit   (d2d_credit[port]),
      .delay    (receiver_delay[port]),
      .stall    (receiver_stall[port]),
      .spurious (receiver_spurious)
    );
  end

  // REGISTER RING
  register_ring_driver u_ring (
    .rr_clk       (rr_clk),
    .rr_in_valid  (rr_in_valid),
    .rr_in_data   (rr_in_data),
    .rr_out_valid (rr_out_valid),
    .rr_out_data  (rr_out_data),
    .checking     (ring_checking)
  );

  // MODEL
  rri_reference_model #(.LANES(LANES), .CREDITS(CREDITS), .RESET_LATENCY(RESET_LATENCY)) u_model (
    .clk         (clk),
    .rst_n       (rst_n),
    .mbist_en    (mbist_en),
    .slice_valid (slice_valid),
    .slice_ready (slice_ready),
    .slice_data  (slice_data),
    .d2d_valid   (d2d_valid),
    .d2d_data    (d2d_data),
    .d2d_credit  (d2d_credit)
  );

  // RR RESET WATCH
  // Frames in flight are lost in an rr_rst_n, so the ring output must fall silent while it is held.
  int rr_reset_cycles;

  initial
    rr_reset_cycles = 0;

  always @(negedge rr_clk) begin
    rr_reset_cycles = (rr_rst_n === 1'b1) ? 0 : rr_reset_cycles + 1;
    if (ring_checking && rr_reset_cycles > RESET_LATENCY + 1 && rr_out_valid !== 1'b0)
      check_failed($sformatf("rr_out_valid high with rr_rst_n low for %0d rr_clk cycles", rr_reset_cycles));
  end

  // SCAN OUTPUTS
  always @(negedge clk)
    if (u_model.checking && scan_en === 1'b0 && scan_out !== '0)
      check_failed($sformatf("scan_out %08h with scan_en low", scan_out));

  // ORDER CHECK
  // With every receiver at one cycle and no stall, a free credit is always there, so no reply passes the
  // overflow queue and replies of one slice keep their order in each lane. A stall or a slower receiver
  // turns the check off until the block has drained.
  function automatic bit receivers_nominal();
    for (int port = 0; port < 2; port++)
      for (int lane = 0; lane < LANES; lane++)
        if (receiver_stall[port][lane] || receiver_delay[port][lane] != 8'd1)
          return 0;
    return 1;
  endfunction

  always @(posedge clk)
    if (!receivers_nominal())
      u_model.order_check = 0;

  // COMMON STEPS
  function automatic int unsigned draw();
    random_state = next_state(random_state);
    return random_state;
  endfunction

  function automatic int below(int unsigned limit);
    int unsigned value;
    value = draw();
    return int'(value % limit);
  endfunction

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_rr_cycles(input int cycles);
    repeat (cycles) @(posedge rr_clk);
  endtask

  task automatic set_traffic(input int rate, input int direction);
    for (int slice = 0; slice < 8; slice++) begin
      slice_rate[slice] = rate;
      slice_direction[slice] = direction;
      slice_limit[slice] = -1;
    end
    slice_enable = 8'hFF;
  endtask

  task automatic stop_traffic();
    slice_enable = 8'h00;
  endtask

  task automatic set_receivers(input int delay, input logic stall);
    for (int port = 0; port < 2; port++)
      for (int lane = 0; lane < LANES; lane++) begin
        receiver_delay[port][lane] = 8'(delay);
        receiver_stall[port][lane] = stall;
      end
  endtask

  task automatic drive_idle();
    slice_enable = 8'h00;
    slice_withdraw = 8'h00;
    for (int slice = 0; slice < 8; slice++) begin
      slice_rate[slice] = 0;
      slice_direction[slice] = 0;
      slice_limit[slice] = -1;
    end
    set_receivers(1, 1'b0);
    receiver_spurious = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;
  endtask

  // The bound is counted in rr_clk cycles because the first settings round paces it. Every stop leaves reset
  // in the same cycle and runs the same handshake, so stops whose lane enables were never written raise
  // ready together. A written stop may take a cycle more to take over its enables.
  task automatic wait_ready(input int limit_rr_cycles, input string where);
    int start;
    int rise [8];
    int common;
    start = u_ring.cycle;
    foreach (rise[slice])
      rise[slice] = (slice_ready[slice] === 1'b1) ? -1 : 0;
    while (slice_ready !== 8'hFF && u_ring.cycle - start < limit_rr_cycles) begin
      @(negedge clk);
      foreach (rise[slice])
        if (rise[slice] == 0 && slice_ready[slice] === 1'b1)
          rise[slice] = u_model.cycle;
    end
    if (slice_ready !== 8'hFF)
      check_failed($sformatf("%s: slice ready %b still low %0d rr_clk cycles later", where, slice_ready,
                             limit_rr_cycles));
    common = 0;
    foreach (rise[slice])
      if (rise[slice] > 0 && !enable_written[slice / 2]) begin
        if (common == 0)
          common = rise[slice];
        else if (rise[slice] != common)
          check_failed($sformatf("%s: slice %0d ready rose at cycle %0d, other slices with the same settings at %0d",
                                 where, slice, rise[slice], common));
      end
  endtask

  // Both resets together at the given lengths, then the ports are checked from then on. rst_n also stays
  // low until rr_rst_n has been low for its minimum, the order that power-up requires.
  task automatic reset_both(input int clk_cycles, input int rr_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    rr_rst_n = 1'b0;
    fork
      begin
        fork
          wait_cycles(clk_cycles);
          wait_rr_cycles(RR_RESET_CYCLES);
        join
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        wait_rr_cycles(rr_cycles);
        @(negedge rr_clk);
        rr_rst_n = 1'b1;
      end
    join
    u_model.reset_registers();
    u_model.checking = 1;
    receivers_checking = 1'b1;
    ring_checking = 1'b1;
    wait_ready(FIRST_FRAME_WAIT + READY_WAIT, "reset");
    wait_rr_cycles(FIRST_FRAME_WAIT);
  endtask

  task automatic start_up();
    drive_idle();
    rst_n = 1'b0;
    rr_rst_n = 1'b0;
    clk_running = 1;
    rr_clk_running = 1;
    reset_both(2 * RESET_CYCLES, 2 * RR_RESET_CYCLES);
    u_model.order_check = 1;
  endtask

  task automatic drain(input int limit_cycles, input string where);
    int waited;
    waited = 0;
    while (u_model.pending() > 0 && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    u_model.report_pending(where);
    if (receivers_nominal())
      u_model.order_check = 1;
  endtask

  // REGISTER ACCESS
  task automatic ring_transfer(input logic [127:0] beats, input int length, output frame_t returned,
                               input string what);
    int latency;
    bit arrived;
    u_ring.transfer(beats, length, returned, latency, arrived);
    if (!arrived)
      check_failed($sformatf("%s: no frame came out of rr_out", what));
    else if (latency != RR_LATENCY)
      check_failed($sformatf("%s: frame came out after %0d rr_clk cycles, expected %0d", what, latency,
                             RR_LATENCY));
  endtask

  task automatic register_read(input int node, input int address, output logic [31:0] value);
    logic [127:0] beats;
    frame_t returned;
    string what;
    what = $sformatf("read of node %0d address %02h", node, address);
    beats = '0;
    beats[15:0] = frame_command(1'b0, node, address);
    beats[31:16] = 16'hA5A5;
    beats[47:32] = 16'h5A5A;
    ring_transfer(beats, 3, returned, what);
    if (returned.length != 3)
      check_failed($sformatf("%s: frame came back with %0d beats", what, returned.length));
    if (returned.beats[15:0] !== beats[15:0])
      check_failed($sformatf("%s: beat 0 came back as %04h", what, returned.beats[15:0]));
    value = {returned.beats[47:32], returned.beats[31:16]};
  endtask

  task automatic register_write(input int node, input int address, input logic [31:0] value);
    logic [127:0] beats;
    frame_t returned;
    string what;
    what = $sformatf("write of node %0d address %02h", node, address);
    beats = '0;
    beats[15:0] = frame_command(1'b1, node, address);
    beats[31:16] = value[15:0];
    beats[47:32] = value[31:16];
    if (address == 2 && node > 0 && node <= STOPS)
      enable_written[node - 1] = 1'b1;
    ring_transfer(beats, 3, returned, what);
    if (returned.length != 3 || returned.beats[47:0] !== beats[47:0])
      check_failed($sformatf("%s: frame came back changed (%0d beats %012h)", what, returned.length,
                             returned.beats[47:0]));
    u_model.register_write(node, address, value);
  endtask

  task automatic register_expect(input int node, input int address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    register_read(node, address, value);
    if (value !== expected)
      check_failed($sformatf("%s: node %0d address %02h reads %08h, expected %08h", what, node, address, value,
                             expected));
  endtask

  task automatic register_check(input int node, input int address, input string what);
    register_expect(node, address, u_model.register_expected(node, address), what);
  endtask

  task automatic check_settings(input string what);
    register_check(0, 3, what);
    for (int stop = 0; stop < STOPS; stop++) begin
      register_check(stop + 1, 1, what);
      register_check(stop + 1, 2, what);
    end
  endtask

  task automatic write_all_stops(input int address, input logic [31:0] value);
    for (int stop = 0; stop < STOPS; stop++)
      register_write(stop + 1, address, value);
  endtask

  task automatic wait_settings();
    wait_rr_cycles(SETTINGS_WAIT);
  endtask

  // Lane checks take replies accepted from now on, once the settings have crossed.
  task automatic start_lane_check();
    for (int stop = 0; stop < STOPS; stop++)
      u_model.lane_check_value[stop] = u_model.register_expected(stop + 1, 2);
    u_model.lane_check_from = u_model.cycle;
    u_model.lane_check = 1;
  endtask

  function automatic logic [31:0] disable_lanes(int direction_a, int lane_a, int direction_b, int lane_b);
    logic [31:0] value;
    value = ALL_LANES;
    value[direction_a * LANES + lane_a] = 1'b0;
    value[direction_b * LANES + lane_b] = 1'b0;
    return value;
  endfunction

  // Every offering slice must get replies in over a stretch of traffic, whatever its lane enables.
  task automatic run_and_check_slices(input int cycles, input string where);
    int earlier [8];
    for (int slice = 0; slice < 8; slice++)
      earlier[slice] = slice_transfers[slice];
    wait_cycles(cycles);
    for (int slice = 0; slice < 8; slice++)
      if (slice_enable[slice] && slice_rate[slice] > 0 && slice_transfers[slice] == earlier[slice])
        check_failed($sformatf("%s: slice %0d offered replies for %0d cycles and none was taken", where, slice,
                               cycles));
  endtask

  task automatic measure_window(input int cycles);
    u_model.window_cycles = 0;
    u_model.window_replies[0] = 0;
    u_model.window_replies[1] = 0;
    u_model.window_full_cycles[0] = 0;
    u_model.window_full_cycles[1] = 0;
    for (int direction = 0; direction < 2; direction++)
      for (int lane = 0; lane < LANES; lane++)
        u_model.window_lane_cycles[direction][lane] = 0;
    @(posedge clk);
    u_model.window_open = 1;
    wait_cycles(cycles);
    u_model.window_open = 0;
  endtask

  // RUN: WORKLOAD
  task automatic test_workload();
    int figure;
    start_up();
    set_receivers(1, 1'b0);
    set_traffic(100, 0);
    wait_cycles(400);
    measure_window(2000);
    figure = (u_model.window_replies[0] + u_model.window_replies[1]) * 1000 / u_model.window_cycles;
    $display("workload: %0d replies on d2d0 and %0d on d2d1 in %0d cycles, all lanes busy in %0d and %0d cycles",
             u_model.window_replies[0], u_model.window_replies[1], u_model.window_cycles,
             u_model.window_full_cycles[0], u_model.window_full_cycles[1]);
    $display("FIGURE egress_replies_per_kcycle %0d", figure);
    if (figure < WORKLOAD_GOAL)
      check_failed($sformatf("workload: %0d replies per 1,000 cycles, below %0d", figure, WORKLOAD_GOAL));
    stop_traffic();
    drain(4000, "workload");
    register_expect(0, 2, 32'd0, "overflow queues after the workload");
    for (int stop = 0; stop < STOPS; stop++)
      register_expect(stop + 1, 3, u_model.expected_stop_status(stop, "", 0), "stop status");
  endtask

  // RUN: OVERFLOW DRAIN
  task automatic wait_overflow_settled(input string where);
    logic [31:0] value;
    int waited;
    bit settled;
    settled = 0;
    waited = 0;
    while (!settled && waited < 40) begin
      register_read(0, 2, value);
      settled = value[7:0] == 8'(u_model.pending_direction(0)) && value[15:8] == 8'(u_model.pending_direction(1));
      waited++;
    end
    if (!settled)
      check_failed($sformatf("%s: overflow register %04h never matched the %0d and %0d replies not delivered", where,
                             value[15:0], u_model.pending_direction(0), u_model.pending_direction(1)));
    $display("%s: overflow queues hold %0d and %0d replies", where, value[7:0], value[15:8]);
  endtask

  task automatic drain_direction(input int direction);
    int held;
    int release_cycle;
    int drain_cycles;
    int window;
    held = u_model.track_pending(direction);
    if (held == 0 || held > 128)
      check_failed($sformatf("overflow_drain: %0d replies parked for direction %0d", held, direction));

    @(posedge clk);
    release_cycle = u_model.cycle;
    set_traffic(100, direction + 1);
    for (int lane = 0; lane < LANES; lane++)
      receiver_stall[direction][lane] = 1'b0;

    window = (held > 30) ? held - 20 : 10;
    wait_cycles(20);
    measure_window(window);
    $display("overflow_drain: d2d%0d carried %0d replies in %0d cycles during the drain (%0d cycles with all lanes)",
             direction, u_model.window_replies[direction], u_model.window_cycles,
             u_model.window_full_cycles[direction]);
    if (u_model.window_full_cycles[direction] != u_model.window_cycles)
      check_failed($sformatf("overflow_drain: d2d%0d below %0d replies a cycle in %0d of %0d cycles of the drain",
                             direction, LANES, u_model.window_cycles - u_model.window_full_cycles[direction],
                             u_model.window_cycles));

    while (u_model.tracked_remaining(direction) > 0 && u_model.cycle - release_cycle < held + 400)
      @(posedge clk);
    drain_cycles = u_model.tracked_last_cycle[direction] - release_cycle;
    $display("overflow_drain: queue %0d drained %0d replies in %0d cycles after the credits were released",
             direction, held, drain_cycles);
    if (direction == 0)
      $display("FIGURE overflow_drain_cycles %0d", drain_cycles);
    if (u_model.tracked_remaining(direction) > 0)
      check_failed($sformatf("overflow_drain: %0d of %0d parked replies of direction %0d never left",
                             u_model.tracked_remaining(direction), held, direction));
    else if (drain_cycles > held + DRAIN_SLACK + 3)
      check_failed($sformatf("overflow_drain: queue %0d took %0d cycles for %0d replies, bound %0d", direction,
                             drain_cycles, held, held + DRAIN_SLACK + 3));
    stop_traffic();
  endtask

  task automatic test_overflow_drain();
    start_up();
    set_receivers(1, 1'b1);
    for (int slice = 0; slice < 8; slice++) begin
      slice_rate[slice] = 100;
      slice_direction[slice] = 3;
      slice_limit[slice] = 40;
    end
    slice_enable = 8'hFF;
    wait_cycles(400);
    for (int slice = 0; slice < 8; slice++)
      if (slice_transfers[slice] != 40)
        check_failed($sformatf("overflow_drain: slice %0d sent %0d of 40 replies during the stall", slice,
                               slice_transfers[slice]));
    stop_traffic();
    wait_overflow_settled("overflow_drain");

    drain_direction(0);
    wait_cycles(50);
    wait_overflow_settled("overflow_drain after queue 0");
    drain_direction(1);

    set_receivers(1, 1'b0);
    drain(3000, "overflow_drain");
    register_expect(0, 2, 32'd0, "overflow queues after the drain");
  endtask

  // RUN: FULL BANKS
  // With every credit of the direction held, the slice fills the lane credits, the overflow queue and then
  // each of its own banks. Its ready must stay high until all of that room is used.
  task automatic fill_banks(input int slice, input int direction);
    int lanes;
    int expected;
    int start;
    int taken;
    int quiet;
    int waited;

    lanes = last_lane(slice % 2, LANES) - first_lane(slice % 2, LANES) + 1;
    expected = CREDITS * LANES + OVERFLOW_DEPTH + BANK_DEPTH * lanes;
    for (int lane = 0; lane < LANES; lane++)
      receiver_stall[direction][lane] = 1'b1;
    slice_rate[slice] = 100;
    slice_direction[slice] = direction + 1;
    slice_limit[slice] = -1;
    slice_enable = 8'(1 << slice);
    start = u_model.accepted;

    // The block is full once nothing has been taken for a few loops. The empty lower-lane slots take the
    // overflow write port every cycle, so an upper-lane slice fills the queue only through its marks, at
    // about one reply in 16 cycles.
    quiet = 0;
    waited = 0;
    taken = 0;
    while (quiet < 200 && waited < 16 * expected) begin
      @(posedge clk);
      waited++;
      if (u_model.accepted - start != taken) begin
        taken = u_model.accepted - start;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    $display("bank_full: slice %0d sent %0d direction %0d replies before ready stayed low, %0d expected", slice,
             taken, direction, expected);
    if (taken != expected)
      check_failed($sformatf("bank_full: slice %0d sent %0d direction %0d replies before ready stayed low, expected %0d (%0d credits, %0d in the overflow queue, %0d in each of %0d banks)",
                             slice, taken, direction, expected, CREDITS * LANES, OVERFLOW_DEPTH, BANK_DEPTH, lanes));
    register_expect(0, 2, 32'(OVERFLOW_DEPTH) << (8 * direction), "bank_full: OVERFLOW with the banks full");

    stop_traffic();
    set_receivers(1, 1'b0);
    drain(4000, $sformatf("bank_full slice %0d direction %0d", slice, direction));
  endtask

  // Slice 2 fills the lower lanes of u_stop1 and slice 3 the upper ones.
  task automatic test_bank_full();
    start_up();
    write_all_stops(1, 0);
    wait_settings();
    set_receivers(1, 1'b0);
    for (int slice = 2; slice < 4; slice++)
      for (int direction = 0; direction < 2; direction++)
        fill_banks(slice, direction);
  endtask

  // RUN: RESERVATION
  // Each slice keeps one lane of the direction, so stop 0 alone fills every slot of that lane. Every slot then
  // reaches stops 1 to 3 full, and a reply of theirs leaves only through a mark: none with marking off, and
  // one per lane per wait-and-loop time otherwise.
  task automatic starved_lanes(input int direction, input int pick);
    logic [31:0] value;
    int lanes [2];
    int earlier [STOPS][2];
    int window;
    int counts [3];

    counts[0] = 255;
    counts[1] = 254;
    counts[2] = 0;
    window = 600;
    value = ALL_LANES;
    for (int half = 0; half < 2; half++) begin
      lanes[half] = first_lane(half, LANES) + pick;
      if (lanes[half] > last_lane(half, LANES))
        lanes[half] = last_lane(half, LANES);
      for (int lane = first_lane(half, LANES); lane <= last_lane(half, LANES); lane++)
        if (lane != lanes[half])
          value[direction * LANES + lane] = 1'b0;
    end
    write_all_stops(2, value);
    write_all_stops(1, counts[0]);
    wait_settings();
    set_traffic(100, direction + 1);
    wait_cycles(150);

    foreach (counts[index]) begin
      int low;
      int high;
      if (index > 0) begin
        write_all_stops(1, counts[index]);
        wait_settings();
        wait_cycles(50);
      end
      for (int stop = 1; stop < STOPS; stop++)
        for (int half = 0; half < 2; half++)
          earlier[stop][half] = u_model.delivered_stop_lane[stop][direction][lanes[half]];
      wait_cycles(window);
      low = (counts[index] == 255) ? 0 : window / (counts[index] + 28) - 1;
      high = (counts[index] == 255) ? 0 : window / (counts[index] + 13) + 1;
      for (int stop = 1; stop < STOPS; stop++)
        for (int half = 0; half < 2; half++) begin
          int got;
          got = u_model.delivered_stop_lane[stop][direction][lanes[half]] - earlier[stop][half];
          $display("reservation: count %0d, stop %0d behind saturated d2d%0d lane %0d delivered %0d in %0d cycles",
                   counts[index], stop, direction, lanes[half], got, window);
          if (got < low || got > high)
            check_failed($sformatf("reservation: count %0d, stop %0d behind saturated d2d%0d lane %0d delivered %0d replies in %0d cycles, expected %0d to %0d",
                                   counts[index], stop, direction, lanes[half], got, window, low, high));
        end
    end
    stop_traffic();
    drain(4000, "reservation behind saturated stops");
    write_all_stops(2, ALL_LANES);
  endtask

  // The other lanes of the direction stall and fill the overflow queue, and the drain then claims each
  // credit of the flowing lane that a held slot leaves. Stop 0 sees only empty slots, so its slice on that
  // lane keeps only that lane: it then reaches the port through its own marks and nothing of it is drained.
  task automatic one_lane_flowing(input int direction, input int lane);
    int half;
    int first;
    int earlier [STOPS];
    logic [31:0] value;
    half = (lane > last_lane(0, LANES)) ? 1 : 0;
    value = ALL_LANES;
    for (int other = first_lane(half, LANES); other <= last_lane(half, LANES); other++)
      if (other != lane)
        value[direction * LANES + other] = 1'b0;
    register_write(1, 2, value);
    wait_settings();
    for (int other = 0; other < LANES; other++)
      receiver_stall[direction][other] = other != lane;
    set_traffic(100, direction + 1);
    wait_cycles(300);
    first = u_model.delivered_stop_half[0][half];
    for (int round = 0; round < 2; round++) begin
      for (int stop = 0; stop < STOPS; stop++)
        earlier[stop] = u_model.delivered_stop_half[stop][half];
      wait_cycles(300);
      for (int stop = 0; stop < STOPS; stop++) begin
        int got;
        got = u_model.delivered_stop_half[stop][half] - earlier[stop];
        $display("reservation: only d2d%0d lane %0d returning credits, stop %0d slice %0d delivered %0d replies in 300 cycles",
                 direction, lane, stop, half, got);
        if (got < 300 / (32 + 28) - 1)
          check_failed($sformatf("reservation: only d2d%0d lane %0d returning credits, stop %0d slice %0d delivered %0d replies in 300 cycles, at least %0d expected",
                                 direction, lane, stop, half, got, 300 / (32 + 28) - 1));
      end
    end

    // one mark at a time, each waiting past the count and then a loop
    if (u_model.delivered_stop_half[0][half] - first > 600 / (32 + 13) + 1)
      check_failed($sformatf("reservation: only d2d%0d lane %0d returning credits, stop 0 slice %0d delivered %0d replies in 600 cycles, more than its marks allow (%0d)",
                             direction, lane, half, u_model.delivered_stop_half[0][half] - first, 600 / (32 + 13) + 1));
    stop_traffic();
    set_receivers(1, 1'b0);
    drain(4000, "reservation stall");
    register_write(1, 2, ALL_LANES);
  endtask

  task automatic test_reservation();
    int counts [4];
    int earlier [STOPS];
    int window;

    counts[0] = 0;
    counts[1] = 1;
    counts[2] = 254;
    counts[3] = 255;
    start_up();
    set_receivers(1, 1'b0);
    set_traffic(100, 1);

    // counts at their limits under a saturated direction
    foreach (counts[index]) begin
      int bound;
      write_all_stops(1, counts[index]);
      wait_settings();
      wait_cycles(100);
      for (int stop = 0; stop < STOPS; stop++)
        earlier[stop] = u_model.delivered_stop[stop];
      window = 500;
      wait_cycles(window);
      bound = LANES * ((window / (counts[index] + 28)) - 1);
      for (int stop = 0; stop < STOPS; stop++) begin
        int got;
        got = u_model.delivered_stop[stop] - earlier[stop];
        $display("reservation: count %0d, stop %0d delivered %0d replies in %0d cycles", counts[index], stop, got,
                 window);
        if (counts[index] < 255 && got < bound)
          check_failed($sformatf("reservation: count %0d, stop %0d delivered %0d replies in %0d cycles, at least %0d expected",
                                 counts[index], stop, got, window, bound));
      end
    end

    // stops 2 and 3 behind two saturated stops reach the port only through their own marks
    stop_traffic();
    drain(4000, "reservation counts");
    for (int direction = 0; direction < 2; direction++)
      for (int pick = 0; pick < 2; pick++)
        starved_lanes(direction, pick);

    // every other lane of the direction stalled
    write_all_stops(1, 32);
    wait_settings();
    for (int direction = 0; direction < 2; direction++)
      for (int lane = 0; lane < LANES; lane++)
        one_lane_flowing(direction, lane);

    // after all those bookings each overflow queue still takes its full depth
    set_receivers(1, 1'b1);
    set_traffic(100, 3);
    wait_cycles(150);
    stop_traffic();
    wait_cycles(300);
    register_expect(0, 2, 32'h8080, "OVERFLOW with every credit stalled");
    set_receivers(1, 1'b0);
    drain(4000, "reservation overflow fill");

    // held slots released at an empty bank
    // Moderate load at a count of 0 leaves marks out at every stop, and a pause lets the banks empty
    // through open slots while those marks are out. Each held slot must then come free on its next visit,
    // or the other stops lose that slot on every loop once the silent stop's slices stay off. A slice
    // prefers its lower lane while the banks are short, so a second pass keeps only the upper lanes.
    write_all_stops(1, 0);
    for (int pass = 0; pass < 2; pass++) begin
      logic [31:0] enables;
      enables = (pass == 0) ? ALL_LANES : upper_lanes();
      write_all_stops(2, enables);
      wait_settings();
      for (int direction = 0; direction < 2; direction++)
        for (int quiet = 0; quiet < STOPS; quiet++) begin
          set_traffic(pass == 0 ? 40 : 20, direction + 1);
          wait_cycles(200 + below(50));
          stop_traffic();
          wait_cycles(50);
          set_traffic(100, direction + 1);
          slice_enable[2 * quiet +: 2] = 2'b00;
          wait_cycles(100);
          measure_window(200);
          for (int lane = 0; lane < LANES; lane++)
            if (enables[direction * LANES + lane] && u_model.window_lane_cycles[direction][lane] != u_model.window_cycles)
              check_failed($sformatf("reservation: stop %0d silent, d2d%0d lane %0d idle in %0d of %0d cycles after its held slots were due for release",
                                     quiet, direction, lane,
                                     u_model.window_cycles - u_model.window_lane_cycles[direction][lane],
                                     u_model.window_cycles));
          stop_traffic();
          drain(4000, "reservation release");
        end
    end
    write_all_stops(2, ALL_LANES);
    write_all_stops(1, 32);
  endtask

  // Each slice keeps only its upper lane in each direction, so a reply placed with the reset value (all
  // lanes, lowest on a tie) lands in a lane that this word disables.
  function automatic logic [31:0] upper_lanes();
    logic [31:0] value;
    value = '0;
    for (int direction = 0; direction < 2; direction++)
      for (int half = 0; half < 2; half++)
        value[direction * LANES + last_lane(half, LANES)] = 1'b1;
    return value;
  endfunction

  // The crossing may have a round out when the write lands, so the bench checks every reply taken from
  // the end of the reset on, including the first one after ready rises.
  task automatic reset_with_lane_writes(input logic [31:0] value);
    int released;
    set_traffic(100, 0);
    wait_cycles(100 + below(50));
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    write_all_stops(2, value);
    wait_cycles(below(40));
    @(negedge clk);
    rst_n = 1'b1;
    released = u_model.cycle;
    for (int stop = 0; stop < STOPS; stop++)
      u_model.lane_check_value[stop] = value;
    u_model.lane_check_from = released;
    u_model.lane_check = 1;
    wait_ready(READY_WAIT, "lane enables written during rst_n");
    $display("lane_enable: ready rose %0d cycles after rst_n with enables %02h written during the reset",
             u_model.cycle - released, value);
    run_and_check_slices(300, "traffic after enables written during rst_n");
    stop_traffic();
    drain(4000, "enables written during rst_n");
    u_model.lane_check = 0;
    check_settings("enables written during rst_n");
  endtask

  // RUN: LANE ENABLE
  task automatic test_lane_enable();
    logic [31:0] stranding [5];
    start_up();
    set_receivers(1, 1'b0);
    check_settings("lane enables at reset");

    // writes that would strand a slice are ignored whole
    stranding[0] = ALL_LANES & ~32'h3;
    stranding[1] = 32'h0;
    stranding[2] = ALL_LANES & ~(ALL_LANES << LANES);
    stranding[3] = ALL_LANES & ~(((32'd1 << (LANES - (LANES + 1) / 2)) - 1) << (LANES + (LANES + 1) / 2));
    stranding[4] = 32'h1 | (32'h1 << LANES);
    foreach (stranding[index]) begin
      if (lane_enable_allowed(stranding[index], LANES))
        check_failed($sformatf("lane_enable: bench pattern %02h does not strand a slice", stranding[index]));
      register_write(2, 2, stranding[index]);
      register_check(2, 2, "stranding lane enable write");
    end

    // disabled lanes take no new replies
    register_write(1, 2, disable_lanes(0, 1, 1, LANES - 2));
    register_write(3, 2, disable_lanes(0, 0, 1, LANES - 1));
    check_settings("lane enables written");
    wait_settings();
    start_lane_check();
    set_traffic(40, 0);
    run_and_check_slices(800, "lane enable light traffic");
    stop_traffic();
    drain(1000, "lane enable light traffic");

    // a disabled lane drains what its bank holds
    u_model.lane_check = 0;
    write_all_stops(2, ALL_LANES);
    wait_settings();
    set_traffic(100, 1);
    wait_cycles(200);
    register_write(1, 2, disable_lanes(0, 1, 1, 0));
    register_write(4, 2, disable_lanes(0, 0, 1, 1));
    wait_cycles(400);
    stop_traffic();
    drain(4000, "lane enable drain of disabled lanes");
    check_settings("lane enables at the end");

    // enables written during a long rst_n
    write_all_stops(2, ALL_LANES);
    wait_settings();
    reset_with_lane_writes(upper_lanes());
  endtask

  // RUN: RESET OF CLK ALONE
  task automatic test_reset_func();
    start_up();
    register_write(0, 3, 32'h1234_5678);
    write_all_stops(1, 20);
    register_write(2, 2, disable_lanes(0, 1, 1, 0));
    wait_settings();

    set_receivers(6, 1'b0);
    set_traffic(100, 0);
    wait_cycles(300 + below(64));

    // rst_n alone, asynchronous to clk, with credits outstanding
    #(below(800) * 1ps);
    rst_n = 1'b0;
    receiver_spurious = 1'b1;
    wait_cycles(RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    receiver_spurious = 1'b0;
    set_receivers(1, 1'b0);
    set_traffic(40, 0);
    fork
      check_settings("settings after rst_n");
      wait_ready(READY_WAIT, "rst_n alone");
    join

    // settings are in force after the reset
    start_lane_check();
    run_and_check_slices(600, "traffic after rst_n");
    u_model.lane_check = 0;

    // a stalled receiver still sees no more than its credits
    set_traffic(100, 0);
    set_receivers(1, 1'b1);
    wait_cycles(300);
    set_receivers(1, 1'b0);
    wait_cycles(100);
    stop_traffic();
    drain(4000, "reset_func");
    check_settings("settings at the end");
  endtask

  // RUN: RESET OF RR_CLK ALONE
  task automatic test_reset_rr();
    logic [127:0] beats;
    int earlier;
    start_up();
    set_receivers(1, 1'b0);
    register_write(0, 3, 32'hCAFE_F00D);
    write_all_stops(1, 7);
    register_write(1, 2, disable_lanes(0, 1, 1, LANES - 1));
    wait_settings();
    set_traffic(100, 1);
    wait_cycles(200);

    // rr_rst_n in the middle of a write frame, and a whole write frame while it is held
    beats = '0;
    beats[15:0] = frame_command(1'b1, 0, 3);
    beats[31:16] = 16'h2222;
    beats[47:32] = 16'h1111;
    fork
      u_ring.send(beats, 3);
      begin
        wait_rr_cycles(2);
        #3ns;
        rr_rst_n = 1'b0;
        wait_rr_cycles(RESET_LATENCY + 2);
        beats[31:16] = 16'h4444;
        beats[47:32] = 16'h3333;
        u_ring.send(beats, 3);
        wait_rr_cycles(RR_LATENCY + 3);
        @(negedge rr_clk);
        rr_rst_n = 1'b1;
      end
    join
    u_model.reset_registers();
    wait_rr_cycles(FIRST_FRAME_WAIT);
    check_settings("first frames after rr_rst_n");
    for (int node = 0; node < NODES; node++)
      register_check(node, 0, "identity after rr_rst_n");

    // lane 1 is back in use once the reset values cross
    wait_settings();
    earlier = u_model.delivered_lane[0][1];
    wait_cycles(300);
    if (u_model.delivered_lane[0][1] == earlier)
      check_failed("reset_rr: d2d0 lane 1 carried nothing after rr_rst_n restored every lane enable");
    stop_traffic();
    drain(4000, "reset_rr");
  endtask

  // RUN: RESET SWEEP
  task automatic sweep_rr_reset_in_frame(input int offset);
    logic [127:0] beats;
    beats = '0;
    beats[15:0] = frame_command(1'b1, 0, 3);
    beats[31:16] = 16'(offset);
    beats[47:32] = 16'hBEEF;
    fork
      u_ring.send(beats, 3);
      begin
        wait_rr_cycles(offset);
        @(negedge rr_clk);
        rr_rst_n = 1'b0;
        wait_rr_cycles(RR_RESET_CYCLES);
        @(negedge rr_clk);
        rr_rst_n = 1'b1;
      end
    join
    u_model.reset_registers();
    wait_rr_cycles(FIRST_FRAME_WAIT);
    register_check(0, 3, $sformatf("SCRATCH after rr_rst_n at frame cycle %0d", offset));
    register_write(0, 3, 32'h5A5A_0000 | offset);
    register_check(0, 3, $sformatf("SCRATCH written after rr_rst_n at frame cycle %0d", offset));
  endtask

  // A clk reset alone starts this many clk cycles after the write frame does, so it meets the frame and
  // the settings rounds around it in every phase. A write that lands before rst_n ends must be in force
  // from the first reply taken after it.
  task automatic sweep_clk_reset_in_write(input int offset);
    logic [31:0] value;
    bit written;
    value = (offset % 2 == 0) ? disable_lanes(0, 0, 1, LANES - 1) : disable_lanes(0, 1, 1, 0);
    u_model.lane_check = 0;
    written = 0;
    fork
      register_write(1, 2, value);
      begin
        // beat 2 passes the input register, then the stop 0 node takes it at the next edge
        repeat (3) begin
          @(posedge rr_clk);
          while (rr_in_valid !== 1'b1)
            @(posedge rr_clk);
        end
        @(posedge rr_clk);
        written = 1;
      end
      begin
        wait_cycles(offset);
        @(negedge clk);
        rst_n = 1'b0;
        wait_cycles(RESET_CYCLES);
        @(negedge clk);
        rst_n = 1'b1;
        if (written) begin
          start_lane_check();
          if (lane_enable_allowed(value, LANES))
            u_model.lane_check_value[0] = value;
        end
      end
    join
    wait_ready(READY_WAIT, $sformatf("rst_n %0d cycles into a register write", offset));
    register_check(1, 2, "lane enable after the reset");
    u_model.lane_check = 0;
  endtask

  task automatic sweep_both_resets_after_write(input int offset);
    logic [31:0] value;
    value = (offset % 2 == 0) ? disable_lanes(0, 0, 1, LANES - 1) : disable_lanes(0, 1, 1, 0);
    register_write(1, 2, value);
    wait_cycles(offset);
    @(negedge clk);
    rst_n = 1'b0;
    rr_rst_n = 1'b0;
    fork
      begin
        wait_cycles(RESET_CYCLES);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        wait_rr_cycles(RR_RESET_CYCLES);
        @(negedge rr_clk);
        rr_rst_n = 1'b1;
      end
    join
    u_model.reset_registers();
    wait_ready(FIRST_FRAME_WAIT + READY_WAIT, $sformatf("both resets %0d cycles after a register write", offset));
    wait_rr_cycles(FIRST_FRAME_WAIT);
    register_check(1, 2, "lane enable after both resets");
  endtask

  task automatic test_reset_sweep();
    drive_idle();
    rst_n = 1'b0;
    rr_rst_n = 1'b0;
    clk_running = 1;
    rr_clk_running = 1;

    // both resets at their shortest for power-up, from whatever state the simulator started the design in
    fork
      begin
        fork
          wait_cycles(RESET_CYCLES);
          wait_rr_cycles(RR_RESET_CYCLES);
        join
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        wait_rr_cycles(RR_RESET_CYCLES);
        @(negedge rr_clk);
        rr_rst_n = 1'b1;
      end
    join
    u_model.checking = 1;
    receivers_checking = 1'b1;
    ring_checking = 1'b1;
    wait_ready(FIRST_FRAME_WAIT + READY_WAIT, "shortest resets from the start");
    wait_rr_cycles(FIRST_FRAME_WAIT);
    check_settings("reset values from a random start");
    for (int node = 0; node < NODES; node++)
      register_check(node, 0, "identity from a random start");
    set_receivers(1, 1'b0);
    set_traffic(30, 0);
    wait_cycles(200);

    // rr_rst_n alone in each cycle of a frame
    for (int offset = 0; offset < 3 + RR_LATENCY + 1; offset++)
      sweep_rr_reset_in_frame(offset);

    // rst_n alone across a register write and the settings rounds that follow it, then both resets
    for (int offset = 0; offset < 132; offset += 3)
      sweep_clk_reset_in_write(offset + below(3));
    for (int offset = 0; offset < 6; offset++)
      sweep_both_resets_after_write(offset * 11);

    // the last settings are in force
    register_write(2, 2, disable_lanes(0, 1, 1, 0));
    wait_settings();
    start_lane_check();
    run_and_check_slices(400, "traffic after the reset sweep");
    u_model.lane_check = 0;
    stop_traffic();
    drain(2000, "reset_sweep");
  endtask

  // RUN: FRAMES CUT BY RR_RST_N
  // A long read for an absent node carries write commands to SCRATCH in its data beats. When rr_rst_n cuts
  // it, the beats that keep coming after the release are the tail of a lost frame and must act on nothing.
  task automatic cut_long_frame(input int fall_cycle, input int low_cycles, input int index);
    logic [15:0] stream [$];
    stream.push_back(frame_command(1'b0, 6, 0));
    repeat (40) begin
      stream.push_back(frame_command(1'b1, 0, 3));
      stream.push_back(16'h5550 | 16'(index));
      stream.push_back(16'h6666);
    end

    register_write(0, 3, 32'h4444_4444);
    fork
      u_ring.send_stream(stream);
      begin
        wait_rr_cycles(fall_cycle + 1);
        @(negedge rr_clk);
        rr_rst_n = 1'b0;
        wait_rr_cycles(low_cycles);
        @(negedge rr_clk);
        rr_rst_n = 1'b1;
      end
    join
    u_model.reset_registers();
    wait_rr_cycles(FIRST_FRAME_WAIT);
    register_check(0, 3, $sformatf("rr_cut_frame: SCRATCH after rr_rst_n %0d beats into a long frame, low %0d cycles",
                                   fall_cycle, low_cycles));
  endtask

  // A frame whose first beat comes before the wait after rr_rst_n is acted on whole or not at all, and
  // both of these frames then change nothing: they are writes to an absent node.
  task automatic early_frame(input logic [79:0] beats, input int delay, input int node, input int address);
    @(negedge rr_clk);
    rr_rst_n = 1'b0;
    wait_rr_cycles(RR_RESET_CYCLES);
    @(negedge rr_clk);
    rr_rst_n = 1'b1;
    wait_rr_cycles(delay);
    u_ring.send({48'd0, beats}, 5);
    u_model.reset_registers();
    wait_rr_cycles(FIRST_FRAME_WAIT);
    register_check(node, address, $sformatf("rr_cut_frame: five-beat frame %020h whose beat 0 came %0d cycles after rr_rst_n",
                                            beats, delay));
  endtask

  task automatic test_rr_cut_frame();
    int index;
    start_up();
    set_receivers(1, 1'b0);
    set_traffic(20, 0);

    index = 0;
    for (int fall_cycle = 3; fall_cycle <= 6; fall_cycle++)
      for (int low_cycles = 8; low_cycles <= 10; low_cycles++) begin
        cut_long_frame(fall_cycle, low_cycles, index);
        index++;
      end

    for (int delay = 1; delay < FIRST_FRAME_WAIT; delay++) begin
      early_frame({16'h1234, 16'h6B6B, 16'h5A03, frame_command(1'b1, 0, 3), frame_command(1'b1, 6, 0)}, delay, 0, 3);
      early_frame({16'h1234, 16'h0000, 16'h00C3, frame_command(1'b1, 1, 1), frame_command(1'b1, 6, 0)}, delay, 1, 1);
    end
    check_settings("rr_cut_frame: settings at the end");

    stop_traffic();
    drain(2000, "rr_cut_frame");
  endtask

  // RUN: REGISTERS
  task automatic test_registers();
    logic [31:0] patterns [4];
    logic [127:0] beats;
    frame_t returned;
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'hA5A5_5A5A;
    patterns[3] = 32'h5A5A_A5A5;
    start_up();
    set_receivers(1, 1'b0);
    set_traffic(20, 0);

    // reset values
    for (int node = 0; node < NODES; node++)
      for (int address = 0; address < 4; address++)
        if (u_model.register_is_static(node, address))
          register_check(node, address, "reset value");
    register_expect(0, 1, 32'd0, "MBIST at reset");
    register_expect(0, 2, 32'd0, "OVERFLOW when idle");
    for (int stop = 0; stop < STOPS; stop++)
      register_expect(stop + 1, 3, u_model.expected_stop_status(stop, "", 0), "STATUS after reset");

    // every register written
    foreach (patterns[index])
      for (int node = 0; node < NODES; node++)
        for (int address = 0; address < 4; address++) begin
          register_write(node, address, patterns[index] ^ (32'(node) << 4));
          if (u_model.register_is_static(node, address))
            register_check(node, address, "after a write");
        end
    // read-only registers ignore a word that would be a legal lane enable
    for (int node = 0; node < NODES; node++) begin
      register_write(node, 0, 32'h5555_5555 & ALL_LANES);
      register_write(node, 3, 32'h5555_5555 & ALL_LANES);
      if (node == 0) begin
        register_write(0, 1, 32'h5555_5555 & ALL_LANES);
        register_write(0, 2, 32'h5555_5555 & ALL_LANES);
      end
    end
    check_settings("settings after writes to read-only registers");
    for (int node = 0; node < NODES; node++)
      register_check(node, 0, "identity after writes to it");
    register_expect(0, 1, 32'd0, "MBIST after writes");
    register_expect(0, 2, 32'd0, "OVERFLOW after writes");
    for (int stop = 0; stop < STOPS; stop++)
      register_expect(stop + 1, 3, u_model.expected_stop_status(stop, "", 0), "STATUS after writes");
    register_write(1, 1, 32'd32);
    register_write(2, 1, 32'd255);
    register_write(3, 2, disable_lanes(0, 0, 1, 1));
    check_settings("settings after the write sweep");

    // undefined addresses and nodes
    for (int node = 0; node < NODES; node++) begin
      register_write(node, 4, 32'hFFFF_FFFF);
      register_write(node, 8'h80, 32'hFFFF_FFFF);
      register_expect(node, 4, 32'd0, "undefined address");
      register_expect(node, 8'h80, 32'd0, "undefined address");
      register_expect(node, 8'hFF, 32'd0, "undefined address");
    end
    check_settings("settings after writes to undefined addresses");
    for (int node = NODES; node < 8; node++) begin
      beats = '0;
      beats[15:0] = frame_command(1'b0, node, 0);
      beats[31:16] = 16'h1357;
      beats[47:32] = 16'h2468;
      ring_transfer(beats, 3, returned, $sformatf("read of absent node %0d", node));
      if (returned.length != 3 || returned.beats[47:0] !== beats[47:0])
        check_failed($sformatf("read of absent node %0d came back changed", node));
    end

    // short and long frames
    for (int length = 1; length < 3; length++) begin
      beats = '0;
      beats[15:0] = frame_command(1'b1, 0, 3);
      beats[31:16] = 16'hDEAD;
      ring_transfer(beats, length, returned, $sformatf("write frame of %0d beats", length));
      if (returned.length != length || returned.beats[15:0] !== beats[15:0])
        check_failed($sformatf("write frame of %0d beats came back as %0d beats", length, returned.length));
      register_check(0, 3, "SCRATCH after a short write frame");
      beats[15:0] = frame_command(1'b0, 2, 1);
      ring_transfer(beats, length, returned, $sformatf("read frame of %0d beats", length));
      if (returned.length != length || returned.beats[15:0] !== beats[15:0])
        check_failed($sformatf("read frame of %0d beats came back as %0d beats", length, returned.length));
    end
    beats = '0;
    beats[15:0] = frame_command(1'b1, 0, 3);
    beats[31:16] = 16'h4321;
    beats[47:32] = 16'h8765;
    beats[63:48] = 16'hFFFF;
    beats[79:64] = 16'h0F0F;
    ring_transfer(beats, 5, returned, "write frame of five beats");
    if (returned.length != 5 || returned.beats[79:0] !== beats[79:0])
      check_failed("write frame of five beats came back changed");
    u_model.register_write(0, 3, 32'h8765_4321);
    register_check(0, 3, "SCRATCH after a long write frame");
    // beats past the third must not start a frame of their own
    for (int node = 0; node < NODES; node++) begin
      int address;
      address = (node == 0) ? 3 : 1;
      beats = '0;
      beats[15:0] = frame_command(1'b1, node, address);
      beats[31:16] = 16'h0011 + 16'(node);
      beats[63:48] = 16'hFFFF;
      beats[79:64] = frame_command(1'b1, node, address);
      beats[95:80] = 16'h00EE;
      ring_transfer(beats, 7, returned, $sformatf("write frame of seven beats to node %0d", node));
      if (returned.length != 7 || returned.beats[111:0] !== beats[111:0])
        check_failed($sformatf("write frame of seven beats to node %0d came back changed", node));
      u_model.register_write(node, address, {16'd0, 16'h0011 + 16'(node)});
      register_check(node, address, "a seven-beat write frame");
    end
    beats = '0;
    beats[15:0] = frame_command(1'b0, 4, 1);
    beats[63:48] = 16'h0F0F;
    ring_transfer(beats, 4, returned, "read frame of four beats");
    if (returned.length != 4 || returned.beats[63:48] !== beats[63:48]
        || {returned.beats[47:32], returned.beats[31:16]} !== u_model.register_expected(4, 1))
      check_failed("read frame of four beats did not return the register and the extra beat");

    stop_traffic();
    drain(1000, "registers");
  endtask

  // RUN: MEMORY BIST
  task automatic test_mbist();
    int start_cycle;
    logic [7:0] quiet_slices;
    logic [31:0] value;
    logic [31:0] expected;
    logic [NODES-1:0] done_seen;
    if (!$value$plusargs("sram_fault=%s", fault_text))
      fault_text = "";
    expected = u_model.expected_mbist_register(fault_text);
    quiet_slices = '0;
    if (test_name == "mbist_fault" && expected[1] !== 1'b1)
      check_failed($sformatf("mbist_fault: +sram_fault=%s names no macro of the design", fault_text));

    // a planted fault corrupts function data too, so slices of a failing stop stay idle
    for (int stop = 0; stop < STOPS; stop++)
      if (u_model.engine_fails(stop, fault_text))
        quiet_slices[2 * stop +: 2] = 2'b11;

    start_up();
    set_receivers(1, 1'b0);
    set_traffic(100, 0);
    slice_enable = ~quiet_slices;
    wait_cycles(100);
    stop_traffic();
    drain(2000, "before BIST");

    // ready must stay low, so slices keep offering while the engines run
    if (test_name == "mbist_fault") begin
      // raised during an rst_n, the engines start when the reset ends
      @(negedge clk);
      rst_n = 1'b0;
      wait_cycles(RESET_CYCLES / 2);
      mbist_en = 1'b1;
      wait_cycles(RESET_CYCLES / 2);
      @(negedge clk);
      rst_n = 1'b1;
      start_cycle = u_model.cycle;
      wait_cycles(RESET_LATENCY);
    end else begin
      mbist_en = 1'b1;
      start_cycle = u_model.cycle;
    end
    wait_cycles(12);
    set_traffic(100, 0);
    slice_enable = ~quiet_slices;

    // March C- makes ten accesses to each of the 128 words, so a read that shows done sooner is an engine
    // that skipped part of the march.
    done_seen = '0;
    while (done_seen != '1 && u_model.cycle - start_cycle < BIST_CYCLES) begin
      for (int node = 0; node < NODES; node++) begin
        register_read(node, node == 0 ? 1 : 3, value);
        if (value[node == 0 ? 0 : 1] === 1'b1 && !done_seen[node]) begin
          done_seen[node] = 1'b1;
          $display("mbist: node %0d first showed done %0d cycles after the start", node, u_model.cycle - start_cycle);
          if (u_model.cycle - start_cycle < BIST_ACCESSES)
            check_failed($sformatf("mbist: node %0d showed done %0d cycles after the start, before the %0d accesses of the march",
                                   node, u_model.cycle - start_cycle, BIST_ACCESSES));
        end
      end
    end

    // done is due by the bound, and its status word needs one more crossing round
    wait_cycles(BIST_CYCLES - (u_model.cycle - start_cycle));
    wait_settings();
    register_read(0, 1, value);
    $display("mbist: top MBIST register %08h, expected %08h", value, expected);
    if (value !== expected)
      check_failed($sformatf("mbist: MBIST register %08h, expected %08h", value, expected));
    for (int stop = 0; stop < STOPS; stop++)
      register_expect(stop + 1, 3, u_model.expected_stop_status(stop, fault_text, 1), "STATUS after BIST");

    // back to function
    mbist_en = 1'b0;
    wait_ready(READY_WAIT, "mbist_en low");
    wait_settings();
    register_expect(0, 1, 32'd0, "MBIST after mbist_en low");
    for (int stop = 0; stop < STOPS; stop++)
      register_expect(stop + 1, 3, u_model.expected_stop_status(stop, "", 0), "STATUS after mbist_en low");
    wait_cycles(300);
    stop_traffic();
    drain(2000, "mbist");
  endtask

  // RUN: MEMORY BIST STARTED RIGHT AFTER A BURST
  // Slice 0 of a stop keeps one lane a direction, and its burst takes every credit of d2d1 lane 0 for 90
  // cycles. BIST then starts as the last reply leaves, so replies that the port still takes meet a lane with
  // no credit and must wait in the block until the credits come back or BIST ends. From slice 6, at the last
  // stop, they also meet slots booked for the overflow queue before BIST stopped such bookings, and are
  // written there.
  task automatic test_mbist_start();
    mbist_start_from(0);
    mbist_start_from(6);
    mbist_start_without_credits();
  endtask

  // Slices 6 and 7 take every credit of d2d1 for 250 cycles, so the replies that meet slots booked for the
  // overflow queue before BIST stopped such bookings find no lane to drain by until the credits return.
  task automatic mbist_start_without_credits();
    int waited;
    int rise_cycle;
    int accepted_before;
    int delivered_before;
    string where;

    where = "mbist_start without credits";
    start_up();
    accepted_before = u_model.accepted;
    delivered_before = u_model.delivered[1];
    set_receivers(250, 1'b0);
    for (int slice = 6; slice < 8; slice++) begin
      slice_rate[slice] = 100;
      slice_direction[slice] = 2;
    end
    slice_limit[6] = slice_transfers[6] + 16 * ((LANES + 1) / 2);
    slice_limit[7] = slice_transfers[7] + 16 * (LANES - (LANES + 1) / 2);
    slice_enable = 8'hC0;
    waited = 0;
    while ((u_model.accepted - accepted_before < 16 * LANES || u_model.pending() > 0) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (u_model.accepted - accepted_before != 16 * LANES || u_model.delivered[1] - delivered_before != 16 * LANES)
      check_failed($sformatf("%s: bursts gave %0d transfers and %0d replies on d2d1, %0d of each expected", where,
                             u_model.accepted - accepted_before, u_model.delivered[1] - delivered_before, 16 * LANES));

    @(negedge clk);
    mbist_en = 1'b1;
    rise_cycle = u_model.cycle;
    @(posedge clk);
    slice_limit[6] = -1;
    slice_limit[7] = -1;
    while (u_model.cycle - rise_cycle < BIST_CYCLES)
      @(posedge clk);
    wait_settings();
    register_expect(0, 1, 32'd1, {where, ": MBIST when the bound has passed"});

    stop_traffic();
    @(negedge clk);
    mbist_en = 1'b0;
    wait_ready(READY_WAIT, {where, ": mbist_en low"});
    set_receivers(1, 1'b0);
    drain(2000, where);
    register_expect(0, 2, 32'd0, {where, ": overflow queues at the end"});
  endtask

  task automatic mbist_start_from(input int slice);
    logic [31:0] enables;
    int waited;
    int rise_cycle;
    int fall_cycle;
    int fall_rr_cycle;
    int taken_after_rise;
    int ready_cycles;
    int accepted_before;
    int delivered_before;
    string where;

    where = $sformatf("mbist_start from slice %0d", slice);
    start_up();
    accepted_before = u_model.accepted;
    delivered_before = u_model.delivered_lane[1][0];
    enables = ALL_LANES;
    for (int direction = 0; direction < 2; direction++)
      for (int lane = 1; lane <= last_lane(0, LANES); lane++)
        enables[direction * LANES + lane] = 1'b0;
    write_all_stops(2, enables);
    set_receivers(90, 1'b0);
    wait_settings();

    // burst of sixteen direction 1 replies
    slice_rate[slice] = 100;
    slice_direction[slice] = 2;
    slice_limit[slice] = slice_transfers[slice] + 16;
    slice_enable = 8'(1 << slice);
    waited = 0;
    while ((u_model.accepted - accepted_before < 16 || u_model.pending() > 0) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (u_model.accepted - accepted_before != 16 || u_model.delivered_lane[1][0] - delivered_before != 16)
      check_failed($sformatf("%s: burst gave %0d transfers and %0d replies on d2d1 lane 0, 16 of each expected",
                             where, u_model.accepted - accepted_before,
                             u_model.delivered_lane[1][0] - delivered_before));

    // mbist_en rises in the cycle after the last reply left, and the slice offers from the next cycle on
    @(negedge clk);
    mbist_en = 1'b1;
    rise_cycle = u_model.cycle;
    @(posedge clk);
    slice_limit[slice] = -1;

    while (u_model.cycle - rise_cycle < BIST_CYCLES)
      @(posedge clk);
    taken_after_rise = u_model.accepted - accepted_before - 16;
    wait_settings();
    register_expect(0, 1, 32'd1, {where, ": MBIST when the bound has passed"});
    for (int stop = 0; stop < STOPS; stop++)
      register_expect(stop + 1, 3, u_model.expected_stop_status(stop, "", 1), {where, ": STATUS after BIST"});

    // back to function
    stop_traffic();
    @(negedge clk);
    mbist_en = 1'b0;
    fall_cycle = u_model.cycle;
    fall_rr_cycle = u_ring.cycle;
    while (slice_ready[slice] !== 1'b1 && u_ring.cycle - fall_rr_cycle < READY_WAIT)
      @(negedge clk);
    ready_cycles = (slice_ready[slice] === 1'b1) ? u_model.cycle - fall_cycle : -1;
    wait_ready(READY_WAIT, {where, ": mbist_en low"});
    $display("%s: %0d transfers completed after mbist_en rose, ready rose %0d clk cycles after mbist_en fell",
             where, taken_after_rise, ready_cycles);
    // interface specification, Memory BIST: transfers at the first six edges at most, ready from the fifth edge
    if (taken_after_rise > 6)
      check_failed($sformatf("%s: %0d transfers after mbist_en rose, at most 6 allowed", where, taken_after_rise));
    if (ready_cycles < 5)
      check_failed($sformatf("%s: ready rose %0d clk cycles after mbist_en fell, 5 at the least", where, ready_cycles));

    set_receivers(1, 1'b0);
    drain(2000, where);
    register_expect(0, 2, 32'd0, {where, ": overflow queues at the end"});
  endtask

  // RUN: SHIFT
  task automatic test_shift();
    start_up();
    set_receivers(1, 1'b0);
    set_traffic(50, 0);
    wait_cycles(200);
    stop_traffic();
    drain(1000, "before shift");

    // functional inputs are held quiet through shift, as a tester holds them
    set_receivers(1, 1'b1);
    wait_cycles(4);

    // the tester changes modes only with every clock stopped low
    u_model.checking = 0;
    receivers_checking = 1'b0;
    ring_checking = 1'b0;
    @(negedge clk);
    clk_running = 0;
    @(negedge rr_clk);
    rr_clk_running = 0;
    #20ns;
    test_mode = 1'b1;
    #5ns;
    scan_en = 1'b1;
    #5ns;
    test_clk_running = 1;
    repeat (800) begin
      @(negedge test_clk);
      scan_in = draw();
    end
    @(negedge test_clk);
    test_clk_running = 0;
    #5ns;
    scan_en = 1'b0;
    #5ns;
    test_mode = 1'b0;
    #5ns;

    // function again after both resets
    rst_n = 1'b0;
    rr_rst_n = 1'b0;
    clk_running = 1;
    rr_clk_running = 1;
    reset_both(RESET_CYCLES, RR_RESET_CYCLES);
    set_receivers(1, 1'b0);
    check_settings("settings after shift");
    set_traffic(50, 0);
    wait_cycles(300);
    stop_traffic();
    drain(1000, "after shift");
  endtask

  // RUN: RANDOM
  task automatic test_random();
    int unsigned choice;
    int unsigned value;
    int node;
    start_up();
    set_traffic(60, 0);
    slice_withdraw = 8'hFF;
    for (int phase = 0; phase < 12; phase++) begin
      for (int slice = 0; slice < 8; slice++) begin
        slice_rate[slice] = below(101);
        slice_direction[slice] = below(4);
      end
      for (int port = 0; port < 2; port++)
        for (int lane = 0; lane < LANES; lane++) begin
          receiver_delay[port][lane] = 8'(1 + below(6));
          receiver_stall[port][lane] = below(4) == 0;
        end
      choice = draw();
      node = 1 + below(STOPS);
      value = draw();
      case (choice % 4)
        0: register_write(node, 1, value % 256);
        1: register_write(node, 2, value & ALL_LANES);
        2: register_write(0, 3, value);
        default: check_settings("random settings");
      endcase
      wait_cycles(150 + below(150));
    end
    stop_traffic();
    set_receivers(1, 1'b0);
    drain(4000, "random");
    check_settings("random settings at the end");
    register_expect(0, 2, 32'd0, "overflow queues after random traffic");
  endtask

  // RUN: SHORT TRAFFIC FOR OTHER LANE COUNTS
  task automatic test_smoke();
    start_up();
    for (int node = 0; node < NODES; node++)
      register_check(node, 0, "identity");
    set_receivers(2, 1'b0);
    set_traffic(70, 0);
    wait_cycles(300);
    receiver_stall[0][0] = 1'b1;
    receiver_stall[1][LANES-1] = 1'b1;
    wait_cycles(300);
    set_receivers(1, 1'b0);
    wait_cycles(200);
    stop_traffic();
    drain(3000, "smoke");
  endtask

  // RUN SELECTION
  initial begin
    clk_running = 0;
    rr_clk_running = 0;
    test_clk_running = 0;
    receivers_checking = 1'b0;
    ring_checking = 1'b0;
    enable_written = '0;
    rst_n = 1'b0;
    rr_rst_n = 1'b0;
    drive_idle();

    // The shift-clock generator clears on the falling edge of test_mode, which a two-state simulator never
    // sees on an input that starts low, so test_mode starts high for a nanosecond with every clock stopped.
    test_mode = 1'b1;
    #1ns;
    test_mode = 1'b0;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    random_state = seed_state(seed, 100);
    $display("rri_top_tb: test %s, seed %0d, clk period %0d ps, LANES %0d", test_name, seed,
             clk_high_ps + clk_low_ps, LANES);

    // The sign-off takes at most 12 bench runs, so the full banks and the cut register frames follow the
    // overflow drain and the register-ring reset, and the BIST start comes before BIST, each from a new
    // start-up. The BIST start counts transfers from zero, so it runs first.
    case (test_name)
      "workload":       test_workload();
      "overflow_drain": begin test_overflow_drain(); test_bank_full(); end
      "bank_full":      test_bank_full();
      "reservation":    test_reservation();
      "lane_enable":    test_lane_enable();
      "reset_func":     test_reset_func();
      "reset_rr":       begin test_reset_rr(); test_rr_cut_frame(); end
      "reset_sweep":    test_reset_sweep();
      "rr_cut_frame":   test_rr_cut_frame();
      "registers":      test_registers();
      "mbist":          begin test_mbist_start(); test_mbist(); end
      "mbist_fault":    test_mbist();
      "mbist_start":    test_mbist_start();
      "shift":          test_shift();
      "random":         test_random();
      "smoke":          test_smoke();
      default:          check_failed($sformatf("unknown test %s", test_name));
    endcase
    $display("rri_top_tb: %0d replies accepted, %0d and %0d delivered on d2d0 and d2d1, %0d cycles", u_model.accepted,
             u_model.delivered[0], u_model.delivered[1], u_model.cycle);
    finish_run();
  end

  // WATCHDOG
  initial begin
    int limit_us;
    limit_us = 200;
    if ($value$plusargs("watchdog_us=%d", limit_us) && limit_us <= 0)
      limit_us = 200;
    #(limit_us * 1us);
    check_failed($sformatf("watchdog: run still going after %0d us", limit_us));
    finish_run();
  end

endmodule
