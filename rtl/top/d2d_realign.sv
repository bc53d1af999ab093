// Realignment controller of the four stripes' line buffers.
// We keep for each stripe the number of the last line it gave up and place its lost lines behind
// the lines it held when they were lost, so that stripes with equal kept numbers hold copies of one
// sensor line. A line that breaks its stripe's sequence, or whose number nothing on its own stripe
// checks, is put to the other three stripes at its place. The partitions' lb_* status is registered
// and judged in a second stage. Drops of contradicted and lacked lines go out as soon as they are
// seen, and once all four hold a trusted line and none is busy we release or drop by the line
// number rules. After each decision we wait until the status shows it. After 540 cycles in which
// some stripe held a line with no release or lag drop, each stripe drops the lines it held then.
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

  // registered status
  logic [3:0][2:0] count_q;
  logic [3:0][9:0] line_q;
  logic [3:0]      busy_q;
  logic [3:0]      next_valid_q;
  logic [3:0]      next_follows_q;
  logic [3:0]      run_start_q;
  logic [3:0]      lost_q;
  logic [3:0][5:0] quiet;

  // kept numbers, lacked numbers and lost lines
  logic [3:0][9:0] kept;
  logic [3:0]      kept_valid;
  logic [3:0]      kept_backed;
  logic [3:0][1:0] lack_length;
  logic [3:0][9:0] lack_base;
  logic [3:0]      lack_base_valid;
  logic [3:0][1:0] lost_places;
  logic [3:0][2:0] loss_after;
  logic [3:0][1:0] loss_count;

  // judgement
  logic [3:0][3:0] same_place;
  logic [3:0][3:0] line_equal;
  logic [3:0][3:0] follows_kept_d;
  logic [3:0]      hold_d;
  logic [3:0]      judged_d;
  logic [3:0]      in_sequence_d;
  logic [3:0]      checked_d;
  logic [3:0]      confirmed_d;
  logic [3:0]      unsure_d;
  logic [3:0]      run_end_d;
  logic [3:0]      unchecked_d;
  logic [3:0]      sure_d;
  logic [3:0]      broken_d;
  logic [3:0]      open_d;
  logic [3:0]      voter_d;
  logic [3:0]      agree_d;
  logic [3:0]      outvoted_d;
  logic [3:0]      trusted_d;
  logic [3:0]      contradicted_d;
  logic [3:0]      pending_d;
  logic [3:0]      lacking_d;
  logic [3:0]      lacked_d;
  logic [3:0]      filler_d;
  logic [3:0]      behind_place_d;
  logic [3:0][9:0] place_number_d;
  logic [3:0]      place_backed_d;
  logic [3:0][9:0] stand_in_d;
  logic [3:0]      stand_in_backed_d;
  logic [3:0]      stand_in_lost_d;
  logic [3:0]      stand_in_follows_d;
  logic [5:0]      equal_d;
  logic [5:0]      far_d;
  logic [3:0][3:0] ahead_d;
  logic [3:0]      wrong_ahead_d;

  logic [3:0]      hold;
  logic [3:0][2:0] count;
  logic [3:0]      busy;
  logic [3:0]      trusted;
  logic [3:0]      contradicted;
  logic [3:0]      missing;
  logic [3:0]      filler;
  logic [3:0]      behind_place;
  logic [3:0][9:0] place_number;
  logic [3:0]      place_backed;
  logic [3:0]      pending;
  logic [3:0][9:0] stand_in;
  logic [3:0]      stand_in_backed;
  logic [3:0]      stand_in_lost;
  logic [3:0][3:0] follows_kept;
  logic [3:0]      stand_in_follows;
  logic [5:0]      equal;
  logic [5:0]      far;
  logic [3:0][3:0] ahead;
  logic [3:0]      wrong_ahead;

  // controller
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
  logic            timeout_start;
  logic [3:0]      behind;
  logic [3:0]      outlier;
  logic [3:0]      rule_drop;
  logic [3:0]      flush_drop;
  logic [3:0]      dropped_seen;
  logic            status_shown;
  logic [3:0]      take_in_flight;
  logic            all_lost;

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

  // Stripes at the same place
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 4; j++) begin
        same_place[s][j]     = kept_valid[s] == kept_valid[j] && (!kept_valid[s] || kept[s] == kept[j]);
        line_equal[s][j]     = line_q[s] == line_q[j];
        follows_kept_d[s][j] = kept_valid[s] && line_q[j] == kept[s] + 10'd1;
      end
    end
  end

  // Line checks against the kept number and the next line
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      hold_d[s]        = count_q[s] != 3'd0;
      judged_d[s]      = hold_d[s] && lost_places[s] == 2'd0;
      in_sequence_d[s] = judged_d[s] && kept_valid[s] && line_q[s] == kept[s] + 10'd1;
      checked_d[s]     = judged_d[s] && !in_sequence_d[s] && kept_backed[s];
      unchecked_d[s]   = judged_d[s] && !in_sequence_d[s] && !checked_d[s];
      confirmed_d[s]   = next_valid_q[s] && next_follows_q[s];
      unsure_d[s]      = next_valid_q[s] && !next_follows_q[s];
      run_end_d[s]     = quiet[s] == 6'(RUN_END_CYCLES) && !next_valid_q[s];
      broken_d[s]      = unchecked_d[s] && unsure_d[s] && !run_start_q[s];
      sure_d[s]        = in_sequence_d[s] || (unchecked_d[s] && confirmed_d[s]);
      open_d[s]        = !broken_d[s] && (checked_d[s] || (unchecked_d[s] && (unsure_d[s] || run_end_d[s])));
      pending_d[s]     = judged_d[s] && !in_sequence_d[s] && !next_valid_q[s] && !run_end_d[s];
      voter_d[s]       = sure_d[s] || open_d[s];
    end
  end

  // An open line stands with the other three at its place, and falls when they carry another
  // number among them
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [9:0] first_other;
      logic       three_voters;
      logic       three_same;
      first_other  = line_q[(s + 1) % 4];
      three_voters = 1'b1;
      three_same   = 1'b1;
      agree_d[s]   = open_d[s];
      for (int j = 0; j < 4; j++) begin
        if (j != s) begin
          three_voters = three_voters && voter_d[j] && same_place[s][j];
          three_same   = three_same && line_equal[(s + 1) % 4][j];
          agree_d[s]   = agree_d[s] && voter_d[j] && same_place[s][j] && line_equal[s][j];
        end
      end
      outvoted_d[s] = open_d[s] && !pending_d[s] && three_voters && three_same && !line_equal[s][(s + 1) % 4];

      trusted_d[s]      = sure_d[s] || agree_d[s];
      contradicted_d[s] = outvoted_d[s] || broken_d[s];
      lacking_d[s]      = sure_d[s] && kept_valid[s] && !in_sequence_d[s];

      // the line a contradicted line stands in for
      if (outvoted_d[s]) begin
        stand_in_d[s]         = first_other;
        stand_in_backed_d[s]  = !confirmed_d[s] && line_q[s] != first_other + 10'd1;
        stand_in_lost_d[s]    = 1'b0;
        stand_in_follows_d[s] = follows_kept_d[s][(s + 1) % 4];
      end else begin
        stand_in_d[s]         = kept[s] + 10'd1;
        stand_in_backed_d[s]  = checked_d[s];
        stand_in_lost_d[s]    = !kept_valid[s];
        stand_in_follows_d[s] = kept_valid[s];
      end
    end
  end

  // Lines that a stripe will never show: the numbers it lacks, the line after its kept number
  // once its oldest is trusted and not in sequence, the lines at the places it lacks, and the
  // line at another stripe's lost place
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lacked_d[j]       = 1'b0;
      filler_d[j]       = 1'b0;
      behind_place_d[j] = 1'b0;
      place_number_d[j] = '0;
      place_backed_d[j] = 1'b0;
      for (int s = 3; s >= 0; s--) begin
        if (s != j) begin
          if (lack_length[s] != 2'd0 && kept_valid[j] == lack_base_valid[s]
              && (!kept_valid[j] || kept[j] == lack_base[s])) begin
            behind_place_d[j] = 1'b1;
            place_number_d[j] = kept[s] + 10'd1 - 10'(lack_length[s]);
            place_backed_d[j] = kept_backed[s];
          end
          if ((lack_length[s] != 2'd0 && kept[s] - line_q[j] < 10'(lack_length[s]))
              || (lacking_d[s] && follows_kept_d[s][j])) begin
            lacked_d[j] = 1'b1;
          end
          if (lost_places[s] != 2'd0 && same_place[s][j]) begin
            filler_d[j] = 1'b1;
          end
        end
      end
      lacked_d[j]       = lacked_d[j] && judged_d[j];
      behind_place_d[j] = behind_place_d[j] && judged_d[j];
      filler_d[j] = filler_d[j] && judged_d[j];
    end
  end

  // Pairwise comparison, pair order 01 02 03 12 13 23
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
          equal_d[pair] = line_equal[i][j];
          far_d[pair]   = difference > 10'd3 && difference < 10'd1021;
          pair++;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold            <= '0;
      count           <= '0;
      busy            <= '0;
      trusted         <= '0;
      contradicted    <= '0;
      missing         <= '0;
      filler          <= '0;
      behind_place    <= '0;
      place_number    <= '0;
      place_backed    <= '0;
      pending         <= '0;
      stand_in        <= '0;
      stand_in_backed <= '0;
      stand_in_lost   <= '0;
      stand_in_follows <= '0;
      follows_kept    <= '0;
      equal           <= '0;
      far             <= '0;
      ahead           <= '0;
      wrong_ahead     <= '0;
    end else begin
      hold            <= hold_d;
      count           <= count_q;
      busy            <= busy_q;
      trusted         <= trusted_d;
      contradicted    <= contradicted_d;
      missing         <= lacked_d | filler_d | behind_place_d;
      filler          <= filler_d;
      behind_place    <= behind_place_d;
      place_number    <= place_number_d;
      place_backed    <= place_backed_d;
      pending         <= pending_d;
      stand_in        <= stand_in_d;
      stand_in_backed <= stand_in_backed_d;
      stand_in_lost   <= stand_in_lost_d;
      stand_in_follows <= stand_in_follows_d;
      follows_kept    <= follows_kept_d;
      equal           <= equal_d;
      far             <= far_d;
      ahead           <= ahead_d;
      wrong_ahead     <= wrong_ahead_d;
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
                       || (state == IDLE && decision_due && (any_check_drop ? (|(missing & ~contradicted)) : (all_equal || lag)));
  assign timeout_start = state == IDLE && !decision_due && timer_done && !waiting;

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
      dropped_seen[s]   = ~wait_drop[s] | (count_q[s] < count_snap[s]) | (line_q[s] != line_snap[s]);
      take_in_flight[s] = state == WAIT_STATUS && (wait_drop[s] ? !dropped_seen[s] : (wait_release && !busy_q[s]));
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

  // All four lost the same line
  always_comb begin
    all_lost = 1'b1;
    for (int s = 0; s < 4; s++) begin
      all_lost = all_lost && lost_places[s] != 2'd0 && same_place[0][s];
    end
  end

  // Kept numbers, lacked numbers and lost places. The oldest numbers are read from the status,
  // since a stripe's oldest line changes only when it is taken or when the stripe held none, and
  // neither happens to a line that a decision takes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept        <= '0;
      kept_valid  <= '0;
      kept_backed <= '0;
      lack_length <= '0;
      lack_base   <= '0;
      lack_base_valid <= '0;
      lost_places <= '0;
      loss_after  <= '0;
      loss_count  <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        logic [9:0] kept_next;
        logic       valid_next;
        logic       backed_next;
        logic [1:0] lack_next;
        logic [2:0] places;
        logic [2:0] after_next;
        logic [1:0] count_next;
        logic [3:0] held_after;
        logic       lacks_new;
        logic       new_follows;
        logic [9:0] new_number;
        logic       filled;
        logic [9:0] fill_number;
        logic       fill_follows;
        logic       fill_backed;
        logic       fill_trusted;
        logic [9:0] base_next;
        logic       base_valid_next;

        kept_next   = kept[s];
        valid_next  = kept_valid[s];
        backed_next = kept_backed[s];
        lack_next   = lack_length[s];
        places      = 3'(lost_places[s]);
        after_next  = loss_after[s];
        count_next  = loss_count[s];
        lacks_new   = 1'b0;
        new_follows = 1'b0;
        new_number  = '0;

        // line given up by this stripe
        if (taken[s]) begin
          new_number = line_q[s];
          if (state == FLUSH) begin
            valid_next  = 1'b1;
            backed_next = 1'b0;
            lack_next   = 2'd0;
          end else if (any_check_drop && contradicted[s]) begin
            if (stand_in_lost[s]) begin
              places = places + 3'd1;
            end else begin
              new_number  = stand_in[s];
              valid_next  = 1'b1;
              backed_next = stand_in_backed[s];
              lacks_new   = 1'b1;
              new_follows = stand_in_follows[s];
            end
          end else if (any_check_drop && behind_place[s]) begin
            new_number  = place_number[s];
            valid_next  = 1'b1;
            backed_next = place_backed[s];
            lack_next   = 2'd0;
          end else if (any_check_drop || all_equal || (!any_far && !any_wrong_ahead)) begin
            valid_next  = 1'b1;
            backed_next = any_check_drop ? trusted[s] : 1'b1;
            lack_next   = 2'd0;
          end else if (any_far && outlier != 4'b0000) begin
            new_number  = line_q[(s + 1) % 4];
            valid_next  = 1'b1;
            backed_next = 1'b1;
            lacks_new   = 1'b1;
            new_follows = follows_kept[s][(s + 1) % 4];
          end else begin
            valid_next  = 1'b1;
            backed_next = 1'b0;
            lack_next   = 2'd0;
          end
          if (!(any_check_drop && contradicted[s] && stand_in_lost[s])) begin
            kept_next = new_number;
          end

          // a placed loss is reached once the line before it is given up
          if (loss_after[s] != 3'd0) begin
            after_next = loss_after[s] - 3'd1;
            if (loss_after[s] == 3'd1) begin
              places     = places + 3'(loss_count[s]);
              count_next = 2'd0;
            end
          end
        end

        // lost place filled by another stripe's line, a trusted one first
        filled       = 1'b0;
        fill_number  = '0;
        fill_follows = 1'b0;
        fill_trusted = 1'b0;
        for (int j = 0; j < 4; j++) begin
          if (j != s && taken[j] && state == IDLE && any_check_drop && filler[j] && !contradicted[j] && same_place[s][j]
              && (!filled || (trusted[j] && !fill_trusted))) begin
            filled       = 1'b1;
            fill_number  = line_q[j];
            fill_follows = follows_kept[s][j];
            fill_trusted = trusted[j];
          end
        end
        fill_backed = fill_trusted;
        if (lost_places[s] != 2'd0 && filled) begin
          kept_next   = fill_number;
          valid_next  = 1'b1;
          backed_next = fill_backed;
          new_number  = fill_number;
          lacks_new   = 1'b1;
          new_follows = fill_follows;
          places      = places - 3'd1;
        end else if (all_lost && !(|taken)) begin
          kept_next   = kept[s] + 10'(kept_valid[s]);
          backed_next = 1'b0;
          lack_next   = 2'd0;
          places      = places - 3'd1;
        end

        base_next       = lack_base[s];
        base_valid_next = lack_base_valid[s];
        if (lacks_new) begin
          if (lack_length[s] != 2'd0 && new_follows) begin
            lack_next = (lack_length[s] == 2'd3) ? 2'd3 : lack_length[s] + 2'd1;
          end else begin
            lack_next       = 2'd1;
            base_next       = kept[s];
            base_valid_next = kept_valid[s];
          end
        end

        // lost line placed behind the lines held, those going out now or still in flight excepted
        held_after = 4'(count_q[s]) - 4'(take_in_flight[s]) - 4'(taken[s]);
        if (held_after[3]) begin
          held_after = '0;
        end
        if (loss_after[s] != 3'd0 && 4'(loss_after[s]) > 4'(count_q[s]) - 4'(take_in_flight[s])) begin
          after_next = '0;
          count_next = '0;
        end
        if (lost_q[s]) begin
          if (held_after == 4'd0) begin
            places = places + 3'd1;
          end else if (after_next == 3'd0) begin
            after_next = held_after[2:0];
            count_next = 2'd1;
          end else if (after_next == held_after[2:0] && count_next != 2'd3) begin
            count_next = count_next + 2'd1;
          end
        end

        // the time-out forgets places and backing
        if (timeout_start) begin
          backed_next = 1'b0;
          places      = '0;
          after_next  = '0;
          count_next  = '0;
        end

        kept[s]        <= kept_next;
        kept_valid[s]  <= valid_next;
        kept_backed[s] <= backed_next;
        lack_length[s] <= lack_next;
        lack_base[s]   <= base_next;
        lack_base_valid[s] <= base_valid_next;
        lost_places[s] <= (places > 3'd3) ? 2'd3 : places[1:0];
        loss_after[s]  <= after_next;
        loss_count[s]  <= count_next;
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
          end else if (timeout_start) begin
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
