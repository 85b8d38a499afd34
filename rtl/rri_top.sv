// Top level of the reply injector ring.
module rri_top #(
  parameter int LANES = rri_pkg::LANES
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // slices
  input  logic                 slice0_valid,
  output logic                 slice0_ready,
  input  logic [319:0]         slice0_data,
  input  logic                 slice1_valid,
  output logic                 slice1_ready,
  input  logic [319:0]         slice1_data,
  input  logic                 slice2_valid,
  output logic                 slice2_ready,
  input  logic [319:0]         slice2_data,
  input  logic                 slice3_valid,
  output logic                 slice3_ready,
  input  logic [319:0]         slice3_data,
  input  logic                 slice4_valid,
  output logic                 slice4_ready,
  input  logic [319:0]         slice4_data,
  input  logic                 slice5_valid,
  output logic                 slice5_ready,
  input  logic [319:0]         slice5_data,
  input  logic                 slice6_valid,
  output logic                 slice6_ready,
  input  logic [319:0]         slice6_data,
  input  logic                 slice7_valid,
  output logic                 slice7_ready,
  input  logic [319:0]         slice7_data,

  // D2D ports
  output logic [LANES-1:0]     d2d0_valid,
  output logic [LANES*320-1:0] d2d0_data,
  input  logic [LANES-1:0]     d2d0_credit,
  output logic [LANES-1:0]     d2d1_valid,
  output logic [LANES*320-1:0] d2d1_data,
  input  logic [LANES-1:0]     d2d1_credit,

  // register ring
  input  logic                 rr_clk,
  input  logic                 rr_rst_n,
  input  logic                 rr_in_valid,
  input  logic [15:0]          rr_in_data,
  output logic                 rr_out_valid,
  output logic [15:0]          rr_out_data,

  // test
  input  logic                 test_clk,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [31:0]          scan_in,
  output logic [31:0]          scan_out,
  input  logic                 mbist_en
);

  localparam int STOPS = rri_pkg::STOPS;
  localparam int BITS = rri_pkg::REPLY_BITS;
  localparam int RING_LANES = rri_pkg::DIRECTIONS * LANES;

  // SHIFT PHASES
  logic [3:0] shift_clk;
  logic       shift_select;

  assign shift_select = test_mode & scan_en;

  shift_clock_gen u_shift_clock_gen (
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .shift_clk (shift_clk)
  );

  // PARTITION CLOCK ROOTS
  logic [STOPS-1:0] stop_clk;
  logic [STOPS-1:0] stop_rr_clk;

  clock_mux u_clock_mux_stop0_clk (
    .clk_functional (clk),
    .clk_shift      (shift_clk[0]),
    .select_shift   (shift_select),
    .clk_out        (stop_clk[0])
  );

  clock_mux u_clock_mux_stop0_rr_clk (
    .clk_functional (rr_clk),
    .clk_shift      (shift_clk[0]),
    .select_shift   (shift_select),
    .clk_out        (stop_rr_clk[0])
  );

  clock_mux u_clock_mux_stop1_clk (
    .clk_functional (clk),
    .clk_shift      (shift_clk[1]),
    .select_shift   (shift_select),
    .clk_out        (stop_clk[1])
  );

  clock_mux u_clock_mux_stop1_rr_clk (
    .clk_functional (rr_clk),
    .clk_shift      (shift_clk[1]),
    .select_shift   (shift_select),
    .clk_out        (stop_rr_clk[1])
  );

  clock_mux u_clock_mux_stop2_clk (
    .clk_functional (clk),
    .clk_shift      (shift_clk[2]),
    .select_shift   (shift_select),
    .clk_out        (stop_clk[2])
  );

  clock_mux u_clock_mux_stop2_rr_clk (
    .clk_functional (rr_clk),
    .clk_shift      (shift_clk[2]),
    .select_shift   (shift_select),
    .clk_out        (stop_rr_clk[2])
  );

  clock_mux u_clock_mux_stop3_clk (
    .clk_functional (clk),
    .clk_shift      (shift_clk[3]),
    .select_shift   (shift_select),
    .clk_out        (stop_clk[3])
  );

  clock_mux u_clock_mux_stop3_rr_clk (
    .clk_functional (rr_clk),
    .clk_shift      (shift_clk[3]),
    .select_shift   (shift_select),
    .clk_out        (stop_rr_clk[3])
  );

  // TOP PHASE GROUP CLOCK ROOTS
  // Group 0 and 1 carry the egress directions, group 2 the first overflow queue, closing segment,
  // clk reset and BIST control, group 3 the second overflow queue and the register-ring node.
  logic [3:0] group_clk;
  logic       group3_rr_clk;

  clock_mux u_clock_mux_group0 (
    .clk_functional (clk),
    .clk_shift      (shift_clk[0]),
    .select_shift   (shift_select),
    .clk_out        (group_clk[0])
  );

  clock_mux u_clock_mux_group1 (
    .clk_functional (clk),
    .clk_shift      (shift_clk[1]),
    .select_shift   (shift_select),
    .clk_out        (group_clk[1])
  );

  clock_mux u_clock_mux_group2 (
    .clk_functional (clk),
    .clk_shift      (shift_clk[2]),
    .select_shift   (shift_select),
    .clk_out        (group_clk[2])
  );

  clock_mux u_clock_mux_group3 (
    .clk_functional (clk),
    .clk_shift      (shift_clk[3]),
    .select_shift   (shift_select),
    .clk_out        (group_clk[3])
  );

  clock_mux u_clock_mux_group3_rr_clk (
    .clk_functional (rr_clk),
    .clk_shift      (shift_clk[3]),
    .select_shift   (shift_select),
    .clk_out        (group3_rr_clk)
  );

  // RESETS
  logic [STOPS-1:0] stop_reset;
  logic [1:0]       egress_reset;
  logic             group2_reset;
  logic             group3_reset;
  logic [STOPS-1:0] stop_rr_reset;
  logic             node_rr_reset;

  reset_sync #(
    .BRANCHES (STOPS + 4),
    .DEPTH    (2)
  ) u_reset_sync_clk (
    .clk     (group_clk[2]),
    .reset_n (rst_n),
    .reset   ({group3_reset, group2_reset, egress_reset, stop_reset})
  );

  reset_sync #(
    .BRANCHES (STOPS + 1),
    .DEPTH    (2)
  ) u_reset_sync_rr_clk (
    .clk     (group3_rr_clk),
    .reset_n (rr_rst_n),
    .reset   ({node_rr_reset, stop_rr_reset})
  );

  // BIST CONTROL
  logic             mbist_enable;
  logic [STOPS-1:0] stop_mbist_done;
  logic [STOPS-1:0] stop_mbist_fail;
  logic             engine_done;
  logic             engine_fail;
  logic [6:0]       mbist_status;

  mbist_control #(
    .STOPS (STOPS)
  ) u_mbist_control (
    .clk          (group_clk[2]),
    .reset        (group2_reset),
    .mbist_en     (mbist_en),
    .mbist_enable (mbist_enable),
    .stop_done    (stop_mbist_done),
    .stop_fail    (stop_mbist_fail),
    .engine_done  (engine_done),
    .engine_fail  (engine_fail),
    .status       (mbist_status)
  );

  // TOP BIST ENGINE
  // Replies can still be taken for a few cycles after mbist_en rises. The engine takes the overflow
  // macros only once the egress books no slot for them and every reply written there has drained.
  logic        bist_start;
  logic [1:0]  overflow_quiet;

  always_ff @(posedge group_clk[2]) begin
    if (group2_reset || !mbist_enable) begin
      bist_start <= 1'b0;
    end else if (overflow_quiet == 2'b11) begin
      bist_start <= 1'b1;
    end
  end

  logic        bist_active;
  logic        bist_read_enable;
  logic        bist_write_enable;
  logic [6:0]  bist_address;
  logic [63:0] bist_write_data;
  logic        bist_compare;
  logic [63:0] bist_expect_data;
  logic [9:0]  bist_mismatch;

  mbist_engine #(
    .MACROS (10)
  ) u_mbist_engine (
    .clk               (group_clk[2]),
    .reset             (group2_reset),
    .mbist_en          (bist_start),
    .done              (engine_done),
    .fail              (engine_fail),
    .bist_active       (bist_active),
    .bist_read_enable  (bist_read_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data),
    .bist_compare      (bist_compare),
    .bist_expect_data  (bist_expect_data),
    .bist_mismatch     (bist_mismatch)
  );

  // REGISTER RING
  logic [STOPS:0]       rr_chain_valid;
  logic [STOPS:0][15:0] rr_chain_data;
  logic                 rr_write_strobe;
  logic [7:0]           rr_address;
  logic [31:0]          rr_write_data;
  logic [31:0]          rr_read_data;
  logic [22:0]          rr_status;
  logic [15:0]          overflow_count;
  logic                 unused_settings;
  logic                 unused_settings_valid;

  rr_node #(
    .REGISTERS (4)
  ) u_rr_node (
    .rr_clk       (group3_rr_clk),
    .rr_reset     (node_rr_reset),
    .node_id      (3'd0),
    .in_valid     (rr_chain_valid[STOPS]),
    .in_data      (rr_chain_data[STOPS]),
    .out_valid    (rr_out_valid),
    .out_data     (rr_out_data),
    .write_strobe (rr_write_strobe),
    .address      (rr_address),
    .write_data   (rr_write_data),
    .read_data    (rr_read_data)
  );

  top_registers #(
    .LANES (LANES)
  ) u_top_registers (
    .rr_clk           (group3_rr_clk),
    .rr_reset         (node_rr_reset),
    .write_strobe     (rr_write_strobe),
    .address          (rr_address),
    .write_data       (rr_write_data),
    .read_data        (rr_read_data),
    .mbist_status     (rr_status[22:16]),
    .overflow_entries (rr_status[15:0])
  );

  // The top node has no settings, so the crossing carries only the status word.
  rr_crossing #(
    .SETTING_BITS  (1),
    .STATUS_BITS   (23),
    .SETTING_RESET (1'b0)
  ) u_rr_crossing (
    .rr_clk         (group3_rr_clk),
    .rr_reset       (node_rr_reset),
    .rr_settings    (1'b0),
    .rr_status      (rr_status),
    .clk            (group_clk[3]),
    .reset          (group3_reset),
    .settings       (unused_settings),
    .settings_valid (unused_settings_valid),
    .status         ({mbist_status, overflow_count})
  );

  // REGISTER RING PORTS
  // The ports keep 0.5 ns of a 5 ns shift phase after their 4.5 ns budget, so
  // both end on a register in the west strip: rr_in on this input register, and
  // rr_out on the top node, which closes the ring after stop 3.
  // A frame that runs through the reset passes none of its tail, as in every node.
  logic        rr_in_armed;
  logic        rr_in_valid_q;
  logic [15:0] rr_in_data_q;

  always_ff @(posedge group3_rr_clk) begin
    if (node_rr_reset) begin
      rr_in_armed <= 1'b0;
      rr_in_valid_q <= 1'b0;
      rr_in_data_q <= '0;
    end else begin
      if (!rr_in_valid)
        rr_in_armed <= 1'b1;
      rr_in_valid_q <= rr_in_valid && rr_in_armed;
      rr_in_data_q <= rr_in_data;
    end
  end

  assign rr_chain_valid[0] = rr_in_valid_q;
  assign rr_chain_data[0] = rr_in_data_q;

  // RING
  // Index k is the ring entering stop k; index STOPS leaves the last stop for the egress.
  logic [STOPS:0][RING_LANES*BITS-1:0] ring_data;
  logic [STOPS:0][RING_LANES-1:0]      ring_valid;
  logic [STOPS:0][RING_LANES-1:0]      ring_open;
  logic [STOPS:0][RING_LANES-1:0]      ring_held;
  logic [STOPS:0][2*RING_LANES-1:0]    ring_owner;

  // STOPS
  rri_stop u_stop0 (
    .clk            (stop_clk[0]),
    .rst_n          (!stop_reset[0]),
    .rr_clk         (stop_rr_clk[0]),
    .rr_rst_n       (!stop_rr_reset[0]),
    .rr_in_valid    (rr_chain_valid[0]),
    .rr_in_data     (rr_chain_data[0]),
    .rr_out_valid   (rr_chain_valid[1]),
    .rr_out_data    (rr_chain_data[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0 +: 8]),
    .scan_out       (scan_out[0 +: 8]),
    .mbist_en       (mbist_enable),
    .mbist_done     (stop_mbist_done[0]),
    .mbist_fail     (stop_mbist_fail[0]),
    .stop_id        (2'd0),
    .slice0_valid   (slice0_valid),
    .slice0_ready   (slice0_ready),
    .slice0_data    (slice0_data),
    .slice1_valid   (slice1_valid),
    .slice1_ready   (slice1_ready),
    .slice1_data    (slice1_data),
    .ring_in_data   (ring_data[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_open   (ring_open[0]),
    .ring_in_held   (ring_held[0]),
    .ring_in_owner  (ring_owner[0]),
    .ring_out_data  (ring_data[1]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_open  (ring_open[1]),
    .ring_out_held  (ring_held[1]),
    .ring_out_owner (ring_owner[1])
  );

  rri_stop u_stop1 (
    .clk            (stop_clk[1]),
    .rst_n          (!stop_reset[1]),
    .rr_clk         (stop_rr_clk[1]),
    .rr_rst_n       (!stop_rr_reset[1]),
    .rr_in_valid    (rr_chain_valid[1]),
    .rr_in_data     (rr_chain_data[1]),
    .rr_out_valid   (rr_chain_valid[2]),
    .rr_out_data    (rr_chain_data[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[8 +: 8]),
    .scan_out       (scan_out[8 +: 8]),
    .mbist_en       (mbist_enable),
    .mbist_done     (stop_mbist_done[1]),
    .mbist_fail     (stop_mbist_fail[1]),
    .stop_id        (2'd1),
    .slice0_valid   (slice2_valid),
    .slice0_ready   (slice2_ready),
    .slice0_data    (slice2_data),
    .slice1_valid   (slice3_valid),
    .slice1_ready   (slice3_ready),
    .slice1_data    (slice3_data),
    .ring_in_data   (ring_data[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_open   (ring_open[1]),
    .ring_in_held   (ring_held[1]),
    .ring_in_owner  (ring_owner[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_open  (ring_open[2]),
    .ring_out_held  (ring_held[2]),
    .ring_out_owner (ring_owner[2])
  );

  rri_stop u_stop2 (
    .clk            (stop_clk[2]),
    .rst_n          (!stop_reset[2]),
    .rr_clk         (stop_rr_clk[2]),
    .rr_rst_n       (!stop_rr_reset[2]),
    .rr_in_valid    (rr_chain_valid[2]),
    .rr_in_data     (rr_chain_data[2]),
    .rr_out_valid   (rr_chain_valid[3]),
    .rr_out_data    (rr_chain_data[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[16 +: 8]),
    .scan_out       (scan_out[16 +: 8]),
    .mbist_en       (mbist_enable),
    .mbist_done     (stop_mbist_done[2]),
    .mbist_fail     (stop_mbist_fail[2]),
    .stop_id        (2'd2),
    .slice0_valid   (slice4_valid),
    .slice0_ready   (slice4_ready),
    .slice0_data    (slice4_data),
    .slice1_valid   (slice5_valid),
    .slice1_ready   (slice5_ready),
    .slice1_data    (slice5_data),
    .ring_in_data   (ring_data[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_open   (ring_open[2]),
    .ring_in_held   (ring_held[2]),
    .ring_in_owner  (ring_owner[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_open  (ring_open[3]),
    .ring_out_held  (ring_held[3]),
    .ring_out_owner (ring_owner[3])
  );

  rri_stop u_stop3 (
    .clk            (stop_clk[3]),
    .rst_n          (!stop_reset[3]),
    .rr_clk         (stop_rr_clk[3]),
    .rr_rst_n       (!stop_rr_reset[3]),
    .rr_in_valid    (rr_chain_valid[3]),
    .rr_in_data     (rr_chain_data[3]),
    .rr_out_valid   (rr_chain_valid[4]),
    .rr_out_data    (rr_chain_data[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[24 +: 8]),
    .scan_out       (scan_out[24 +: 8]),
    .mbist_en       (mbist_enable),
    .mbist_done     (stop_mbist_done[3]),
    .mbist_fail     (stop_mbist_fail[3]),
    .stop_id        (2'd3),
    .slice0_valid   (slice6_valid),
    .slice0_ready   (slice6_ready),
    .slice0_data    (slice6_data),
    .slice1_valid   (slice7_valid),
    .slice1_ready   (slice7_ready),
    .slice1_data    (slice7_data),
    .ring_in_data   (ring_data[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_open   (ring_open[3]),
    .ring_in_held   (ring_held[3]),
    .ring_in_owner  (ring_owner[3]),
    .ring_out_data  (ring_data[4]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_open  (ring_open[4]),
    .ring_out_held  (ring_held[4]),
    .ring_out_owner (ring_owner[4])
  );

  // CLOSING SEGMENT
  // The first stop sees every slot empty: its data pins are tied low and its state comes from C2.
  logic [RING_LANES-1:0]   return_open;
  logic [RING_LANES-1:0]   return_held;
  logic [2*RING_LANES-1:0] return_owner;

  closing_pipe #(
    .LANES (LANES)
  ) u_closing (
    .clk           (group_clk[2]),
    .reset         (group2_reset),
    .return_open   (return_open),
    .return_held   (return_held),
    .return_owner  (return_owner),
    .closing_open  (ring_open[0]),
    .closing_held  (ring_held[0]),
    .closing_owner (ring_owner[0])
  );

  assign ring_data[0] = '0;
  assign ring_valid[0] = '0;

  // EGRESS
  logic [1:0]        overflow_write_valid;
  logic [2*BITS-1:0] overflow_write_data;
  logic [1:0]        overflow_read_request;
  logic [1:0]        overflow_pop;
  logic [2*BITS-1:0] overflow_head;

  egress_stop #(
    .LANES (LANES)
  ) u_egress (
    .direction_clk         (group_clk[1:0]),
    .direction_reset       (egress_reset),
    .scan_en               (scan_en),
    .ring_data             (ring_data[STOPS]),
    .ring_valid            (ring_valid[STOPS]),
    .ring_open             (ring_open[STOPS]),
    .ring_held             (ring_held[STOPS]),
    .ring_owner            (ring_owner[STOPS]),
    .return_open           (return_open),
    .return_held           (return_held),
    .return_owner          (return_owner),
    .d2d0_valid            (d2d0_valid),
    .d2d0_data             (d2d0_data),
    .d2d0_credit           (d2d0_credit),
    .d2d1_valid            (d2d1_valid),
    .d2d1_data             (d2d1_data),
    .d2d1_credit           (d2d1_credit),
    .overflow_write_valid  (overflow_write_valid),
    .overflow_write_data   (overflow_write_data),
    .overflow_read_request (overflow_read_request),
    .overflow_pop          (overflow_pop),
    .overflow_head         (overflow_head),
    .overflow_count        (overflow_count),
    .overflow_stop         (mbist_enable),
    .overflow_quiet        (overflow_quiet)
  );

  // OVERFLOW QUEUES
  overflow_queue u_overflow0 (
    .clk               (group_clk[2]),
    .reset             (group2_reset),
    .scan_en           (scan_en),
    .write_valid       (overflow_write_valid[0]),
    .write_data        (overflow_write_data[0*BITS +: BITS]),
    .read_request      (overflow_read_request[0]),
    .pop               (overflow_pop[0]),
    .head              (overflow_head[0*BITS +: BITS]),
    .count             (overflow_count[0 +: 8]),
    .bist_active       (bist_active),
    .bist_read_enable  (bist_read_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data),
    .bist_compare      (bist_compare),
    .bist_expect_data  (bist_expect_data),
    .bist_mismatch     (bist_mismatch[0 +: 5])
  );

  overflow_queue u_overflow1 (
    .clk               (group_clk[3]),
    .reset             (group3_reset),
    .scan_en           (scan_en),
    .write_valid       (overflow_write_valid[1]),
    .write_data        (overflow_write_data[1*BITS +: BITS]),
    .read_request      (overflow_read_request[1]),
    .pop               (overflow_pop[1]),
    .head              (overflow_head[1*BITS +: BITS]),
    .count             (overflow_count[8 +: 8]),
    .bist_active       (bist_active),
    .bist_read_enable  (bist_read_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data),
    .bist_compare      (bist_compare),
    .bist_expect_data  (bist_expect_data),
    .bist_mismatch     (bist_mismatch[5 +: 5])
  );

endmodule
