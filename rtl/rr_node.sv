// Register-ring node that forwards every beat and serves one owner's registers.
module rr_node #(
  parameter int REGISTERS = 4
) (
  input  logic        rr_clk,
  input  logic        rr_reset,
  input  logic [2:0]  node_id,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic        write_strobe,
  output logic [7:0]  address,
  output logic [31:0] write_data,
  input  logic [31:0] read_data
);

  // FRAME ALIGNMENT
  // After a reset the input may be in the middle of a frame, so beats count only once in_valid has
  // been low. A tail is neither acted on nor forwarded, so no later node takes it for a frame either.
  logic armed;
  logic live;

  always_ff @(posedge rr_clk) begin
    if (rr_reset) begin
      armed <= 1'b0;
    end else if (!in_valid) begin
      armed <= 1'b1;
    end
  end

  assign live = in_valid && armed;

  // FRAME STATE
  logic [1:0]  beat;              // beats already seen in this frame, saturating at 3
  logic        frame_write;
  logic        frame_selected;
  logic [15:0] data_low;
  logic [15:0] read_high;         // upper half of a read, taken with the lower half

  always_ff @(posedge rr_clk) begin
    if (rr_reset) begin
      beat <= 2'd0;
    end else if (!live) begin
      beat <= 2'd0;
    end else if (beat != 2'd3) begin
      beat <= beat + 2'd1;
    end
  end

  always_ff @(posedge rr_clk) begin
    if (rr_reset) begin
      frame_write <= 1'b0;
      frame_selected <= 1'b0;
      address <= 8'd0;
    end else if (live && beat == 2'd0) begin
      frame_write <= in_data[15];
      frame_selected <= in_data[14:12] == node_id;
      address <= in_data[7:0];
    end
  end

  // REGISTER ACCESS
  logic        defined;
  logic [31:0] register_value;
  logic        read_selected;

  assign defined = {24'd0, address} < REGISTERS;
  assign register_value = defined ? read_data : 32'd0;
  assign read_selected = live && frame_selected && !frame_write;

  always_ff @(posedge rr_clk) begin
    if (rr_reset) begin
      data_low <= 16'd0;
      read_high <= 16'd0;
    end else if (live && beat == 2'd1) begin
      data_low <= in_data;
      read_high <= register_value[31:16];
    end
  end

  assign write_strobe = live && beat == 2'd2 && frame_selected && frame_write && defined;
  assign write_data = {in_data, data_low};

  // FORWARDING
  always_ff @(posedge rr_clk) begin
    if (rr_reset) begin
      out_valid <= 1'b0;
      out_data <= 16'd0;
    end else begin
      out_valid <= live;
      if (read_selected && beat == 2'd1) begin
        out_data <= register_value[15:0];
      end else if (read_selected && beat == 2'd2) begin
        out_data <= read_high;
      end else begin
        out_data <= in_data;
      end
    end
  end

endmodule
