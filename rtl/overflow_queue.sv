// Overflow queue of one ring direction, read two cycles ahead of each booked drain.
module overflow_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // egress side
  input  logic         write_valid,
  input  logic [319:0] write_data,
  input  logic         read_request,     // the head leaves two cycles later
  input  logic         pop,
  output logic [319:0] head,
  output logic [7:0]   count,

  // memory BIST
  input  logic         bist_active,
  input  logic         bist_read_enable,
  input  logic         bist_write_enable,
  input  logic [6:0]   bist_address,
  input  logic [63:0]  bist_write_data,
  input  logic         bist_compare,
  input  logic [63:0]  bist_expect_data,
  output logic [4:0]   bist_mismatch
);

  localparam int MACROS = rri_pkg::MACROS_PER_BANK;
  localparam int WORD = rri_pkg::MACRO_BITS;
  localparam int ADDRESS = rri_pkg::ADDRESS_BITS;

  // WRITE REGISTER
  logic               write_pending;
  logic [319:0]       write_word;
  logic [ADDRESS-1:0] write_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
      write_word <= '0;
      write_address <= '0;
    end else begin
      write_pending <= write_valid;
      write_word <= write_data;
      if (write_pending)
        write_address <= write_address + 1'b1;
    end
  end

  // READ AND HEAD REGISTER
  // A read is issued only for a booked drain, so the macro output is taken into the head register
  // in the cycle after the read and never has to hold its value.
  logic               read_landing;
  logic [ADDRESS-1:0] read_address;
  logic [319:0]       read_word;
  logic               head_load;
  logic               head_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_landing <= 1'b0;
      read_address <= '0;
    end else begin
      read_landing <= read_request;
      if (read_request)
        read_address <= read_address + 1'b1;
    end
  end

  assign head_load = reset || read_landing;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (reset)
      head <= '0;
    else
      head <= read_word;
  end

  // ENTRY COUNT
  always_ff @(posedge clk) begin
    if (reset)
      count <= '0;
    else
      count <= count + 8'(write_valid) - 8'(pop);
  end

  // MACROS
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    sram_1r1w_128x64 u_sram (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .read_enable       (read_request),
      .read_address      (read_address),
      .read_data         (read_word[macro*WORD +: WORD]),
      .write_enable      (write_pending),
      .write_address     (write_address),
      .write_data        (write_word[macro*WORD +: WORD]),
      .bist_active       (bist_active),
      .bist_read_enable  (bist_read_enable),
      .bist_write_enable (bist_write_enable),
      .bist_address      (bist_address),
      .bist_write_data   (bist_write_data),
      .bist_compare      (bist_compare),
      .bist_expect_data  (bist_expect_data),
      .bist_mismatch     (bist_mismatch[macro])
    );
  end

`ifndef SYNTHESIS
  // A two-state simulation starts from any state, and scan shifts any data into the registers, so the checks
  // wait for the next reset after either.
  logic checks_armed = 1'b0;
  always @(posedge clk)
    if (scan_en !== 1'b0)
      checks_armed <= 1'b0;
    else if (reset === 1'b1)
      checks_armed <= 1'b1;

  // CHECKS
  // They are also off while reset is still unknown, in the first cycles of a four-state simulation.
  no_read_of_written_word: assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    (read_request && write_pending) |-> read_address != write_address);

  count_within_depth: assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    count <= 8'(rri_pkg::BANK_DEPTH));
`endif

endmodule
