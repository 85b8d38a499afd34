// Ring-stop partition that injects the replies of two L2 slices into both ring directions.
module rri_stop #(
  parameter int LANES = rri_pkg::LANES
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            rr_clk,
  input  logic                            rr_rst_n,
  input  logic                            rr_in_valid,
  input  logic [rri_pkg::RR_BITS-1:0]              rr_in_data,
  output logic                            rr_out_valid,
  output logic [rri_pkg::RR_BITS-1:0]              rr_out_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic [7:0]                      scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]                      scan_out,
  input  logic                            mbist_en,
  output logic                            mbist_done,
  output logic                            mbist_fail,
  input  logic [1:0]                      stop_id,
  input  logic                            slice0_valid,
  output logic                            slice0_ready,
  input  logic [rri_pkg::REPLY_BITS-1:0]           slice0_data,
  input  logic                            slice1_valid,
  output logic                            slice1_ready,
  input  logic [rri_pkg::REPLY_BITS-1:0]           slice1_data,
  input  logic [2*LANES*rri_pkg::REPLY_BITS-1:0]   ring_in_data,
  input  logic [2*LANES-1:0]              ring_in_valid,
  input  logic [2*LANES-1:0]              ring_in_open,
  input  logic [2*LANES-1:0]              ring_in_held,
  input  logic [2*LANES*rri_pkg::OWNER_BITS-1:0]   ring_in_owner,
  output logic [2*LANES*rri_pkg::REPLY_BITS-1:0]   ring_out_data,
  output logic [2*LANES-1:0]              ring_out_valid,
  output logic [2*LANES-1:0]              ring_out_open,
  output logic [2*LANES-1:0]              ring_out_held,
  output logic [2*LANES*rri_pkg::OWNER_BITS-1:0]   ring_out_owner
);

  localparam int RING_LANES = 2 * LANES;
  localparam int SLICE0_LANES = (LANES + 1) / 2;
  localparam int SLICE1_LANES = LANES - SLICE0_LANES;
  localparam int MACROS = RING_LANES * rri_pkg::MACROS_PER_BANK;
  localparam int SETTING_BITS = 8 + RING_LANES;
  localparam int STATUS_BITS = 3;
  localparam logic [7:0] RES_COUNT_RESET = 8'd32;
  localparam logic [SETTING_BITS-1:0] SETTING_RESET = {{RING_LANES{1'b1}}, RES_COUNT_RESET};

  // SCAN
  // Chains are stitched in the netlist, so test_mode and scan_in have no load here.
  assign scan_out = 8'd0;

  // RESETS
  logic reset;
  logic rr_reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  always_ff @(posedge rr_clk) begin
    rr_reset <= !rr_rst_n;
  end

  // REGISTER RING NODE
  logic [7:0]             rr_address;
  logic                   rr_write;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]            rr_write_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0]            rr_read_data;
  logic [7:0]             rr_res_count;
  logic [RING_LANES-1:0]  rr_lane_enable;
  logic [STATUS_BITS-1:0] rr_status;

  rr_node #(
    .REGISTERS (4)
  ) u_rr_node (
    .rr_clk       (rr_clk),
    .rr_reset     (rr_reset),
    .node_id      (3'd1 + {1'b0, stop_id}),
    .in_valid     (rr_in_valid),
    .in_data      (rr_in_data),
    .out_valid    (rr_out_valid),
    .out_data     (rr_out_data),
    .write_strobe (rr_write),
    .address      (rr_address),
    .write_data   (rr_write_data),
    .read_data    (rr_read_data)
  );

  // STOP REGISTERS
  // A lane-enable word that leaves a slice without a lane in either direction is dropped whole.
  logic [RING_LANES-1:0] new_enable;
  logic                  enable_legal;

  assign new_enable = rr_write_data[RING_LANES-1:0];
  assign enable_legal = (|new_enable[SLICE0_LANES-1:0])
                        && (|new_enable[LANES-1:SLICE0_LANES])
                        && (|new_enable[LANES+SLICE0_LANES-1:LANES])
                        && (|new_enable[RING_LANES-1:LANES+SLICE0_LANES]);

  always_ff @(posedge rr_clk) begin
    if (rr_reset) begin
      rr_res_count <= RES_COUNT_RESET;
      rr_lane_enable <= '1;
    end else if (rr_write && rr_address == 8'h01) begin
      rr_res_count <= rr_write_data[7:0];
    end else if (rr_write && rr_address == 8'h02 && enable_legal) begin
      rr_lane_enable <= new_enable;
    end
  end

  always_comb begin
    case (rr_address)
      8'h00: rr_read_data = {20'd0, 4'(LANES), 6'd0, stop_id};
      8'h01: rr_read_data = {24'd0, rr_res_count};
      8'h02: rr_read_data = {{(32 - RING_LANES){1'b0}}, rr_lane_enable};
      8'h03: rr_read_data = {{(32 - STATUS_BITS){1'b0}}, rr_status};
      default: rr_read_data = 32'd0;
    endcase
  end

  // SETTINGS CROSSING
  logic [SETTING_BITS-1:0] settings;
  logic                    settings_valid;
  logic [7:0]              res_count;
  logic [RING_LANES-1:0]   lane_enable;

  rr_crossing #(
    .SETTING_BITS  (SETTING_BITS),
    .STATUS_BITS   (STATUS_BITS),
    .SETTING_RESET (SETTING_RESET)
  ) u_rr_crossing (
    .rr_clk         (rr_clk),
    .rr_reset       (rr_reset),
    .rr_settings    ({rr_lane_enable, rr_res_count}),
    .rr_status      (rr_status),
    .clk            (clk),
    .reset          (reset),
    .settings       (settings),
    .settings_valid (settings_valid),
    .status         ({mbist_fail, mbist_done, settings_valid})
  );

  assign res_count = settings[7:0];
  assign lane_enable = settings[SETTING_BITS-1:8];

  // STOP NUMBER
  logic [1:0] stop_number;

  always_ff @(posedge clk) begin
    if (reset) begin
      stop_number <= 2'd0;
    end else begin
      stop_number <= stop_id;
    end
  end

  // MEMORY TEST CONTROL
  // The test starts only once both input registers and every bank are empty, so no reply that
  // was accepted is overwritten by the march.
  logic                  mbist_sync;
  logic                  bist_start;
  logic [1:0]            input_idle;
  logic [RING_LANES-1:0] bank_empty;

  sync_2ff u_mbist_sync (
    .clk   (clk),
    .reset (reset),
    .d     (mbist_en),
    .q     (mbist_sync)
  );

  always_ff @(posedge clk) begin
    if (reset || !mbist_sync) begin
      bist_start <= 1'b0;
    end else if (input_idle == 2'b11 && bank_empty == '1) begin
      bist_start <= 1'b1;
    end
  end

  logic              bist_active;
  logic              bist_read_enable;
  logic              bist_write_enable;
  logic [6:0]        bist_address;
  logic [63:0]       bist_write_data;
  logic              bist_compare;
  logic [63:0]       bist_expect_data;
  logic [MACROS-1:0] bist_mismatch;

  mbist_engine #(
    .MACROS (MACROS)
  ) u_mbist_engine (
    .clk               (clk),
    .reset             (reset),
    .mbist_en          (bist_start),
    .done              (mbist_done),
    .fail              (mbist_fail),
    .bist_active       (bist_active),
    .bist_read_enable  (bist_read_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data),
    .bist_compare      (bist_compare),
    .bist_expect_data  (bist_expect_data),
    .bist_mismatch     (bist_mismatch)
  );

  // INPUT STAGES
  logic                        accept;
  logic [RING_LANES-1:0][7:0]  bank_entries;
  logic [RING_LANES-1:0]       bank_write;
  logic [rri_pkg::REPLY_BITS-1:0]       slice0_reply;
  logic [rri_pkg::REPLY_BITS-1:0]       slice1_reply;
  logic [2*SLICE0_LANES-1:0]   slice0_write;
  logic [2*SLICE1_LANES-1:0]   slice1_write;
  logic [2*SLICE0_LANES-1:0][7:0] slice0_entries;
  logic [2*SLICE1_LANES-1:0][7:0] slice1_entries;
  logic [2*SLICE0_LANES-1:0]   slice0_enable;
  logic [2*SLICE1_LANES-1:0]   slice1_enable;

  assign accept = settings_valid && !mbist_sync;

  for (genvar side = 0; side < 2; side++) begin : g_slice_map
    for (genvar lane = 0; lane < SLICE0_LANES; lane++) begin : g_slice0
      assign slice0_entries[side*SLICE0_LANES + lane] = bank_entries[side*LANES + lane];
      assign slice0_enable[side*SLICE0_LANES + lane] = lane_enable[side*LANES + lane];
      assign bank_write[side*LANES + lane] = slice0_write[side*SLICE0_LANES + lane];
    end
    for (genvar lane = 0; lane < SLICE1_LANES; lane++) begin : g_slice1
      assign slice1_entries[side*SLICE1_LANES + lane] = bank_entries[side*LANES + SLICE0_LANES + lane];
      assign slice1_enable[side*SLICE1_LANES + lane] = lane_enable[side*LANES + SLICE0_LANES + lane];
      assign bank_write[side*LANES + SLICE0_LANES + lane] = slice1_write[side*SLICE1_LANES + lane];
    end
  end

  stop_input #(
    .LANE_COUNT (SLICE0_LANES)
  ) u_input0 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .slice_valid  (slice0_valid),
    .slice_ready  (slice0_ready),
    .slice_data   (slice0_data),
    .accept       (accept),
    .lane_enable  (slice0_enable),
    .bank_entries (slice0_entries),
    .bank_write   (slice0_write),
    .write_data   (slice0_reply),
    .idle         (input_idle[0])
  );

  stop_input #(
    .LANE_COUNT (SLICE1_LANES)
  ) u_input1 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .slice_valid  (slice1_valid),
    .slice_ready  (slice1_ready),
    .slice_data   (slice1_data),
    .accept       (accept),
    .lane_enable  (slice1_enable),
    .bank_entries (slice1_entries),
    .bank_write   (slice1_write),
    .write_data   (slice1_reply),
    .idle         (input_idle[1])
  );

  // LANES
  logic [RING_LANES-1:0] head_valid;
  logic [RING_LANES-1:0] pop;
  logic [RING_LANES-1:0] wait_past;
  logic [RING_LANES-1:0] mark_out;
  logic [RING_LANES-1:0] mark_set;
  logic [RING_LANES-1:0] mark_clear;

  for (genvar index = 0; index < RING_LANES; index++) begin : g_lane
    localparam bit FROM_SLICE1 = (index % LANES) >= SLICE0_LANES;

    logic [rri_pkg::REPLY_BITS-1:0] head_data;

    assign bank_empty[index] = bank_entries[index] == 8'd0;

    queue_bank u_bank (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .write_enable      (bank_write[index]),
      .write_data        (FROM_SLICE1 ? slice1_reply : slice0_reply),
      .entries           (bank_entries[index]),
      .head_valid        (head_valid[index]),
      .head_data         (head_data),
      .pop               (pop[index]),
      .bist_active       (bist_active),
      .bist_read_enable  (bist_read_enable),
      .bist_write_enable (bist_write_enable),
      .bist_address      (bist_address),
      .bist_write_data   (bist_write_data),
      .bist_compare      (bist_compare),
      .bist_expect_data  (bist_expect_data),
      .bist_mismatch     (bist_mismatch[index*rri_pkg::MACROS_PER_BANK +: rri_pkg::MACROS_PER_BANK])
    );

    inject_arbiter u_arbiter (
      .clk            (clk),
      .reset          (reset),
      .stop_id        (stop_number),
      .ring_in_valid  (ring_in_valid[index]),
      .ring_in_open   (ring_in_open[index]),
      .ring_in_held   (ring_in_held[index]),
      .ring_in_owner  (ring_in_owner[index*rri_pkg::OWNER_BITS +: rri_pkg::OWNER_BITS]),
      .ring_in_data   (ring_in_data[index*rri_pkg::REPLY_BITS +: rri_pkg::REPLY_BITS]),
      .ring_out_valid (ring_out_valid[index]),
      .ring_out_open  (ring_out_open[index]),
      .ring_out_held  (ring_out_held[index]),
      .ring_out_owner (ring_out_owner[index*rri_pkg::OWNER_BITS +: rri_pkg::OWNER_BITS]),
      .ring_out_data  (ring_out_data[index*rri_pkg::REPLY_BITS +: rri_pkg::REPLY_BITS]),
      .head_valid     (head_valid[index]),
      .head_data      (head_data),
      .pop            (pop[index]),
      .wait_past      (wait_past[index]),
      .mark_out       (mark_out[index]),
      .mark_set       (mark_set[index]),
      .mark_clear     (mark_clear[index])
    );
  end

  // RESERVATION
  reservation_unit #(
    .LANE_COUNT (RING_LANES)
  ) u_reservation (
    .clk               (clk),
    .reset             (reset),
    .reservation_count (res_count),
    .head_valid        (head_valid),
    .pop               (pop),
    .mark_set          (mark_set),
    .mark_clear        (mark_clear),
    .wait_past         (wait_past),
    .mark_out          (mark_out)
  );

endmodule
