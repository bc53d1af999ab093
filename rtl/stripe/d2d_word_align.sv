// Word aligner of one physical lane
//
// The 12-bit windows ending at both bits of a cycle are compared with the alignment
// word. A match opens a candidate offset, and the lane locks once the word has been
// seen at that offset 4 times in a row, 12 bits apart. A locked lane keeps its offset
// until restart and delivers the word at that offset every 6 cycles.
module d2d_word_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [12:0] history,
  input  logic [3:0]  offset_first,
  input  logic [3:0]  offset_second,
  input  logic        restart,
  output logic [3:0]  offset,
  output logic        locked,
  output logic        word_valid,
  output logic [11:0] word
);

  localparam logic [11:0] AlignWord = 12'h5A3;

  logic [11:0] word_first;
  logic [11:0] word_second;
  logic        match_first;
  logic        match_second;
  logic        at_first;
  logic        at_second;
  logic        confirm;
  logic        search;
  logic [1:0]  match_count;

  // windows ending at the first and second bit of this cycle
  assign word_first   = history[12:1];
  assign word_second  = history[11:0];
  assign match_first  = (word_first == AlignWord);
  assign match_second = (word_second == AlignWord);

  assign at_first  = (offset == offset_first);
  assign at_second = (offset == offset_second);
  assign confirm   = (at_first && match_first) || (at_second && match_second);

  // A candidate that misses its word is dropped, and a match at the other bit of
  // the same cycle opens the next one.
  assign search = (match_count == 2'd0) || at_first || at_second;

  // offset search and lock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset      <= 4'd0;
      match_count <= 2'd0;
      locked      <= 1'b0;
    end else if (restart) begin
      offset      <= 4'd0;
      match_count <= 2'd0;
      locked      <= 1'b0;
    end else if (!locked) begin
      if (match_count != 2'd0 && confirm) begin
        match_count <= match_count + 2'd1;
        if (match_count == 2'd3) begin
          locked <= 1'b1;
        end
      end else if (search) begin
        if (match_first) begin
          offset      <= offset_first;
          match_count <= 2'd1;
        end else if (match_second) begin
          offset      <= offset_second;
          match_count <= 2'd1;
        end else begin
          match_count <= 2'd0;
        end
      end
    end
  end

  // word delivery
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word       <= 12'd0;
    end else begin
      word_valid <= locked && !restart && (at_first || at_second);
      if (at_first) begin
        word <= word_first;
      end else if (at_second) begin
        word <= word_second;
      end
    end
  end

endmodule
