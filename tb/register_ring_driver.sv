`timescale 1ns/1ps

module register_ring_driver (
  input  logic        rr_clk,
  output logic        rr_in_valid,
  output logic [15:0] rr_in_data,
  input  logic        rr_out_valid,
  input  logic [15:0] rr_out_data,
  input  logic        checking
);

  import rri_tb_pkg::*;

  int           cycle;
  frame_t       received[$];
  logic [127:0] collecting;
  int           collecting_length;
  int           collecting_start;
  logic         input_valid_last;
  int           input_start;

  initial begin
    cycle = 0;
    collecting = '0;
    collecting_length = 0;
    collecting_start = 0;
    input_valid_last = 1'b0;
    input_start = 0;
    rr_in_valid = 1'b0;
    rr_in_data = '0;
  end

  // INPUT FRAME START
  // The count is of rising edges, so an output beat seen mid-cycle carries the edge that produced it.
  always @(posedge rr_clk) begin
    cycle = cycle + 1;
    if (rr_in_valid && !input_valid_last)
      input_start = cycle;
    input_valid_last = rr_in_valid;
  end

  // OUTPUT FRAMES
  always @(negedge rr_clk) begin
    if (rr_out_valid === 1'b1) begin
      if (collecting_length == 0) begin
        collecting = '0;
        collecting_start = cycle;
      end
      if (collecting_length < 8)
        collecting[16 * collecting_length +: 16] = rr_out_data;
      collecting_length++;
    end else begin
      if (checking && rr_out_valid !== 1'b0)
        check_failed($sformatf("rr_out_valid unknown, rr_clk cycle %0d", cycle));
      if (collecting_length > 0) begin
        received.push_back('{beats: collecting, length: 8'(collecting_length), cycle: 32'(collecting_start)});
        collecting_length = 0;
      end
    end
  end

  // INPUT FRAMES
  // Beats change at the falling edge, half a cycle away from the edge that takes them.
  task automatic send(input logic [127:0] beats, input int length);
    @(negedge rr_clk);
    for (int beat = 0; beat < length; beat++) begin
      rr_in_valid = 1'b1;
      rr_in_data = beats[16 * beat +: 16];
      @(negedge rr_clk);
    end
    rr_in_valid = 1'b0;
    rr_in_data = '0;
  endtask

  // A frame longer than the eight beats that a frame_t keeps.
  task automatic send_stream(input logic [15:0] stream [$]);
    @(negedge rr_clk);
    foreach (stream[beat]) begin
      rr_in_valid = 1'b1;
      rr_in_data = stream[beat];
      @(negedge rr_clk);
    end
    rr_in_valid = 1'b0;
    rr_in_data = '0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge rr_clk);
  endtask

  // Sends one frame and waits for the next frame at rr_out.
  task automatic transfer(input logic [127:0] beats, input int length, output frame_t returned,
                          output int latency, output bit arrived);
    int waited;
    received.delete();
    send(beats, length);
    waited = 0;
    while (received.size() == 0 && waited < 40) begin
      @(negedge rr_clk);
      waited++;
    end
    arrived = received.size() > 0;
    if (arrived) begin
      returned = received.pop_front();
      latency = int'(returned.cycle) - input_start + 1;
    end else begin
      returned = '0;
      latency = -1;
    end
  endtask

endmodule
