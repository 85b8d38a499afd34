`timescale 1ns/1ps

module rri_top_xprop_tb;

  localparam int LANES = rri_pkg::LANES;
  localparam int STOPS = 4;
  localparam int RESET_LATENCY = 8;

  // CLOCKS
  logic clk;
  logic rr_clk;
  logic test_clk;
  bit   clk_running;
  bit   rr_clk_running;
  bit   test_clk_running;

  initial begin
    clk = 1'b0;
    forever begin
      #455ps;
      if (clk_running)
        clk = 1'b1;
      #454ps;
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

  // DESIGN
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

  // RESULT
  int    failures;
  string first_failure;

  initial begin
    failures = 0;
    first_failure = "";
  end

  function automatic void check_failed(string message);
    if (failures == 0) begin
      first_failure = message;
      $display("XPROP FAIL %s", message);
    end
    failures++;
    $error("%s", message);
  endfunction

  // CONTROL OUTPUTS
  // Checked in the middle of every clk cycle once the logic has left reset.
  bit outputs_checked;
  bit shift_checked;

  always @(negedge clk) begin
    if (outputs_checked) begin
      if ($isunknown(slice_ready))
        check_failed($sformatf("slice ready %b unknown at %0t", slice_ready, $time));
      if ($isunknown(d2d_valid))
        check_failed($sformatf("d2d valid %b unknown at %0t", d2d_valid, $time));
      if ($isunknown(scan_out))
        check_failed($sformatf("scan_out %h unknown at %0t", scan_out, $time));
      for (int port = 0; port < 2; port++)
        for (int lane = 0; lane < LANES; lane++)
          if (d2d_valid[port][lane] === 1'b1 && $isunknown(d2d_data[port][320 * lane +: 320]))
            check_failed($sformatf("d2d%0d lane %0d reply with unknown bits at %0t", port, lane, $time));
    end
  end

  // The partition BIST results feed the top status word, so they are watched at the partition pins too.
  always @(negedge clk) begin
    if (outputs_checked) begin
      if ($isunknown({dut.u_stop0.mbist_done, dut.u_stop0.mbist_fail, dut.u_stop1.mbist_done, dut.u_stop1.mbist_fail,
                      dut.u_stop2.mbist_done, dut.u_stop2.mbist_fail, dut.u_stop3.mbist_done, dut.u_stop3.mbist_fail}))
        check_failed($sformatf("a partition's mbist_done or mbist_fail unknown at %0t", $time));
    end
  end

  // Once a reset has reached the logic, the ports behind it are quiet.
  int clk_reset_cycles;
  int rr_reset_cycles;

  initial begin
    clk_reset_cycles = 0;
    rr_reset_cycles = 0;
  end

  always @(negedge clk) begin
    clk_reset_cycles = (rst_n === 1'b1) ? 0 : clk_reset_cycles + 1;
    if (clk_reset_cycles > RESET_LATENCY && (slice_ready !== '0 || d2d_valid !== '0))
      check_failed($sformatf("ready %b or d2d valid %b not low with rst_n low for %0d cycles", slice_ready, d2d_valid,
                             clk_reset_cycles));
  end

  always @(negedge rr_clk) begin
    rr_reset_cycles = (rr_rst_n === 1'b1) ? 0 : rr_reset_cycles + 1;
    if (rr_reset_cycles > RESET_LATENCY + 1 && rr_out_valid !== 1'b0)
      check_failed($sformatf("rr_out_valid %b with rr_rst_n low for %0d cycles", rr_out_valid, rr_reset_cycles));
  end

  always @(negedge rr_clk) begin
    if (outputs_checked) begin
      if ($isunknown(rr_out_valid))
        check_failed($sformatf("rr_out_valid unknown at %0t", $time));
      if (rr_out_valid === 1'b1 && $isunknown(rr_out_data))
        check_failed($sformatf("rr_out_data %h unknown in a frame at %0t", rr_out_data, $time));
    end
  end

  // SHIFT PHASES
  always @(test_clk or dut.u_shift_clock_gen.shift_clk) begin
    if (shift_checked && $isunknown(dut.u_shift_clock_gen.shift_clk))
      check_failed($sformatf("shift clock phases %b unknown at %0t", dut.u_shift_clock_gen.shift_clk, $time));
  end

  // STIMULUS
  // Data inputs are unknown whenever their valid is low, so an unknown can only reach a control output
  // through the design.
  task automatic idle_inputs();
    slice_valid = '0;
    slice_data = 'x;
    d2d_credit = '0;
    rr_in_valid = 1'b0;
    rr_in_data = 'x;
  endtask

  task automatic send_frame(input logic [15:0] beat0, input logic [31:0] value);
    @(negedge rr_clk);
    rr_in_valid = 1'b1;
    rr_in_data = beat0;
    @(negedge rr_clk);
    rr_in_data = value[15:0];
    @(negedge rr_clk);
    rr_in_data = value[31:16];
    @(negedge rr_clk);
    rr_in_valid = 1'b0;
    rr_in_data = 'x;
  endtask

  initial begin
    int shift_edges;
    outputs_checked = 0;
    shift_checked = 0;
    clk_running = 0;
    rr_clk_running = 0;
    test_clk_running = 0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;
    rst_n = 1'b0;
    rr_rst_n = 1'b0;
    idle_inputs();

    // the generator is cleared by test_mode alone, before any clock has run
    #2ns;
    shift_checked = 1;
    #3ns;
    clk_running = 1;
    rr_clk_running = 1;

    // both resets at their shortest, from an unknown start
    fork
      begin
        repeat (16) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge rr_clk);
        @(negedge rr_clk);
        rr_rst_n = 1'b1;
      end
    join
    repeat (RESET_LATENCY) @(posedge clk);
    repeat (RESET_LATENCY) @(posedge rr_clk);
    outputs_checked = 1;

    // register frames with unknown data between them
    send_frame(16'h0000, 32'h0);
    send_frame(16'h8003, 32'h1234_5678);
    send_frame(16'h1001, 32'h0);
    send_frame(16'h9002, 32'hFFFF_FFFE);
    repeat (30) @(posedge rr_clk);

    // a short burst of replies, with credits returned
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk);
      idle_inputs();
      for (int slice = 0; slice < 8; slice++)
        if ((cycle + slice) % 3 == 0) begin
          slice_valid[slice] = 1'b1;
          slice_data[slice] = {cycle[27:0], slice[2:0], cycle[0], {288{cycle[1]}}};
        end
      for (int port = 0; port < 2; port++)
        d2d_credit[port] = d2d_valid[port];
    end
    @(negedge clk);
    idle_inputs();
    repeat (100) begin
      @(negedge clk);
      for (int port = 0; port < 2; port++)
        d2d_credit[port] = d2d_valid[port];
    end
    @(negedge clk);
    d2d_credit = '0;

    // BIST started and stopped again
    mbist_en = 1'b1;
    repeat (300) @(posedge clk);
    mbist_en = 1'b0;
    repeat (100) @(posedge clk);

    // both resets again, held long enough to watch the ports while the logic is in reset
    @(negedge clk);
    rst_n = 1'b0;
    rr_rst_n = 1'b0;
    repeat (24) @(posedge rr_clk);
    @(negedge rr_clk);
    rst_n = 1'b1;
    rr_rst_n = 1'b1;
    repeat (RESET_LATENCY) @(posedge rr_clk);
    send_frame(16'h0000, 32'h0);
    repeat (20) @(posedge rr_clk);

    // shift entry with every clock stopped low
    @(negedge clk);
    clk_running = 0;
    @(negedge rr_clk);
    rr_clk_running = 0;
    outputs_checked = 0;
    #10ns;
    test_mode = 1'b1;
    #5ns;
    scan_en = 1'b1;
    #5ns;
    test_clk_running = 1;
    shift_edges = 0;
    while (shift_edges < 40) begin
      @(posedge test_clk);
      shift_edges++;
      scan_in = {$random, $random};
      if ($isunknown(scan_out))
        check_failed($sformatf("scan_out %h unknown in shift at %0t", scan_out, $time));
    end
    @(negedge test_clk);
    test_clk_running = 0;
    #5ns;
    scan_en = 1'b0;
    #5ns;
    test_mode = 1'b0;
    #10ns;

    if (failures == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL %s (%0d failed checks)", first_failure, failures);
    $finish;
  end

  // WATCHDOG
  initial begin
    #100us;
    check_failed("watchdog");
    $finish;
  end

endmodule
