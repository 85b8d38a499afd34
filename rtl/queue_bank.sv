// First-in first-out reply bank of one lane, in five macros with a three-reply prefetch in flops.
module queue_bank
  import rri_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  write_enable,
  input  logic [REPLY_BITS-1:0] write_data,
  output logic [7:0]            entries,            // replies held, prefetch included
  output logic                  head_valid,
  output logic [REPLY_BITS-1:0] head_data,
  input  logic                  pop,
  input  logic                  bist_active,
  input  logic                  bist_read_enable,
  input  logic                  bist_write_enable,
  input  logic [6:0]            bist_address,
  input  logic [63:0]           bist_write_data,
  input  logic                  bist_compare,
  input  logic [63:0]           bist_expect_data,
  output logic [MACROS_PER_BANK-1:0] bist_mismatch
);

  localparam int PREFETCH = 3;

  // MEMORY POINTERS
  logic [ADDRESS_BITS-1:0] write_pointer;
  logic [ADDRESS_BITS-1:0] read_pointer;
  logic [7:0]              stored;              // words written and not yet read
  logic                    landing;             // read data arrives from the macros this cycle
  logic [1:0]              prefetch_count;
  logic                    read_issue;

  // A read is issued only from registered state, and only when the prefetch can take its data
  // even if no pop happens meanwhile.
  assign read_issue = stored != 8'd0 && ({1'b0, prefetch_count} + {2'b0, landing}) <= 3'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= 8'd0;
      landing <= 1'b0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      stored <= stored + {7'd0, write_enable} - {7'd0, read_issue};
      landing <= read_issue;
    end
  end

  // MACROS
  logic [REPLY_BITS-1:0] read_data;

  for (genvar macro = 0; macro < MACROS_PER_BANK; macro++) begin : g_macro
    sram_1r1w_128x64 u_sram (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .read_enable       (read_issue),
      .read_address      (read_pointer),
      .read_data         (read_data[macro*MACRO_BITS +: MACRO_BITS]),
      .write_enable      (write_enable),
      .write_address     (write_pointer),
      .write_data        (write_data[macro*MACRO_BITS +: MACRO_BITS]),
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

  // PREFETCH POINTERS
  // The three prefetch registers form a small ring. A pop only moves the one-hot head pointer,
  // so the late inject decision never steers reply data inside the bank.
  logic [PREFETCH-1:0] head_pointer;
  logic [PREFETCH-1:0] fill_pointer;
  logic [1:0]          count_kept;
  logic [1:0]          count_popped;

  assign count_kept = prefetch_count + {1'b0, landing};
  assign count_popped = count_kept - 2'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_pointer <= 3'b001;
      fill_pointer <= 3'b001;
      prefetch_count <= 2'd0;
      head_valid <= 1'b0;
    end else begin
      if (pop) begin
        head_pointer <= {head_pointer[PREFETCH-2:0], head_pointer[PREFETCH-1]};
      end
      if (landing) begin
        fill_pointer <= {fill_pointer[PREFETCH-2:0], fill_pointer[PREFETCH-1]};
      end
      prefetch_count <= pop ? count_popped : count_kept;
      head_valid <= pop ? count_popped != 2'd0 : count_kept != 2'd0;
    end
  end

  // PREFETCH REGISTERS
  logic [PREFETCH-1:0][REPLY_BITS-1:0] prefetch;

  for (genvar slot = 0; slot < PREFETCH; slot++) begin : g_prefetch
    logic                  load;
    logic                  gated_clk;
    logic [REPLY_BITS-1:0] reply;

    assign load = reset || (landing && fill_pointer[slot]);

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        reply <= '0;
      end else begin
        reply <= read_data;
      end
    end

    assign prefetch[slot] = reply;
  end

  // HEAD SELECT
  always_comb begin
    head_data = '0;
    for (int slot = 0; slot < PREFETCH; slot++) begin
      head_data = head_data | (prefetch[slot] & {REPLY_BITS{head_pointer[slot]}});
    end
  end

  // ENTRY COUNT
  always_ff @(posedge clk) begin
    if (reset) begin
      entries <= 8'd0;
    end else begin
      entries <= entries + {7'd0, write_enable} - {7'd0, pop};
    end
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

  // RULES
  pop_needs_head : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) pop |-> head_valid);
  write_needs_room : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) write_enable |-> entries < 8'(BANK_DEPTH));
  prefetch_bound : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) landing |-> prefetch_count != 2'd3);
  read_not_written : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
                                      read_issue && write_enable |-> read_pointer != write_pointer);
`endif

endmodule
