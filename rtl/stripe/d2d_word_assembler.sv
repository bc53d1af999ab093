// Word assembler between the lane aligner and the line buffer
//
// Each set of 24 lane words is held in a set register for six cycles. A pixel set
// leaves it as six SRAM words of four columns, one a cycle, and the header set is
// voted on over the same cycles. After the trailer the line's type, number and CRC
// are written to word 252 and the line is reported as ended.
module d2d_word_assembler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         scan_en,
  input  logic         set_load,
  input  logic [5:0]   set_word,
  input  logic [287:0] set_data,
  output logic         set_ready,
  output logic         line_start,
  output logic         header_done,
  output logic         header_ok,
  output logic [11:0]  header_word,
  output logic         line_end,
  output logic [15:0]  line_crc,
  output logic         write_valid,
  output logic [7:0]   write_address,
  output logic [47:0]  write_data
);

  localparam logic [5:0] HeaderWord  = 6'd1;
  localparam logic [5:0] TrailerWord = 6'd44;
  localparam logic [2:0] LastPhase   = 3'd5;
  localparam logic [7:0] LineInfoAddress = 8'd252;

  logic         store;
  logic [287:0] set_value;
  logic         busy;
  logic         header;
  logic         trailer;
  logic [2:0]   phase;
  logic [7:0]   pixel_address;
  logic [47:0]  chunk;

  // set register, 8 flops a clock gate
  assign store = set_load && (set_word != 6'd0);

  for (genvar group = 0; group < 36; group++) begin : g_group
    logic       gated_clock;
    logic [7:0] stored;

    d2d_clock_gate u_gate (
      .clk       (clk),
      .enable    (store),
      .scan_en   (scan_en),
      .gated_clk (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      stored <= set_data[8*group +: 8];
    end

    assign set_value[8*group +: 8] = stored;
  end

  // six cycles for a header or pixel set, one for the trailer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      header        <= 1'b0;
      trailer       <= 1'b0;
      phase         <= 3'd0;
      pixel_address <= 8'd0;
      line_start    <= 1'b0;
    end else if (clear) begin
      busy          <= 1'b0;
      header        <= 1'b0;
      trailer       <= 1'b0;
      phase         <= 3'd0;
      pixel_address <= 8'd0;
      line_start    <= 1'b0;
    end else begin
      line_start <= set_load && (set_word == 6'd0);
      trailer    <= set_load && (set_word == TrailerWord);

      if (store && set_word != TrailerWord) begin
        busy   <= 1'b1;
        header <= (set_word == HeaderWord);
        phase  <= 3'd0;
      end else if (phase == LastPhase) begin
        busy  <= 1'b0;
        phase <= 3'd0;
      end else if (busy) begin
        phase <= phase + 3'd1;
      end

      if (line_start) begin
        pixel_address <= 8'd0;
      end else if (busy && !header) begin
        pixel_address <= pixel_address + 8'd1;
      end
    end
  end

  assign set_ready = !busy || (phase == LastPhase);

  // header majority
  d2d_header_vote u_header_vote (
    .clk     (clk),
    .rst_n   (rst_n),
    .clear   (clear),
    .restart (line_start),
    .active  (busy && header),
    .phase   (phase),
    .copies  (set_value),
    .done    (header_done),
    .ok      (header_ok),
    .value   (header_word)
  );

  // SRAM words: lanes 4j to 4j+3 in phase j, lowest lane in the low bits
  always_comb begin
    case (phase)
      3'd0:    chunk = set_value[47:0];
      3'd1:    chunk = set_value[95:48];
      3'd2:    chunk = set_value[143:96];
      3'd3:    chunk = set_value[191:144];
      3'd4:    chunk = set_value[239:192];
      default: chunk = set_value[287:240];
    endcase
  end

  // trailer: CRC high byte on lane 0, low byte on lane 1
  assign line_crc = {set_value[7:0], set_value[19:12]};
  assign line_end = trailer;

  assign write_valid   = (busy && !header) || trailer;
  assign write_address = trailer ? LineInfoAddress : pixel_address;
  assign write_data    = trailer ? {20'd0, header_word, line_crc} : chunk;

endmodule
