// Lane aligner on the read side of the 24 deskew FIFOs
//
// While seeking, each lane drops words until a start code is at its head and holds it
// there. Once all 24 hold one, the lanes are popped together for the 45 words of the
// line, a set whenever every lane has a word and the assembler can take it. Start codes
// that wait longer than the tolerated skew are flushed, and after a line that does not
// end its frame a lane without a start code is reported as lost. A line that gets no set
// for 24 cycles is given up, and every lane seeks its next start code.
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
  output logic         line_abort,
  output logic         event_line_timeout,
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

  // Sets come every 6 cycles inside a line, so 24 cycles without one mean a lane has stopped.
  localparam logic [4:0] LineTimeout = 5'd23;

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
  logic [4:0]  stall;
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
    line_abort = 1'b0;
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
        end else if (stall == LineTimeout) begin
          line_abort = 1'b1;
          word_next  = 6'd0;
          state_next = Seek;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= Seek;
      word               <= 6'd0;
      age                <= 7'd0;
      stall              <= 5'd0;
      present            <= '0;
      start              <= '0;
      all_present        <= 1'b0;
      all_start          <= 1'b0;
      holding            <= 1'b0;
      event_flush        <= 1'b0;
      event_line_timeout <= 1'b0;
      flush_missing      <= '0;
      event_lost_lock    <= '0;
    end else if (clear) begin
      state              <= Seek;
      word               <= 6'd0;
      age                <= 7'd0;
      stall              <= 5'd0;
      present            <= '0;
      start              <= '0;
      all_present        <= 1'b0;
      all_start          <= 1'b0;
      holding            <= 1'b0;
      event_flush        <= 1'b0;
      event_line_timeout <= 1'b0;
      flush_missing      <= '0;
      event_lost_lock    <= '0;
    end else begin
      state <= state_next;
      word  <= word_next;

      // wait of the first held start code
      if (state != Line && any_start && !set_load && !flush) begin
        age <= age + 7'd1;
      end else begin
        age <= 7'd0;
      end

      // cycles in a line since the last set
      if (state == Line && !set_load && !line_abort) begin
        stall <= stall + 5'd1;
      end else begin
        stall <= 5'd0;
      end

      // lane status, empty for one cycle after a pop
      // The AND over the lanes is taken before the register to shorten the pop path.
      present     <= ~lane_empty & ~lane_pop;
      start       <= ~lane_empty & ~lane_pop & lane_start;
      all_present <= &(~lane_empty & ~lane_pop);
      all_start   <= &(~lane_empty & ~lane_pop & lane_start);

      holding            <= (state != Line) && any_start && !all_start;
      event_flush        <= flush;
      event_line_timeout <= line_abort;
      event_lost_lock    <= lost;

      // lanes without a start code at a flush, or without a word at a line time-out
      if (flush) begin
        flush_missing <= ~start;
      end else if (line_abort) begin
        flush_missing <= ~present;
      end else begin
        flush_missing <= '0;
      end
    end
  end

endmodule
