`timescale 1ns/1ps

module rr_crossing_tb;

  import rri_tb_pkg::*;

  localparam int SETTING_BITS = 16;
  localparam int STATUS_BITS = 23;
  localparam realtime CLK_PERIOD = 0.908ns;
  localparam realtime RR_PERIOD = 10ns;
  localparam int CLK_RESET_CYCLES = 30;
  localparam int RR_RESET_CYCLES = 8;
  localparam int CLK_POINTS = 640;
  localparam realtime CLK_POINT_STEP = 0.125ns;  // the points span eight rr_clk cycles, longer than a round
  localparam int RR_POINTS = 160;
  localparam int ROUND_WAIT = 40;              // rr_clk cycles for a new status word to reach rr_status

  // CLOCKS
  // rr_clk starts a third of a period late, and the two periods drift by 12 ps a rr_clk cycle.
  logic clk;
  logic rr_clk;

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2);
      clk = !clk;
    end
  end

  initial begin
    rr_clk = 1'b0;
    #3.3ns;
    forever begin
      #(RR_PERIOD / 2);
      rr_clk = !rr_clk;
    end
  end

  // DESIGN
  logic                    rr_reset;
  logic                    reset;
  logic [SETTING_BITS-1:0] rr_settings;
  logic [STATUS_BITS-1:0]  rr_status;
  logic [SETTING_BITS-1:0] settings;
  logic                    settings_valid;
  logic [STATUS_BITS-1:0]  status;

  rr_crossing #(
    .SETTING_BITS  (SETTING_BITS),
    .STATUS_BITS   (STATUS_BITS),
    .SETTING_RESET ('0)
  ) u_crossing (
    .rr_clk         (rr_clk),
    .rr_reset       (rr_reset),
    .rr_settings    (rr_settings),
    .rr_status      (rr_status),
    .clk            (clk),
    .reset          (reset),
    .settings       (settings),
    .settings_valid (settings_valid),
    .status         (status)
  );

  // LOAD TIMING
  // The monitor reads three internals of the crossing: status_hold, the clk word that rr_status loads,
  // and request and acknowledge_sync, which are both high before the rr_clk edge that loads it.
  string   point_name;
  realtime hold_changed_at;
  realtime loaded_at;
  realtime closest;
  int      loads;

  initial begin
    point_name = "start";
    hold_changed_at = -1us;
    loaded_at = -1us;
    closest = 1us;
    loads = 0;
  end

  always @(u_crossing.status_hold) begin
    hold_changed_at = $realtime;
    if (hold_changed_at - loaded_at < closest)
      closest = hold_changed_at - loaded_at;
    if (hold_changed_at - loaded_at < CLK_PERIOD)
      check_failed($sformatf("crossing: status_hold changed %0.3f ns after an rr_clk edge that loaded it, %s",
                             hold_changed_at - loaded_at, point_name));
  end

  always @(posedge rr_clk) begin
    if (rr_reset === 1'b0 && u_crossing.request === 1'b1 && u_crossing.acknowledge_sync === 1'b1) begin
      loaded_at = $realtime;
      loads++;
      if (loaded_at - hold_changed_at < closest)
        closest = loaded_at - hold_changed_at;
      if (loaded_at - hold_changed_at < CLK_PERIOD)
        check_failed($sformatf("crossing: rr_clk loaded status_hold %0.3f ns after it changed, %s",
                               loaded_at - hold_changed_at, point_name));
    end
  end

  // STEPS
  int unsigned random_state;

  function automatic logic [STATUS_BITS-1:0] new_status();
    random_state = next_state(random_state);
    return STATUS_BITS'(random_state) | STATUS_BITS'(1);
  endfunction

  // A word given during a reset must reach rr_status within a few rounds after it, so rounds go on.
  task automatic expect_status(input string where);
    int waited;
    waited = 0;
    while (rr_status !== status && waited < ROUND_WAIT) begin
      @(posedge rr_clk);
      waited++;
    end
    if (rr_status !== status)
      check_failed($sformatf("crossing: rr_status %06h still differs from status %06h %0d rr_clk cycles after %s",
                             rr_status, status, ROUND_WAIT, where));
  endtask

  // The clk reset starts at a swept time after the rr_clk edge that raises a request, and the old word is
  // still in status_hold when it starts.
  task automatic clk_reset_point(input int point);
    point_name = $sformatf("clk reset at point %0d", point);
    @(posedge u_crossing.request);
    #(point * CLK_POINT_STEP);
    @(negedge clk);
    reset = 1'b1;
    status = new_status();
    repeat (CLK_RESET_CYCLES)
      @(negedge clk);
    reset = 1'b0;
    expect_status(point_name);
  endtask

  task automatic rr_reset_point(input int point);
    point_name = $sformatf("rr_clk reset at point %0d", point);
    @(posedge u_crossing.request);
    repeat (point % 8)
      @(posedge rr_clk);
    @(negedge rr_clk);
    rr_reset = 1'b1;
    @(negedge clk);
    status = new_status();
    repeat (RR_RESET_CYCLES)
      @(negedge rr_clk);
    rr_reset = 1'b0;
    expect_status(point_name);
  endtask

  // RUN
  initial begin
    random_state = seed_state(1, 7);
    reset = 1'b1;
    rr_reset = 1'b1;
    rr_settings = 16'h5A0F;
    status = '0;
    repeat (RR_RESET_CYCLES)
      @(negedge rr_clk);
    rr_reset = 1'b0;
    @(negedge clk);
    reset = 1'b0;
    status = new_status();
    expect_status("power-up");

    for (int point = 0; point < CLK_POINTS; point++)
      clk_reset_point(point);
    for (int point = 0; point < RR_POINTS; point++)
      rr_reset_point(point);

    $display("crossing: %0d clk resets and %0d rr_clk resets, %0d status loads, closest change %0.3f ns from a load",
             CLK_POINTS, RR_POINTS, loads, closest);
    if (loads < CLK_POINTS + RR_POINTS)
      check_failed($sformatf("crossing: only %0d status loads in %0d resets", loads, CLK_POINTS + RR_POINTS));
    finish_run();
  end

  // WATCHDOG
  initial begin
    #2ms;
    check_failed("crossing: watchdog, the sweep never finished");
    finish_run();
  end

endmodule
