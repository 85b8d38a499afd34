`timescale 1ns/1ps

module rri_reference_model #(
  parameter int LANES = 4,
  parameter int CREDITS = 16,
  parameter int RESET_LATENCY = 8        // clk cycles a port may keep working after rst_n or mbist_en rises
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        mbist_en,
  input  logic [7:0]                  slice_valid,
  input  logic [7:0]                  slice_ready,
  input  logic [7:0][319:0]           slice_data,
  input  logic [1:0][LANES-1:0]       d2d_valid,
  input  logic [1:0][LANES*320-1:0]   d2d_data,
  input  logic [1:0][LANES-1:0]       d2d_credit
);

  import rri_tb_pkg::*;

  localparam int NODES = 5;
  localparam int STOPS = 4;

  // CONTROL FROM THE TESTS
  bit checking;                       // set once the first reset has acted
  bit order_check;                    // replies of one slice leave one lane in order
  bit lane_check;                     // replies leave only enabled lanes
  int lane_check_from;                // first accept cycle that lane_check covers
  logic [31:0] lane_check_value [STOPS];
  bit window_open;

  // SCOREBOARD
  logic [319:0] expected [int unsigned];
  int           accept_cycle [int unsigned];
  logic [319:0] lost [int unsigned];
  bit           tracked [int unsigned];
  int           tracked_last_cycle [2];
  int unsigned  last_sequence [8][2][LANES];
  bit           sequence_seen [8][2][LANES];

  // COUNTS
  int cycle;
  int accepted;
  int delivered [2];
  int delivered_stop [STOPS];
  int delivered_stop_half [STOPS][2];
  int delivered_stop_lane [STOPS][2][LANES];
  int delivered_lane [2][LANES];
  int window_cycles;
  int window_replies [2];
  int window_full_cycles [2];
  int window_lane_cycles [2][LANES];
  int reset_cycles;
  int mbist_cycles;
  int available [2][LANES];

  // REGISTERS
  logic [31:0] register_file [NODES][4];

  initial begin
    checking = 0;
    order_check = 0;
    lane_check = 0;
    lane_check_from = 0;
    window_open = 0;
    tracked_last_cycle[0] = 0;
    tracked_last_cycle[1] = 0;
    cycle = 0;
    accepted = 0;
    reset_cycles = 0;
    mbist_cycles = 0;
    for (int stop = 0; stop < STOPS; stop++)
      lane_check_value[stop] = '1;
    clear_counts();
    clear_order();
    reset_credits();
    reset_registers();
  end

  function automatic void clear_counts();
    for (int direction = 0; direction < 2; direction++) begin
      delivered[direction] = 0;
      window_replies[direction] = 0;
      window_full_cycles[direction] = 0;
      for (int lane = 0; lane < LANES; lane++)
        window_lane_cycles[direction][lane] = 0;
      for (int lane = 0; lane < LANES; lane++)
        delivered_lane[direction][lane] = 0;
    end
    for (int stop = 0; stop < STOPS; stop++) begin
      delivered_stop[stop] = 0;
      delivered_stop_half[stop][0] = 0;
      delivered_stop_half[stop][1] = 0;
      for (int direction = 0; direction < 2; direction++)
        for (int lane = 0; lane < LANES; lane++)
          delivered_stop_lane[stop][direction][lane] = 0;
    end
    window_cycles = 0;
  endfunction

  function automatic void clear_order();
    for (int slice = 0; slice < 8; slice++)
      for (int direction = 0; direction < 2; direction++)
        for (int lane = 0; lane < LANES; lane++) begin
          last_sequence[slice][direction][lane] = 0;
          sequence_seen[slice][direction][lane] = 0;
        end
  endfunction

  function automatic void reset_credits();
    for (int direction = 0; direction < 2; direction++)
      for (int lane = 0; lane < LANES; lane++)
        available[direction][lane] = CREDITS;
  endfunction

  function automatic int pending();
    return expected.size();
  endfunction

  function automatic int pending_direction(int direction);
    int count;
    count = 0;
    foreach (expected[header])
      if (header[0] == direction[0])
        count++;
    return count;
  endfunction

  // Marks every reply still expected in one direction, so a test can time how long the set takes to leave.
  function automatic int track_pending(int direction);
    int count;
    count = 0;
    foreach (expected[header])
      if (header[0] == direction[0]) begin
        tracked[header] = 1;
        count++;
      end
    tracked_last_cycle[direction] = cycle;
    return count;
  endfunction

  function automatic int tracked_remaining(int direction);
    int count;
    count = 0;
    foreach (tracked[header])
      if (header[0] == direction[0])
        count++;
    return count;
  endfunction

  function automatic void report_pending(string where);
    int shown;
    shown = 0;
    foreach (expected[header]) begin
      if (shown < 4)
        $display("  pending reply slice %0d sequence %0d direction %0d accepted at cycle %0d", header_slice(header),
                 header_sequence(header), header[0], accept_cycle[header]);
      shown++;
    end
    if (expected.size() > 0)
      check_failed($sformatf("%s: %0d accepted replies never left a D2D port (first shown above)", where,
                             expected.size()));
  endfunction

  // SLICE TRANSFERS
  function automatic void take_transfer(int slice, logic [319:0] reply);
    int unsigned header;
    header = reply[319:288];
    if (expected.exists(header) || lost.exists(header))
      check_failed($sformatf("slice %0d sent header %08h twice (bench fault)", slice, header));
    if (rst_n !== 1'b1) begin
      lost[header] = reply;
    end else begin
      expected[header] = reply;
      accept_cycle[header] = cycle;
      accepted++;
    end
  endfunction

  // D2D DELIVERIES
  function automatic void take_delivery(int direction, int lane, logic [319:0] reply);
    int unsigned header;
    int slice;
    int stop;
    header = reply[319:288];
    slice = header_slice(header);
    stop = slice / 2;

    if ($isunknown(reply)) begin
      check_failed($sformatf("d2d%0d lane %0d cycle %0d: reply with unknown bits", direction, lane, cycle));
      return;
    end
    if (reply[rri_pkg::DIRECTION_BIT] != direction[0])
      check_failed($sformatf("d2d%0d lane %0d cycle %0d: reply %08h has direction bit %0d", direction, lane, cycle,
                             header, reply[rri_pkg::DIRECTION_BIT]));

    if (expected.exists(header)) begin
      if (expected[header] !== reply)
        check_failed($sformatf("d2d%0d lane %0d cycle %0d: reply %08h corrupted (payload %0s, ECC %0s)", direction,
                               lane, cycle, header, expected[header][255:0] === reply[255:0] ? "equal" : "differs",
                               expected[header][287:256] === reply[287:256] ? "equal" : "differs"));
      if (lane_check && accept_cycle[header] >= lane_check_from
          && !lane_check_value[stop][direction * LANES + lane])
        check_failed($sformatf("d2d%0d lane %0d cycle %0d: reply %08h of slice %0d accepted at cycle %0d left a lane that its stop has disabled",
                               direction, lane, cycle, header, slice, accept_cycle[header]));
      if (((lane_check && accept_cycle[header] >= lane_check_from) || order_check)
          && (lane < first_lane(slice % 2, LANES) || lane > last_lane(slice % 2, LANES)))
        check_failed($sformatf("d2d%0d lane %0d cycle %0d: reply %08h of slice %0d left a lane outside the slice's lanes",
                               direction, lane, cycle, header, slice));
      if (order_check) begin
        if (sequence_seen[slice][direction][lane] && header_sequence(header) <= last_sequence[slice][direction][lane])
          check_failed($sformatf("d2d%0d lane %0d cycle %0d: slice %0d sequence %0d after sequence %0d in one lane",
                                 direction, lane, cycle, slice, header_sequence(header),
                                 last_sequence[slice][direction][lane]));
        sequence_seen[slice][direction][lane] = 1;
        last_sequence[slice][direction][lane] = header_sequence(header);
      end
      expected.delete(header);
      accept_cycle.delete(header);
      if (tracked.exists(header)) begin
        tracked.delete(header);
        tracked_last_cycle[direction] = cycle;
      end
      delivered[direction]++;
      delivered_lane[direction][lane]++;
      delivered_stop[stop]++;
      delivered_stop_half[stop][slice % 2]++;
      delivered_stop_lane[stop][direction][lane]++;
    end else if (lost.exists(header)) begin
      if (lost[header] !== reply)
        check_failed($sformatf("d2d%0d lane %0d cycle %0d: reply %08h corrupted", direction, lane, cycle, header));
      lost.delete(header);
    end else begin
      check_failed($sformatf("d2d%0d lane %0d cycle %0d: reply %08h was never accepted, has left already or was lost in the last rst_n",
                             direction, lane, cycle, header));
    end
  endfunction

  // PORT MONITOR
  // The bench drives inputs at the falling edge and reads outputs there, so slice transfers and credits are
  // taken at the rising edge from the ready value seen half a cycle before.
  logic [7:0] ready_seen;

  initial
    ready_seen = '0;

  always @(negedge rst_n) begin
    foreach (expected[header])
      lost[header] = expected[header];
    expected.delete();
    accept_cycle.delete();
    tracked.delete();
    clear_order();
  end

  always @(posedge rst_n)
    lost.delete();

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n !== 1'b1)
      reset_credits();
    reset_cycles = (rst_n === 1'b1) ? 0 : reset_cycles + 1;
    mbist_cycles = (mbist_en === 1'b1) ? mbist_cycles + 1 : 0;
    if (checking) begin
      for (int slice = 0; slice < 8; slice++)
        if (slice_valid[slice] === 1'b1 && ready_seen[slice] === 1'b1) begin
          if (reset_cycles > RESET_LATENCY)
            check_failed($sformatf("slice%0d took a reply with rst_n low for %0d cycles, cycle %0d", slice,
                                   reset_cycles, cycle));
          if (mbist_cycles > RESET_LATENCY)
            check_failed($sformatf("slice%0d took a reply with mbist_en high, cycle %0d", slice, cycle));
          take_transfer(slice, slice_data[slice]);
        end
      for (int direction = 0; direction < 2; direction++)
        for (int lane = 0; lane < LANES; lane++)
          if (rst_n === 1'b1 && d2d_credit[direction][lane] === 1'b1) begin
            available[direction][lane]++;
            if (available[direction][lane] > CREDITS)
              check_failed($sformatf("d2d%0d lane %0d: receiver returned more credits than it granted, cycle %0d",
                                     direction, lane, cycle));
          end
    end
  end

  always @(negedge clk) begin
    ready_seen = slice_ready;
    if (checking) begin
      for (int slice = 0; slice < 8; slice++)
        if (rst_n === 1'b1 && reset_cycles == 0 && $isunknown(slice_ready[slice]))
          check_failed($sformatf("slice%0d_ready unknown, cycle %0d", slice, cycle));

      for (int direction = 0; direction < 2; direction++) begin
        int count;
        count = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (d2d_valid[direction][lane] === 1'b1 && reset_cycles > RESET_LATENCY)
            check_failed($sformatf("d2d%0d lane %0d valid with rst_n low for %0d cycles, cycle %0d", direction, lane,
                                   reset_cycles, cycle));
          if (d2d_valid[direction][lane] === 1'b1) begin
            if (rst_n === 1'b1) begin
              if (available[direction][lane] == 0)
                check_failed($sformatf("d2d%0d lane %0d: reply sent with no credit left, cycle %0d", direction, lane,
                                       cycle));
              available[direction][lane]--;
            end
            take_delivery(direction, lane, d2d_data[direction][320 * lane +: 320]);
            count++;
            if (window_open)
              window_lane_cycles[direction][lane]++;
          end else if (rst_n === 1'b1 && reset_cycles == 0 && d2d_valid[direction][lane] !== 1'b0) begin
            check_failed($sformatf("d2d%0d_valid[%0d] unknown, cycle %0d", direction, lane, cycle));
          end
        end
        if (window_open) begin
          window_replies[direction] += count;
          if (count == LANES)
            window_full_cycles[direction]++;
        end
      end
      if (window_open)
        window_cycles++;
    end
  end

  // REGISTER MODEL
  function automatic logic [31:0] register_reset_value(int node, int address);
    if (node == 0) begin
      case (address)
        0: return 32'h5249_0000 | 32'(LANES);
        default: return '0;
      endcase
    end
    case (address)
      0: return (32'(LANES) << 8) | 32'(node - 1);
      1: return 32'd32;
      2: return (32'd1 << (2 * LANES)) - 1;
      default: return '0;
    endcase
  endfunction

  function automatic void reset_registers();
    for (int node = 0; node < NODES; node++)
      for (int address = 0; address < 4; address++)
        register_file[node][address] = register_reset_value(node, address);
  endfunction

  // Status words change with the hardware, so tests check them on their own.
  function automatic bit register_is_static(int node, int address);
    if (node >= NODES || address > 3)
      return 1;
    if (node == 0)
      return address == 0 || address == 3;
    return address != 3;
  endfunction

  function automatic logic [31:0] register_expected(int node, int address);
    if (node >= NODES || address > 3)
      return '0;
    return register_file[node][address];
  endfunction

  function automatic void register_write(int node, int address, logic [31:0] data);
    if (node >= NODES || address > 3)
      return;
    if (node == 0) begin
      if (address == 3)
        register_file[0][3] = data;
      return;
    end
    case (address)
      1: register_file[node][1] = {24'd0, data[7:0]};
      2: if (lane_enable_allowed(data, LANES))
           register_file[node][2] = data & ((32'd1 << (2 * LANES)) - 1);
      default: ;
    endcase
  endfunction

  // BIST EXPECTATION
  function automatic bit text_contains(string text, string part);
    if (part.len() == 0)
      return 0;
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // Engine k < 4 is the BIST of u_stopk, engine 4 the top's over both overflow queues. The macro model
  // plants its fault wherever the text is part of the instance path, so every macro path is tried.
  function automatic bit engine_fails(int engine, string fault_text);
    string path;
    if (fault_text.len() == 0)
      return 0;
    if (engine < STOPS) begin
      for (int lane = 0; lane < 2 * LANES; lane++)
        for (int macro = 0; macro < 5; macro++) begin
          path = $sformatf("rri_top_tb.dut.u_stop%0d.g_lane[%0d].u_bank.g_macro[%0d].u_sram.u_macro", engine, lane,
                           macro);
          if (text_contains(path, fault_text))
            return 1;
        end
      return 0;
    end
    for (int queue = 0; queue < 2; queue++)
      for (int macro = 0; macro < 5; macro++) begin
        path = $sformatf("rri_top_tb.dut.u_overflow%0d.g_macro[%0d].u_sram.u_macro", queue, macro);
        if (text_contains(path, fault_text))
          return 1;
      end
    return 0;
  endfunction

  function automatic logic [31:0] expected_mbist_register(string fault_text);
    logic [31:0] value;
    value = 32'd1;
    for (int engine = 0; engine < 5; engine++)
      if (engine_fails(engine, fault_text)) begin
        value[1] = 1'b1;
        value[2 + engine] = 1'b1;
      end
    return value;
  endfunction

  function automatic logic [31:0] expected_stop_status(int stop, string fault_text, bit bist_done);
    logic [31:0] value;
    value = 32'd1;
    if (bist_done) begin
      value[1] = 1'b1;
      value[2] = engine_fails(stop, fault_text);
    end
    return value;
  endfunction

endmodule
