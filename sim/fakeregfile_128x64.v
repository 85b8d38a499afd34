// Simulation model of the platform's 128x64 1R1W register-file macro.
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  // PLANTED FAULT
  // +sram_fault=TEXT holds bit 0 of word 5 at one in every instance whose path contains TEXT.
  reg    faulty;
  string fault_text;
  string own_path;
  integer start;

  initial begin
    faulty = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_text)) begin
      own_path = $sformatf("%m");
      for (start = 0; start + fault_text.len() <= own_path.len(); start = start + 1)
        if (fault_text.len() > 0 && own_path.substr(start, start + fault_text.len() - 1) == fault_text)
          faulty = 1'b1;
    end
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
  end

  // READ PORT
  // A read of the word written in the same cycle returns unknown data, as the macro gives no
  // read-during-write guarantee.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= {64{1'bx}};
      else if (faulty && raddr_in == 7'd5)
        rdata_out <= memory[raddr_in] | 64'd1;
      else
        rdata_out <= memory[raddr_in];
    end
  end

endmodule
