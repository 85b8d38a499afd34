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
  reg        faulty;
  reg [8*256-1:0] fault_text;
  reg [8*256-1:0] own_path;
  integer    text_length;
  integer    path_length;
  integer    start;
  integer    index;
  reg        equal;

  initial begin
    faulty = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_text)) begin
      own_path = $sformatf("%m");
      text_length = 0;
      while (text_length < 256 && fault_text[8*text_length +: 8] != 8'd0)
        text_length = text_length + 1;
      path_length = 0;
      while (path_length < 256 && own_path[8*path_length +: 8] != 8'd0)
        path_length = path_length + 1;
      for (start = 0; start + text_length <= path_length; start = start + 1) begin
        equal = 1'b1;
        for (index = 0; index < text_length; index = index + 1)
          if (own_path[8*(start + index) +: 8] != fault_text[8*index +: 8])
            equal = 1'b0;
        if (equal && text_length > 0)
          faulty = 1'b1;
      end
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
