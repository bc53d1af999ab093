// Deskew FIFO of one logical lane, 12-bit words, written on the forwarded clock
//
// Each side keeps its own pointer over 2 x DEPTH Gray codes and sees the other's
// through a two-stage synchronizer. The words sit in flops clocked through a clock
// gate per half word, so the write clock reaches at most 8 flops a gate. The read
// side shows the head word while the synchronized write pointer says it was written.
// Both clocks run at one frequency, so a synchronized pointer moves at most one code an
// edge, except across a stop of the forwarded clock, which wr_gap marks for the check.
module d2d_deskew_fifo #(
  parameter int DEPTH = 16
) (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_clear,
  input  logic        wr_gap,
  input  logic        wr_valid,
  input  logic [11:0] wr_data,
  output logic        wr_full,
  input  logic        scan_en,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_clear,
  input  logic        rd_pop,
  output logic        rd_empty,
  output logic [11:0] rd_data
);

  localparam int CodeWidth    = $clog2(2 * DEPTH);
  localparam int AddressWidth = $clog2(DEPTH);
  localparam logic [CodeWidth-1:0] First = CodeWidth'((1 << (CodeWidth - 1)) - DEPTH);
  localparam logic [CodeWidth-1:0] Last  = CodeWidth'((1 << (CodeWidth - 1)) + DEPTH - 1);
  localparam logic [CodeWidth-1:0] FirstCode = First ^ (First >> 1);
  localparam logic [CodeWidth:0] FullAhead  = (CodeWidth + 1)'(DEPTH);
  localparam logic [CodeWidth:0] FullBehind = (CodeWidth + 1)'((1 << (CodeWidth + 1)) - DEPTH);

  function automatic logic [CodeWidth-1:0] gray_to_binary(input logic [CodeWidth-1:0] gray);
    logic [CodeWidth-1:0] binary;
    binary[CodeWidth-1] = gray[CodeWidth-1];
    for (int bit_index = CodeWidth - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  function automatic logic [CodeWidth-1:0] following_code(input logic [CodeWidth-1:0] gray);
    logic [CodeWidth-1:0] binary;
    binary = gray_to_binary(gray);
    binary = (binary == Last) ? First : binary + 1'b1;
    return binary ^ (binary >> 1);
  endfunction

  logic                    write;
  logic [AddressWidth-1:0] write_address;
  logic [CodeWidth-1:0]    write_position_next;
  logic [CodeWidth-1:0]    write_code;
  logic [CodeWidth-1:0]    read_code_synced;
  logic [CodeWidth:0]      write_lead;

  logic                    read;
  logic [AddressWidth-1:0] read_address;
  logic [CodeWidth-1:0]    read_code;
  logic [CodeWidth-1:0]    write_code_synced;

  logic [11:0] stored [DEPTH];

  // write pointer and full flag
  assign write = wr_valid && !wr_full;

  d2d_gray_pointer #(
    .DEPTH (DEPTH)
  ) u_write_pointer (
    .clk           (wr_clk),
    .rst_n         (wr_rst_n),
    .clear         (wr_clear),
    .advance       (write),
    .address       (write_address),
    .position_next (write_position_next),
    .code          (write_code)
  );

  d2d_sync #(
    .WIDTH       (CodeWidth),
    .RESET_VALUE (FirstCode)
  ) u_sync_read_code (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_code),
    .q     (read_code_synced)
  );

  // Both positions carry the same offset, so their difference is the fill level.
  assign write_lead = {1'b0, write_position_next} - {1'b0, gray_to_binary(read_code_synced)};

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_full <= 1'b0;
    end else if (wr_clear) begin
      wr_full <= 1'b0;
    end else begin
      wr_full <= (write_lead == FullAhead) || (write_lead == FullBehind);
    end
  end

  // storage, two clock gates a word
  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    logic       word_enable;
    logic       clock_low;
    logic       clock_high;
    logic [7:0] bits_low;
    logic [3:0] bits_high;

    assign word_enable = write && (write_address == AddressWidth'(word));

    d2d_clock_gate u_gate_low (
      .clk       (wr_clk),
      .enable    (word_enable),
      .scan_en   (scan_en),
      .gated_clk (clock_low)
    );

    d2d_clock_gate u_gate_high (
      .clk       (wr_clk),
      .enable    (word_enable),
      .scan_en   (scan_en),
      .gated_clk (clock_high)
    );

    always_ff @(posedge clock_low) begin
      bits_low <= wr_data[7:0];
    end

    always_ff @(posedge clock_high) begin
      bits_high <= wr_data[11:8];
    end

    assign stored[word] = {bits_high, bits_low};
  end

  // read pointer
  assign read = rd_pop && !rd_empty;

  d2d_gray_pointer #(
    .DEPTH (DEPTH)
  ) u_read_pointer (
    .clk           (rd_clk),
    .rst_n         (rd_rst_n),
    .clear         (rd_clear),
    .advance       (read),
    .address       (read_address),
    /* verilator lint_off PINCONNECTEMPTY */
    .position_next (),
    /* verilator lint_on PINCONNECTEMPTY */
    .code          (read_code)
  );

  d2d_sync #(
    .WIDTH       (CodeWidth),
    .RESET_VALUE (FirstCode)
  ) u_sync_write_code (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_code),
    .q     (write_code_synced)
  );

  // head word, qualified by the synchronized write pointer
  assign rd_empty = (write_code_synced == read_code);
  assign rd_data  = rd_empty ? 12'd0 : stored[read_address];

  // synchronized pointer steps
  // A clear sends a pointer back to the first code at once, so the other side's
  // synchronizer may resolve a mix of old and new bits. Both sides are cleared then and
  // nothing is read, so the checks pause while either clear is high.
  // The resets only disable the assertions; Verilator counts that as a synchronous use.
  /* verilator lint_off SYNCASYNCNET */
  a_write_code_step : assert property (@(posedge rd_clk) disable iff (!rd_rst_n || rd_clear || wr_clear)
    (write_code_synced == $past(write_code_synced))
    || (write_code_synced == following_code($past(write_code_synced)))
    || (write_code_synced == FirstCode));

  // The read side keeps popping while the forwarded clock is stopped, so the first edges
  // after a stop can see several steps. The core-side gap flag rises only about two edges
  // into a stop, so this check looks one edge back and is skipped while the flag is up.
  a_read_code_step : assert property (@(posedge wr_clk) disable iff (!wr_rst_n || wr_clear || rd_clear || wr_gap)
    ($past(read_code_synced) == $past(read_code_synced, 2))
    || ($past(read_code_synced) == following_code($past(read_code_synced, 2)))
    || ($past(read_code_synced) == FirstCode));
  /* verilator lint_on SYNCASYNCNET */

endmodule
