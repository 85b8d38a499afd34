// Four-phase handshake that copies register-ring settings into clk and status back.
module rr_crossing #(
  parameter int SETTING_BITS = 8,
  parameter int STATUS_BITS = 8,
  parameter logic [SETTING_BITS-1:0] SETTING_RESET = '0
) (
  input  logic                    rr_clk,
  input  logic                    rr_reset,
  input  logic [SETTING_BITS-1:0] rr_settings,
  output logic [STATUS_BITS-1:0]  rr_status,
  input  logic                    clk,
  input  logic                    reset,
  output logic [SETTING_BITS-1:0] settings,
  output logic                    settings_valid,
  input  logic [STATUS_BITS-1:0]  status
);

  logic                    request;
  logic                    request_sync;
  logic                    acknowledge;
  logic                    acknowledge_sync;
  logic [SETTING_BITS-1:0] settings_hold;
  logic [STATUS_BITS-1:0]  status_hold;

  // RR_CLK SIDE
  logic round_start;
  logic round_finish;

  sync_2ff u_acknowledge_sync (
    .clk   (rr_clk),
    .reset (rr_reset),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign round_start = !request && !acknowledge_sync;
  assign round_finish = request && acknowledge_sync;

  always_ff @(posedge rr_clk) begin
    if (rr_reset) begin
      request <= 1'b0;
      rr_status <= '0;
    end else if (round_start) begin
      request <= 1'b1;
    end else if (round_finish) begin
      request <= 1'b0;
      rr_status <= status_hold;
    end
  end

  // The hold word is reset only while no request is out, so a reset never moves it under a
  // capture in clk. A request that a reset drops leaves the clk synchronizer within three clk
  // cycles, well inside the rr_clk period before the word can change.
  always_ff @(posedge rr_clk) begin
    if (rr_reset && !request) begin
      settings_hold <= SETTING_RESET;
    end else if (!rr_reset && round_start) begin
      settings_hold <= rr_settings;
    end
  end

  // CLK SIDE
  // The handshake goes on through a clk reset: the request synchronizer has no reset and
  // acknowledge follows it. A reset therefore never takes back an acknowledge that the rr_clk side
  // may still be acting on, and the status hold word changes only as acknowledge rises, while the
  // rr_clk side waits for that rise and cannot load it.
  sync_2ff u_request_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (request),
    .q     (request_sync)
  );

  logic round_acknowledged;

  assign round_acknowledged = request_sync && !acknowledge;

  always_ff @(posedge clk) begin
    acknowledge <= request_sync;
  end

  always_ff @(posedge clk) begin
    if (round_acknowledged) begin
      status_hold <= status;
    end
  end

  // A round whose request was already out when the reset ended may carry a word from before a write
  // made during the reset, so it is dropped. A round counts once its request was seen low after the
  // reset.
  logic released;
  logic round_fresh;

  always_ff @(posedge clk) begin
    if (reset) begin
      released <= 1'b0;
      round_fresh <= 1'b0;
      settings <= SETTING_RESET;
      settings_valid <= 1'b0;
    end else begin
      released <= 1'b1;
      if (released && !request_sync) begin
        round_fresh <= 1'b1;
      end
      if (round_acknowledged && round_fresh) begin
        settings <= settings_hold;
        settings_valid <= 1'b1;
      end
    end
  end

endmodule
