// Realignment controller of the four stripes' line buffers.
// The partitions' lb_* status is registered and checked in a second stage: each stripe's oldest
// line against the number of the last line it gave up and against its next line, and the stripes
// pairwise (modulo 1024) with their counts of complete lines. We drop contradicted lines and the
// lines that another stripe will never show as soon as they are seen, and once all four hold a
// trusted line and none is busy we release or drop by the line number rules. After each decision
// we wait until the status shows it. After 540 cycles in which some stripe held a line with no
// release or lag drop, each stripe drops the lines it held at that moment.
module d2d_realign (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0][2:0] lb_count,
  input  logic [3:0][9:0] lb_line,
  input  logic [3:0]      lb_busy,
  input  logic [3:0]      lb_next_valid,
  input  logic [3:0]      lb_next_follows,
  input  logic [3:0]      lb_run_start,
  input  logic [3:0]      lb_lost,
  output logic            lb_release,
  output logic [3:0]      lb_drop,

  output logic            mismatch_event,
  output logic [2:0]      mismatch_lines,
  output logic            timeout_event,
  output logic [2:0]      timeout_lines
);

  localparam int TIMEOUT_CYCLES = 540;
  localparam int GUARD_CYCLES   = 15;
  localparam int RUN_END_CYCLES = 48;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_STATUS,
    SETTLE,
    FLUSH
  } state_t;

  logic [3:0][2:0] count_q;
  logic [3:0][9:0] line_q;
  logic [3:0]      busy_q;
  logic [3:0]      next_valid_q;
  logic [3:0]      next_follows_q;
  logic [3:0]      run_start_q;
  logic [3:0]      lost_q;
  logic [3:0][5:0] quiet;
  logic [3:0]      run_end_q;
  logic [3:0][9:0] kept;
  logic [3:0]      kept_valid;
  logic [3:0]      kept_lacking;

  logic [3:0]      hold;
  logic [3:0][2:0] count;
  logic [3:0]      busy;
  logic [5:0]      equal;
  logic [5:0]      far;
  logic [3:0][3:0] ahead;
  logic [3:0]      wrong_ahead;
  logic [3:0]      trusted;
  logic [3:0]      contradicted;
  logic [3:0]      missing;
  logic [3:0]      pending;
  logic [3:0]      others_same;
  logic [3:0]      hold_d;
  logic [3:0]      in_sequence_d;
  logic [3:0]      sure_d;
  logic [3:0]      unsure_d;
  logic [3:0]      agree_d;
  logic [3:0]      others_sure_d;
  logic [3:0]      others_same_d;
  logic [3:0]      pending_d;
  logic [3:0]      lacking_d;
  logic [3:0]      trusted_d;
  logic [3:0]      contradicted_d;
  logic [3:0]      missing_d;
  logic [5:0]      equal_d;
  logic [5:0]      far_d;
  logic [3:0][3:0] ahead_d;
  logic [3:0]      wrong_ahead_d;

  state_t          state;
  logic            flushing;
  logic [3:0][2:0] flush_left;
  logic            wait_release;
  logic [3:0]      wait_drop;
  logic [3:0][2:0] count_snap;
  logic [3:0][9:0] line_snap;
  logic [3:0]      guard;
  logic [9:0]      timer;

  logic            all_hold;
  logic            some_hold;
  logic            none_busy;
  logic            decision_due;
  logic            all_equal;
  logic            any_far;
  logic            any_wrong_ahead;
  logic            all_trusted;
  logic            waiting;
  logic [3:0]      check_drop;
  logic            any_check_drop;
  logic [3:0]      taken;
  logic            lag;
  logic            timer_done;
  logic            timer_restart;
  logic [3:0]      behind;
  logic [3:0]      outlier;
  logic [3:0]      rule_drop;
  logic [3:0]      flush_drop;
  logic [3:0]      dropped_seen;
  logic            status_shown;

  // Status registered at the top, since the outer buses cross the band
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q        <= '0;
      line_q         <= '0;
      busy_q         <= '0;
      next_valid_q   <= '0;
      next_follows_q <= '0;
      run_start_q    <= '0;
      lost_q         <= '0;
    end else begin
      count_q        <= lb_count;
      line_q         <= lb_line;
      busy_q         <= lb_busy;
      next_valid_q   <= lb_next_valid;
      next_follows_q <= lb_next_follows;
      run_start_q    <= lb_run_start;
      lost_q         <= lb_lost;
    end
  end

  // A stripe's only line ends a run when no next line has taken its header for 48 cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (count_q[s] == 3'd0 || next_valid_q[s]) begin
          quiet[s] <= '0;
        end else if (quiet[s] != 6'(RUN_END_CYCLES)) begin
          quiet[s] <= quiet[s] + 6'd1;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      run_end_q[s] = quiet[s] == 6'(RUN_END_CYCLES);
    end
  end

  // Pairwise comparison stage, pair order 01 02 03 12 13 23
  // A stripe i that is d lines ahead of j has an advance of d + count i - count j over it. Groups
  // less than two line times apart give an advance of at most 2, so at 3 we take i's number as
  // wrong.
  always_comb begin
    logic [9:0] difference;
    int         pair;
    pair = 0;
    equal_d       = '0;
    far_d         = '0;
    wrong_ahead_d = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        difference    = line_q[i] - line_q[j];
        ahead_d[i][j] = difference >= 10'd1 && difference <= 10'd3;
        if (ahead_d[i][j] && 4'(difference[1:0]) + 4'(count_q[i]) >= 4'(count_q[j]) + 4'd3) begin
          wrong_ahead_d[i] = 1'b1;
        end
        if (j > i) begin
          equal_d[pair] = difference == 10'd0;
          far_d[pair]   = difference > 10'd3 && difference < 10'd1021;
          pair++;
        end
      end
    end

    // Line checks against the kept number and the next line
    for (int s = 0; s < 4; s++) begin
      hold_d[s]        = count_q[s] != 3'd0;
      in_sequence_d[s] = hold_d[s] && kept_valid[s] && line_q[s] == kept[s] + 10'd1;
      sure_d[s]        = in_sequence_d[s] || (hold_d[s] && next_valid_q[s] && next_follows_q[s]) || run_end_q[s];
      unsure_d[s]      = hold_d[s] && !in_sequence_d[s] && next_valid_q[s] && !next_follows_q[s];
      pending_d[s]     = hold_d[s] && !sure_d[s] && !next_valid_q[s];
    end

    // A run's first line with a next line that does not follow stands only if the other three agree
    for (int s = 0; s < 4; s++) begin
      agree_d[s]       = 1'b1;
      others_sure_d[s] = 1'b1;
      others_same_d[s] = run_start_q[s];
      for (int j = 0; j < 4; j++) begin
        if (j != s) begin
          agree_d[s]       = agree_d[s] && sure_d[j] && line_q[j] == line_q[s];
          others_sure_d[s] = others_sure_d[s] && sure_d[j];
          others_same_d[s] = others_same_d[s] && sure_d[j] && line_q[j] == line_q[(s + 1) % 4];
        end
      end
      trusted_d[s]      = sure_d[s] || (unsure_d[s] && run_start_q[s] && agree_d[s]);
      contradicted_d[s] = unsure_d[s] && (!run_start_q[s] || (others_sure_d[s] && !agree_d[s]));
      lacking_d[s]      = kept_valid[s] && !in_sequence_d[s] && sure_d[s];
    end

    // Lines that a stripe will never show: its kept number where that stands for a lost or
    // contradicted line, and the line after its kept number once its oldest is a later line
    missing_d = '0;
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 4; j++) begin
        if (j != s && hold_d[j] && ((kept_lacking[s] && line_q[j] == kept[s])
                                    || (lacking_d[s] && line_q[j] == kept[s] + 10'd1))) begin
          missing_d[j] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold        <= '0;
      count       <= '0;
      busy        <= '0;
      equal       <= '0;
      far         <= '0;
      ahead       <= '0;
      wrong_ahead <= '0;
      trusted      <= '0;
      contradicted <= '0;
      missing      <= '0;
      pending      <= '0;
      others_same  <= '0;
    end else begin
      hold        <= hold_d;
      count       <= count_q;
      busy        <= busy_q;
      equal       <= equal_d;
      far         <= far_d;
      ahead       <= ahead_d;
      wrong_ahead <= wrong_ahead_d;
      trusted      <= trusted_d;
      contradicted <= contradicted_d;
      missing      <= missing_d;
      pending      <= pending_d;
      others_same  <= others_same_d;
    end
  end

  // Decision rules
  assign all_hold        = &hold;
  assign some_hold       = |hold;
  assign none_busy       = ~|busy;
  assign check_drop      = contradicted | missing;
  assign any_check_drop  = |check_drop;
  assign all_trusted     = &trusted;
  assign decision_due    = none_busy && (any_check_drop || (all_hold && all_trusted));
  assign all_equal       = equal[0] & equal[1] & equal[2];
  assign any_far         = |far;
  assign any_wrong_ahead = |wrong_ahead;
  assign lag             = !all_equal && !any_far && !any_wrong_ahead;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      behind[s] = ahead[0][s] | ahead[1][s] | ahead[2][s] | ahead[3][s];
    end
  end

  assign outlier[0] = equal[3] & equal[4] & far[0];
  assign outlier[1] = equal[1] & equal[5] & far[0];
  assign outlier[2] = equal[0] & equal[2] & far[1];
  assign outlier[3] = equal[0] & equal[1] & far[2];

  always_comb begin
    if (!any_far) begin
      rule_drop = any_wrong_ahead ? wrong_ahead : behind;
    end else if (outlier != 4'b0000) begin
      rule_drop = outlier;
    end else begin
      rule_drop = 4'b1111;
    end
  end

  // Time-out
  // A wait for a next header or for the end of a run is over within 48 cycles, and the time-out
  // waits for it, since a group that runs up to two line times late takes the whole time-out.
  assign waiting       = all_hold && (|pending);
  assign timer_done    = some_hold && timer == 10'(TIMEOUT_CYCLES - 1);
  assign timer_restart = !some_hold || flushing
                       || (state == IDLE && decision_due && (any_check_drop ? (|missing) : (all_equal || lag)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (timer_restart) begin
      timer <= '0;
    end else if (timer != 10'(TIMEOUT_CYCLES - 1)) begin
      timer <= timer + 10'd1;
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      flush_drop[s] = hold[s] && flush_left[s] != 3'd0;
    end
  end

  // Status shows the decision
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      dropped_seen[s] = ~wait_drop[s] | (count_q[s] < count_snap[s]) | (line_q[s] != line_snap[s]);
    end
  end

  assign status_shown = (wait_release ? &busy_q : 1'b1) & (&dropped_seen);

  // Lines given up now
  always_comb begin
    taken = '0;
    if (state == IDLE && decision_due) begin
      if (any_check_drop) begin
        taken = check_drop;
      end else if (all_equal) begin
        taken = 4'b1111;
      end else begin
        taken = rule_drop;
      end
    end else if (state == FLUSH) begin
      taken = flush_drop;
    end
  end

  // Number of the last trusted line that each stripe gave up. A contradicted line, and a line lost
  // while the stripe holds none, stand in for the line after the kept number, or at the start of a
  // run for the line that the other three agree on, and the kept number moves to that line. The
  // oldest numbers are read from the status, since a stripe's oldest line changes only when it is
  // taken or when the stripe held none, and neither happens to a line that a decision takes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept         <= '0;
      kept_valid   <= '0;
      kept_lacking <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (taken[s] && trusted[s]) begin
          kept[s]         <= line_q[s];
          kept_valid[s]   <= 1'b1;
          kept_lacking[s] <= 1'b0;
        end else if (taken[s] && contradicted[s] && state == IDLE && others_same[s]) begin
          kept[s]         <= line_q[(s + 1) % 4];
          kept_valid[s]   <= 1'b1;
          kept_lacking[s] <= 1'b1;
        end else if ((taken[s] && contradicted[s] && state == IDLE) || (lost_q[s] && count_q[s] == 3'd0)) begin
          kept[s]         <= kept[s] + 10'd1;
          kept_lacking[s] <= kept_valid[s];
        end
      end
    end
  end

  // Controller
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      flushing       <= 1'b0;
      flush_left     <= '0;
      wait_release   <= 1'b0;
      wait_drop      <= '0;
      count_snap     <= '0;
      line_snap      <= '0;
      guard          <= '0;
      lb_release     <= 1'b0;
      lb_drop        <= '0;
      mismatch_event <= 1'b0;
      mismatch_lines <= '0;
      timeout_event  <= 1'b0;
      timeout_lines  <= '0;
    end else begin
      lb_release     <= 1'b0;
      lb_drop        <= '0;
      mismatch_event <= 1'b0;
      mismatch_lines <= '0;
      timeout_event  <= 1'b0;
      timeout_lines  <= '0;

      case (state)
        IDLE: begin
          if (decision_due) begin
            state      <= WAIT_STATUS;
            count_snap <= count_q;
            line_snap  <= line_q;
            guard      <= '0;
            if (any_check_drop) begin
              lb_drop        <= check_drop;
              wait_release   <= 1'b0;
              wait_drop      <= check_drop;
              mismatch_event <= 1'b1;
              mismatch_lines <= 3'(check_drop[0]) + 3'(check_drop[1]) + 3'(check_drop[2]) + 3'(check_drop[3]);
            end else if (all_equal) begin
              lb_release   <= 1'b1;
              wait_release <= 1'b1;
              wait_drop    <= '0;
            end else begin
              lb_drop        <= rule_drop;
              wait_release   <= 1'b0;
              wait_drop      <= rule_drop;
              mismatch_event <= 1'b1;
              mismatch_lines <= 3'(rule_drop[0]) + 3'(rule_drop[1]) + 3'(rule_drop[2]) + 3'(rule_drop[3]);
            end
          end else if (timer_done && !waiting) begin
            state         <= FLUSH;
            flushing      <= 1'b1;
            flush_left    <= count;
            timeout_event <= 1'b1;
          end
        end

        WAIT_STATUS: begin
          guard <= guard + 4'd1;
          if (status_shown || guard == 4'(GUARD_CYCLES)) begin
            state <= SETTLE;
          end
        end

        SETTLE: begin
          state <= flushing ? FLUSH : IDLE;
        end

        // One line of each stripe per round, and only as many as it held at the time-out
        default: begin
          if (flush_drop == 4'b0000) begin
            state      <= IDLE;
            flushing   <= 1'b0;
            flush_left <= '0;
          end else begin
            state         <= WAIT_STATUS;
            count_snap    <= count_q;
            line_snap     <= line_q;
            guard         <= '0;
            lb_drop       <= flush_drop;
            wait_release  <= 1'b0;
            wait_drop     <= flush_drop;
            timeout_lines <= 3'(flush_drop[0]) + 3'(flush_drop[1]) + 3'(flush_drop[2]) + 3'(flush_drop[3]);
            for (int s = 0; s < 4; s++) begin
              flush_left[s] <= flush_left[s] - 3'(flush_drop[s]);
            end
          end
        end
      endcase
    end
  end

  // A release never meets a busy line buffer
  assert property (@(posedge clk) lb_release |-> !(|busy_q));

  // A release and a drop never go out together
  assert property (@(posedge clk) lb_release |-> lb_drop == 4'b0000);

endmodule
