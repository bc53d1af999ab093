// Lane aligner on the read side of the 24 deskew FIFOs
//
// While seeking, each lane drops words until a start code is at its head and holds it
// there. Once all 24 hold one, the lanes are popped together for the 45 words of the
// line, a set whenever every lane has a word and the assembler can take it. Start codes
// that wait longer than the tolerated skew plus one word are flushed, and after a line
// that does not end its frame a lane without a start code is reported as lost.
module d2d_lane_aligner #(
  parameter int DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic [23:0]  lane_empty,
  input  logic [287:0] lane_head,
  output logic [23:0]  lane_pop,
  input  logic         set_ready,
  input  logic         header_valid,
  input  logic [1:0]   line_type,
  output logic         set_load,
  output logic [5:0]   set_word,
  output logic         holding,
  output logic         event_flush,
  output logic [23:0]  flush_missing,
  output logic [23:0]  event_lost_lock
);

  localparam logic [11:0] StartCode = 12'hFFF;
  localparam logic [5:0]  TrailerWord = 6'd44;
  localparam logic [1:0]  FrameEnd = 2'd2;

  // An early lane's FIFO fills up 6 x DEPTH - 8 cycles after its start code, before the
  // write side sees the pop. Held start codes are flushed one cycle short of that, to
  // cover a synchronizer resolving late, so a line that would lose words is never written.
  localparam logic [6:0] FlushAge = 7'(6 * DEPTH - 9);

  typedef enum logic [1:0] {
    Seek,
    Line,
    Expect
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [5:0]  word;
  logic [5:0]  word_next;
  logic [6:0]  age;
  logic [23:0] present;
  logic [23:0] start;
  logic [23:0] lane_start;
  logic        all_present;
  logic        all_start;
  logic        any_start;
  logic        timeout;
  logic        flush;
  logic [23:0] lost;

  for (genvar lane = 0; lane < 24; lane++) begin : g_lane
    assign lane_start[lane] = (lane_head[12*lane +: 12] == StartCode);
  end

  assign any_start   = |start;
  assign timeout     = (age == FlushAge);
  assign set_word    = word;

  // pop decision
  always_comb begin
    state_next = state;
    word_next  = word;
    lane_pop   = '0;
    set_load   = 1'b0;
    flush      = 1'b0;
    lost       = '0;
    case (state)
      Seek: begin
        if (all_start) begin
          if (set_ready) begin
            lane_pop   = '1;
            set_load   = 1'b1;
            word_next  = 6'd1;
            state_next = Line;
          end
        end else if (timeout) begin
          flush    = 1'b1;
          lane_pop = start;
        end else begin
          lane_pop = present & ~start;
        end
      end

      Expect: begin
        if (all_start) begin
          if (set_ready) begin
            lane_pop   = '1;
            set_load   = 1'b1;
            word_next  = 6'd1;
            state_next = Line;
          end
        end else if (all_present) begin
          lost       = ~start;
          state_next = Seek;
        end else if (timeout) begin
          flush      = 1'b1;
          lane_pop   = start;
          state_next = Seek;
        end
      end

      default: begin
        if (all_present && set_ready) begin
          lane_pop = '1;
          set_load = 1'b1;
          word_next = word + 6'd1;
          if (word == TrailerWord) begin
            word_next  = 6'd0;
            state_next = (header_valid && line_type != FrameEnd) ? Expect : Seek;
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= Seek;
      word            <= 6'd0;
      age             <= 7'd0;
      present         <= '0;
      start           <= '0;
      all_present     <= 1'b0;
      all_start       <= 1'b0;
      holding         <= 1'b0;
      event_flush     <= 1'b0;
      flush_missing   <= '0;
      event_lost_lock <= '0;
    end else if (clear) begin
      state           <= Seek;
      word            <= 6'd0;
      age             <= 7'd0;
      present         <= '0;
      start           <= '0;
      all_present     <= 1'b0;
      all_start       <= 1'b0;
      holding         <= 1'b0;
      event_flush     <= 1'b0;
      flush_missing   <= '0;
      event_lost_lock <= '0;
    end else begin
      state <= state_next;
      word  <= word_next;

      // wait of the first held start code
      if (state != Line && any_start && !set_load && !flush) begin
        age <= age + 7'd1;
      end else begin
        age <= 7'd0;
      end

      // lane status, empty for one cycle after a pop
      // The AND over the lanes is taken before the register to shorten the pop path.
      present     <= ~lane_empty & ~lane_pop;
      start       <= ~lane_empty & ~lane_pop & lane_start;
      all_present <= &(~lane_empty & ~lane_pop);
      all_start   <= &(~lane_empty & ~lane_pop & lane_start);

      holding         <= (state != Line) && any_start && !all_start;
      event_flush     <= flush;
      flush_missing   <= flush ? ~start : '0;
      event_lost_lock <= lost;
    end
  end

endmodule
