// March C- engine that tests every macro of its level in parallel.
module mbist_engine #(
  parameter int MACROS = 40
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              mbist_en,
  output logic              done,
  output logic              fail,
  output logic              bist_active,
  output logic              bist_read_enable,
  output logic              bist_write_enable,
  output logic [6:0]        bist_address,
  output logic [63:0]       bist_write_data,
  output logic              bist_compare,
  output logic [63:0]       bist_expect_data,
  input  logic [MACROS-1:0] bist_mismatch
);

  localparam int LAST_ELEMENT = 5;

  // SEQUENCE STATE
  logic       running;
  logic [2:0] element;
  logic [6:0] address;
  logic       second;             // write half of a read-then-write element
  logic [1:0] drain;              // cycles left for the last compare to land
  logic       draining;

  // ELEMENT TABLE
  // up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  logic down;
  logic reads;
  logic read_one;
  logic writes;
  logic write_one;
  logic next_down;

  always_comb begin
    case (element)
      3'd0: {down, reads, read_one, writes, write_one} = 5'b00010;
      3'd1: {down, reads, read_one, writes, write_one} = 5'b01011;
      3'd2: {down, reads, read_one, writes, write_one} = 5'b01110;
      3'd3: {down, reads, read_one, writes, write_one} = 5'b11011;
      3'd4: {down, reads, read_one, writes, write_one} = 5'b11110;
      default: {down, reads, read_one, writes, write_one} = 5'b01000;
    endcase
  end

  assign next_down = element == 3'd2 || element == 3'd3;

  // STEP
  logic operation_read;
  logic operation_write;
  logic address_done;
  logic last_address;

  assign operation_read = reads && !second;
  assign operation_write = writes && (second || !reads);
  assign address_done = !(reads && writes) || second;
  assign last_address = down ? address == 7'd0 : address == 7'd127;

  always_ff @(posedge clk) begin
    if (reset || !mbist_en) begin
      running <= 1'b0;
      element <= 3'd0;
      address <= 7'd0;
      second <= 1'b0;
    end else if (!bist_active) begin
      running <= 1'b1;
    end else if (running) begin
      if (!address_done) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!last_address) begin
          address <= down ? address - 7'd1 : address + 7'd1;
        end else if (element == LAST_ELEMENT[2:0]) begin
          running <= 1'b0;
        end else begin
          element <= element + 3'd1;
          address <= next_down ? 7'd127 : 7'd0;
        end
      end
    end
  end

  // MACRO PORT
  logic expect_one;

  always_ff @(posedge clk) begin
    if (reset || !mbist_en) begin
      bist_active <= 1'b0;
      bist_read_enable <= 1'b0;
      bist_write_enable <= 1'b0;
      bist_address <= 7'd0;
      bist_write_data <= 64'd0;
      expect_one <= 1'b0;
    end else begin
      bist_active <= 1'b1;
      bist_read_enable <= running && operation_read;
      bist_write_enable <= running && operation_write;
      bist_address <= address;
      bist_write_data <= {64{write_one}};
      expect_one <= read_one;
    end
  end

  // COMPARE
  // The macro answers a cycle after the read, and the wrapper registers its mismatch a cycle later.
  always_ff @(posedge clk) begin
    if (reset || !mbist_en) begin
      bist_compare <= 1'b0;
      bist_expect_data <= 64'd0;
    end else begin
      bist_compare <= bist_read_enable;
      bist_expect_data <= {64{expect_one}};
    end
  end

  // RESULT
  assign draining = bist_active && !running && !done;

  always_ff @(posedge clk) begin
    if (reset || !mbist_en) begin
      drain <= 2'd3;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      if (bist_mismatch != '0) begin
        fail <= 1'b1;
      end
      if (draining && drain != 2'd0) begin
        drain <= drain - 2'd1;
      end
      if (draining && drain == 2'd0) begin
        done <= 1'b1;
      end
    end
  end

endmodule
