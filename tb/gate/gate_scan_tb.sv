`timescale 1ns/1ps

module gate_scan_tb;

`ifdef GATESIM_PARTITION
  localparam int CHAINS = 8;
  localparam int PHASES = 1;
`else
  localparam int CHAINS = 32;
  localparam int PHASES = 4;
`endif
  localparam int MAX_LENGTH = 4096;
  localparam int MARGIN = 128;              // shifts past the longest chain

  // CLOCKS AND TEST PORTS
  logic              clk;
  logic              rr_clk;
  logic              test_clk;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire  [PHASES-1:0] phase_clk;
  wire  [3:0]        stop_clk;
  wire  [3:0]        stop_rr_clk;
  wire  [4:0]        group_root;

`ifdef GATESIM_PARTITION
  // The partition is shifted by its own clock pins, as one phase of the top would.
  rri_stop dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .rr_clk         (rr_clk),
    .rr_rst_n       (1'b1),
    .rr_in_valid    (1'b0),
    .rr_in_data     (16'd0),
    .rr_out_valid   (),
    .rr_out_data    (),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_en       (1'b0),
    .mbist_done     (),
    .mbist_fail     (),
    .stop_id        (2'd1),
    .slice0_valid   (1'b0),
    .slice0_ready   (),
    .slice0_data    (320'd0),
    .slice1_valid   (1'b0),
    .slice1_ready   (),
    .slice1_data    (320'd0),
    .ring_in_data   (2560'd0),
    .ring_in_valid  (8'd0),
    .ring_in_open   (8'd0),
    .ring_in_held   (8'd0),
    .ring_in_owner  (16'd0),
    .ring_out_data  (),
    .ring_out_valid (),
    .ring_out_open  (),
    .ring_out_held  (),
    .ring_out_owner ()
  );

  assign phase_clk[0] = clk;
  assign stop_clk = {3'd0, clk};
  assign stop_rr_clk = {3'd0, rr_clk};
  assign group_root = '0;
`else
  rri_top dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .slice0_valid (1'b0),
    .slice0_ready (),
    .slice0_data  (320'd0),
    .slice1_valid (1'b0),
    .slice1_ready (),
    .slice1_data  (320'd0),
    .slice2_valid (1'b0),
    .slice2_ready (),
    .slice2_data  (320'd0),
    .slice3_valid (1'b0),
    .slice3_ready (),
    .slice3_data  (320'd0),
    .slice4_valid (1'b0),
    .slice4_ready (),
    .slice4_data  (320'd0),
    .slice5_valid (1'b0),
    .slice5_ready (),
    .slice5_data  (320'd0),
    .slice6_valid (1'b0),
    .slice6_ready (),
    .slice6_data  (320'd0),
    .slice7_valid (1'b0),
    .slice7_ready (),
    .slice7_data  (320'd0),
    .d2d0_valid   (),
    .d2d0_data    (),
    .d2d0_credit  ('0),
    .d2d1_valid   (),
    .d2d1_data    (),
    .d2d1_credit  ('0),
    .rr_clk       (rr_clk),
    .rr_rst_n     (1'b1),
    .rr_in_valid  (1'b0),
    .rr_in_data   (16'd0),
    .rr_out_valid (),
    .rr_out_data  (),
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mbist_en     (1'b0)
  );

  // The phase gates and partition pins are read by their instance names in the netlist.
  assign phase_clk[0] = dut.\u_shift_clock_gen.g_phase[0].u_clock_gate.u_icg .GCLK;
  assign phase_clk[1] = dut.\u_shift_clock_gen.g_phase[1].u_clock_gate.u_icg .GCLK;
  assign phase_clk[2] = dut.\u_shift_clock_gen.g_phase[2].u_clock_gate.u_icg .GCLK;
  assign phase_clk[3] = dut.\u_shift_clock_gen.g_phase[3].u_clock_gate.u_icg .GCLK;
  assign stop_clk = {dut.u_stop3.clk, dut.u_stop2.clk, dut.u_stop1.clk, dut.u_stop0.clk};
  assign stop_rr_clk = {dut.u_stop3.rr_clk, dut.u_stop2.rr_clk, dut.u_stop1.rr_clk, dut.u_stop0.rr_clk};

  // The top group roots are found in the netlist by the script that runs this bench.
`include "group_roots.svh"
`endif

  // EXPECTED CHAINS
  int   expected_length[CHAINS];
  int   errors;
  int   shifts;
  logic pattern[2][CHAINS][MAX_LENGTH];
  logic observed[2][CHAINS][MAX_LENGTH];
  logic [31:0] generator[CHAINS];

  task automatic fail(string message);
    errors++;
    $error("%s", message);
  endtask

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int length;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    for (int c = 0; c < CHAINS; c++)
      expected_length[c] = 0;
    while ($fscanf(file, "%d %d", chain, length) == 2) begin
      if (chain < 0 || chain >= CHAINS || length < 1 || length + MARGIN > MAX_LENGTH)
        $fatal(1, "%s: chain %0d of length %0d is out of range", path, chain, length);
      expected_length[chain] = length;
    end
    $fclose(file);
    shifts = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (expected_length[c] == 0)
        $fatal(1, "%s gives no length for chain %0d", path, c);
      if (expected_length[c] > shifts)
        shifts = expected_length[c];
    end
    shifts += MARGIN;
  endtask

  // PATTERN
  function automatic logic next_bit(int chain);
    logic [31:0] state;
    state = generator[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    generator[chain] = state;
    return state[0];
  endfunction

  // MODE CHANGES
  // test_mode and scan_en may change only with every clock root at rest low, so
  // the roots are checked just before and just after each change.
  int mode_changes;
  int roots_high;

  task automatic check_roots(string moment);
    if (phase_clk !== '0 || stop_clk !== '0 || stop_rr_clk !== '0 || group_root !== '0) begin
      roots_high++;
      fail($sformatf("%t: %s a mode change, phases %b, partition clk %b, rr_clk %b, group roots %b", $realtime, moment,
                     phase_clk, stop_clk, stop_rr_clk, group_root));
    end
  endtask

  task automatic set_mode(logic test_mode_value, logic scan_en_value);
    check_roots("before");
    test_mode = test_mode_value;
    scan_en = scan_en_value;
    mode_changes++;
    #10ps;
    check_roots("after");
  endtask

  // SHIFT
  // Each chain moves on its own phase. Its input is set and its output read half a
  // test_clk period ahead of that phase's edge.
  task automatic shift(int load);
    for (int c = 0; c < CHAINS; c++)
      generator[c] = 32'h9E37_79B9 ^ (32'(load) << 24) ^ 32'(c * 7919 + 1);
`ifdef GATESIM_PARTITION
    for (int index = 0; index < shifts; index++) begin
      for (int c = 0; c < CHAINS; c++) begin
        observed[load][c][index] = scan_out[c];
        pattern[load][c][index] = next_bit(c);
        scan_in[c] = pattern[load][c][index];
      end
      #2.5ns;
      clk = 1'b1;
      rr_clk = 1'b1;
      #2.5ns;
      clk = 1'b0;
      rr_clk = 1'b0;
    end
`else
    for (int edge_number = 0; edge_number < PHASES * shifts; edge_number++) begin
      int phase;
      int index;
      phase = edge_number % PHASES;
      index = edge_number / PHASES;
      for (int c = 8 * phase; c < 8 * phase + 8; c++) begin
        observed[load][c][index] = scan_out[c];
        pattern[load][c][index] = next_bit(c);
        scan_in[c] = pattern[load][c][index];
      end
      #625ps;
      test_clk = 1'b1;
      #625ps;
      test_clk = 1'b0;
    end
`endif
    scan_in = '0;
    #5ns;
  endtask

  // CAPTURE
  // One at-speed pulse of clk and then of rr_clk, with test_clk at rest, must
  // reach every partition clock pin exactly once.
  int capture_edges[2][4];
  bit capturing;

  for (genvar k = 0; k < 4; k++) begin : g_capture_edges
    always @(posedge stop_clk[k])
      if (capturing)
        capture_edges[0][k]++;
    always @(posedge stop_rr_clk[k])
      if (capturing)
        capture_edges[1][k]++;
  end

  task automatic capture();
    #5ns;
    if (scan_out !== '0)
      fail($sformatf("scan_out %h with scan_en low", scan_out));
    capture_edges = '{default: 0};
    capturing = 1'b1;
    clk = 1'b1;
    #0.5ns;
    clk = 1'b0;
    #4.5ns;
    rr_clk = 1'b1;
    #5ns;
    rr_clk = 1'b0;
    #5ns;
    capturing = 1'b0;
    for (int k = 0; k < PHASES; k++)
      if (capture_edges[0][k] != 1 || capture_edges[1][k] != 1)
        fail($sformatf("capture gave partition %0d %0d clk and %0d rr_clk edges", k, capture_edges[0][k],
                       capture_edges[1][k]));
    if (scan_out !== '0)
      fail($sformatf("scan_out %h with scan_en low after capture", scan_out));
  endtask

  // CHECKS
  // The flush gives the shift count after which the input pattern comes out, and
  // whether it comes out inverted. Every chain is tried first at its stitched
  // length, and searched only when that fails.
  function automatic bit lag_matches(int load, int chain, int lag, logic invert, int last);
    for (int index = lag; index < last; index++)
      if (observed[load][chain][index] !== (pattern[load][chain][index - lag] ^ invert))
        return 0;
    return 1;
  endfunction

  function automatic int find_lag(int load, int chain, output logic invert);
    for (int lag = 1; lag + 16 <= shifts; lag++)
      for (int polarity = 0; polarity < 2; polarity++)
        if (lag_matches(load, chain, lag, 1'(polarity), shifts)) begin
          invert = 1'(polarity);
          return lag;
        end
    invert = 1'b0;
    return -1;
  endfunction

  task automatic check_chain(int chain);
    int length;
    int found;
    int unknown;
    int corrupted;
    int unloaded;
    logic invert;
    logic expected_invert;
    length = expected_length[chain];
    expected_invert = 1'(length % 2);

    // length and polarity
    if (lag_matches(0, chain, length, expected_invert, shifts)) begin
      found = length;
      invert = expected_invert;
    end else begin
      found = find_lag(0, chain, invert);
    end
    if (found != length || invert != expected_invert) begin
      if (found < 0)
        fail($sformatf("chain %0d: the flush pattern never comes out, stitched length %0d", chain, length));
      else
        fail($sformatf("chain %0d: flush gives length %0d %s, stitched length %0d %s", chain, found,
                       invert ? "inverting" : "non-inverting", length,
                       expected_invert ? "inverting" : "non-inverting"));
      return;
    end

    // captured bits
    // The flops start unknown, so the count of unknown outputs ahead of the flush
    // pattern shows that the simulator did not preset them.
    unloaded = 0;
    for (int index = 0; index < length; index++)
      if ($isunknown(observed[0][chain][index]))
        unloaded++;
    // An unknown captured bit is only listed here. The driver masks those of
    // flops loaded from macro read data, as a tester does, and fails on the rest.
    unknown = 0;
    for (int index = 0; index < length; index++)
      if ($isunknown(observed[1][chain][index])) begin
        $display("unknown capture: chain %0d shift %0d", chain, index);
        unknown++;
      end

    // second pattern
    corrupted = -1;
    for (int index = length; index < shifts && corrupted < 0; index++)
      if (observed[1][chain][index] !== (pattern[1][chain][index - length] ^ expected_invert))
        corrupted = index - length;
    if (corrupted >= 0)
      fail($sformatf("chain %0d: second pattern bit %0d comes out as %b", chain, corrupted,
                     observed[1][chain][corrupted + length]));

    $display("chain %2d: length %4d, %s, %0d unknown before the flush, %0d after capture, second pattern %s",
             chain, length, expected_invert ? "inverting" : "non-inverting", unloaded, unknown,
             corrupted < 0 ? "intact" : "corrupted");
  endtask

  // SEQUENCE
  initial begin
    clk = 1'b0;
    rr_clk = 1'b0;
    test_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    capturing = 1'b0;
    mode_changes = 0;
    roots_high = 0;
    read_chains();
    $display("gate_scan_tb: %0d chains, %0d shifts a load", CHAINS, shifts);

    #20ns;
    set_mode(1'b1, 1'b0);
    #5ns;
    set_mode(1'b1, 1'b1);
    #5ns;
    shift(0);
    set_mode(1'b1, 1'b0);
    capture();
    set_mode(1'b1, 1'b1);
    #5ns;
    shift(1);
    set_mode(1'b1, 1'b0);
    #5ns;
    set_mode(1'b0, 1'b0);
    #5ns;

    for (int c = 0; c < CHAINS; c++)
      check_chain(c);
    $display("mode changes: %0d, with a clock root high before or after: %0d", mode_changes, roots_high);
    if (errors == 0)
      $display("GATESIM SCAN PASS");
    else
      $display("GATESIM SCAN FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
