// Registers behind the top's register-ring node.
module top_registers #(
  parameter int LANES = rri_pkg::LANES
) (
  input  logic        rr_clk,
  input  logic        rr_reset,
  input  logic        write_strobe,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic [6:0]  mbist_status,
  input  logic [15:0] overflow_entries
);

  // ADDRESS MAP
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_MBIST = 8'h01;
  localparam logic [7:0] ADDRESS_OVERFLOW = 8'h02;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h03;
  localparam logic [31:0] IDENTITY = 32'h5249_0000 | 32'(LANES);

  // SCRATCH
  logic [31:0] scratch;

  always_ff @(posedge rr_clk) begin
    if (rr_reset)
      scratch <= '0;
    else if (write_strobe && address == ADDRESS_SCRATCH)
      scratch <= write_data;
  end

  // READ MUX
  always_comb begin
    case (address)
      ADDRESS_ID:       read_data = IDENTITY;
      ADDRESS_MBIST:    read_data = {25'd0, mbist_status};
      ADDRESS_OVERFLOW: read_data = {16'd0, overflow_entries};
      ADDRESS_SCRATCH:  read_data = scratch;
      default:          read_data = '0;
    endcase
  end

endmodule
