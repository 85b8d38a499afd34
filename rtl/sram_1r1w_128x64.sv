// One 128x64 register-file macro with its memory BIST port and compare.
module sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        bist_active,
  input  logic        bist_read_enable,
  input  logic        bist_write_enable,
  input  logic [6:0]  bist_address,
  input  logic [63:0] bist_write_data,
  input  logic        bist_compare,       // read_data holds a BIST read this cycle
  input  logic [63:0] bist_expect_data,
  output logic        bist_mismatch       // registered, one cycle after bist_compare
);

  // PORT SELECT
  logic        macro_read_enable;
  logic [6:0]  macro_read_address;
  logic        macro_write_enable;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_write_data;

  // The macro stays idle while scan shifts, so that the bank logic's scan data
  // neither reads nor overwrites it and shift power holds no macro access.
  assign macro_read_enable = !scan_en && (bist_active ? bist_read_enable : read_enable);
  assign macro_read_address = bist_active ? bist_address : read_address;
  assign macro_write_enable = !scan_en && (bist_active ? bist_write_enable : write_enable);
  assign macro_write_address = bist_active ? bist_address : write_address;
  assign macro_write_data = bist_active ? bist_write_data : write_data;

  // MACRO
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}})
  );

  // BIST COMPARE
  always_ff @(posedge clk) begin
    if (reset)
      bist_mismatch <= 1'b0;
    else
      bist_mismatch <= bist_compare && (read_data != bist_expect_data);
  end

endmodule
