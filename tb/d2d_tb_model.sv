// Reference model of d2d_rx: lane bits in, released lines, registers and interrupts out
`timescale 1ns/1ps
//
// The lane side is modelled bit by bit on each forwarded clock: PRBS7 check windows
// during the sweep, word alignment, repair, the deskew rules and the header vote.
// The top side runs on clk_core with a fixed guess of the latency from the last
// trailer bit to a complete line. Where a decision of the design would depend on
// that guess or on a crossing, the model counts the case as ambiguous instead of
// guessing, and the bench fails the run so that the test is moved clear of it.
import d2d_tb_pkg::*;

class d2d_tb_model;

  // Settings
  longint skew_words;       // tolerated lane start skew in words
  longint line_latency;     // core cycles from the last trailer bit at the pins to a complete line
  longint header_latency;   // core cycles from the last header bit at the pins to lb_next_valid
  longint guard;            // core cycles after a tap load before bits are checked
  longint margin;           // cycles kept clear around every timed decision
  longint header_margin;    // doubt around a next header taken and a run end, each timed from the latency guess
  longint gap_margin;       // doubt around the gap after a trailer that starts a run
  longint wait_margin;      // doubt between the time-out's count and a line completing on another stripe
  bit     verbose;

  // PRBS error counts: a read returns the count of up to READ_WINDOW cycles earlier, a COUNT_CLEAR
  // takes effect up to CLEAR_WINDOW cycles before its transfer ends, and mismatches in the first
  // RESET_EDGES forwarded edges after a core reset may or may not count
  localparam int PRBS_RING    = 256;
  localparam int READ_WINDOW  = 64;
  localparam int CLEAR_WINDOW = 96;
  localparam int RESET_EDGES  = 12;

  // Controller cycles per round of a time-out's drops, an estimate that the margin covers
  localparam int FLUSH_ROUND_CYCLES = 6;

  // The gap after a trailer that starts a run, and the wait without a next header that ends one
  localparam int RUN_GAP_CYCLES = 24;
  localparam int RUN_END_CYCLES = 48;

  // Judgement of a stripe's oldest line
  localparam int LINE_WAITS        = 0;
  localparam int LINE_TRUSTED      = 1;
  localparam int LINE_OPEN         = 2;
  localparam int LINE_CONTRADICTED = 3;

  // Core cycles from a line time-out or a clock stop in the model to the top's lb_lost, a guess
  localparam int LOST_CYCLES = 4;

  // Forwarded edges after a sweep tap load, beyond SETTLE, below which its check window cannot
  // have ended, and from which it surely has
  localparam int WINDOW_SHORT = 128;
  localparam int WINDOW_LONG  = 140;

  longint now;
  bit     in_reset;
  int     ambiguous;
  int     protocol_errors;

  // Top registers
  logic [31:0] train_cfg;
  int          train_state;
  bit [3:0]    group_failed;
  bit [3:0]    group_running;
  logic [11:0] irq_status;
  logic [15:0] irq_enable;
  logic [31:0] repair_map [GROUPS];
  bit          latency_seen;
  int          lines_released;
  int          lines_mismatch;
  int          lines_timeout;
  int          crc_good [GROUPS];
  int          crc_bad [GROUPS];
  logic [31:0] pass_map [256];
  bit          pass_known [256];

  // Partition registers
  bit          dp_reset [GROUPS];
  longint      dp_changed [GROUPS];
  longint      dp_release_at [GROUPS];
  logic [13:0] repair [GROUPS];
  bit          repair_known [GROUPS];
  bit          refused [GROUPS];
  bit [23:0]   lost [GROUPS];
  bit [23:0]   missing [GROUPS];
  int          lines [GROUPS];
  int          drop_full [GROUPS];
  int          drop_header [GROUPS];
  int          flushes [GROUPS];
  int          drop_release [GROUPS];
  logic [5:0]  pirq_status [GROUPS];
  logic [5:0]  pirq_enable [GROUPS];
  int          sweep_tap [GROUPS];
  int          clock_stops [GROUPS];
  int          line_timeouts [GROUPS];
  int          drop_partial [GROUPS];

  // Forwarded clock monitor
  longint      last_edge [GROUPS];
  bit          stopped [GROUPS];
  longint      stop_changed [GROUPS];
  bit          stopped_in_reset [GROUPS];             // the stop came while the reset was in effect

  // Lane front end, per group and physical lane
  logic [6:0]  prbs_history [GROUPS][PHYSICAL_LANES];
  int          zero_run [GROUPS][PHYSICAL_LANES];
  bit          dwell_fail [GROUPS][PHYSICAL_LANES];
  int          prbs_count [GROUPS][PHYSICAL_LANES];   // mismatches that count for certain
  int          prbs_extra [GROUPS][PHYSICAL_LANES];   // mismatches that may or may not count
  longint      prbs_time [GROUPS][PHYSICAL_LANES][PRBS_RING];
  int          prbs_next [GROUPS][PHYSICAL_LANES];
  longint      prbs_settled [GROUPS];                 // end of the uncertain cycles after a COUNT_CLEAR
  int          prbs_edges [GROUPS];                   // forwarded edges since the core reset
  int          dwell_tap [GROUPS];
  longint      dwell_start [GROUPS];
  int          dwell_edges [GROUPS];                  // forwarded edges since the tap load
  bit          dwell_stopped [GROUPS];                // the forwarded clock stopped during the dwell
  bit          sweep_failed [GROUPS];
  bit          sweep_pass [GROUPS][TAPS][PHYSICAL_LANES];
  int          sweep_seen [GROUPS];
  int          center [GROUPS][PHYSICAL_LANES];
  int          run_first [GROUPS][PHYSICAL_LANES];
  int          run_width [GROUPS][PHYSICAL_LANES];
  bit          lane_failed [GROUPS][PHYSICAL_LANES];

  // Eye logs: value, seen, and whether the seen bit is certain
  int          eye_rise [GROUPS][PHYSICAL_LANES];
  int          eye_rise_state [GROUPS][PHYSICAL_LANES];  // 0 not seen, 1 seen, 2 unknown
  int          eye_fall [GROUPS][PHYSICAL_LANES];
  int          eye_fall_state [GROUPS][PHYSICAL_LANES];
  int          eye_last [GROUPS][PHYSICAL_LANES];        // 0, 1, or 2 unknown

  // Word aligners
  logic [11:0] shift [GROUPS][PHYSICAL_LANES];
  int          bit_count [GROUPS][PHYSICAL_LANES];
  int          align_run [GROUPS][PHYSICAL_LANES][12];
  bit          locked [GROUPS][PHYSICAL_LANES];
  int          offset [GROUPS][PHYSICAL_LANES];

  // Repair, deskew FIFOs and the lane aligner
  int          logical_of [GROUPS][PHYSICAL_LANES];
  // Deskew FIFOs as rings, since the simulator mishandles queues in arrays
  logic [11:0] fifo_word [GROUPS][LOGICAL_LANES][64];
  longint      fifo_time [GROUPS][LOGICAL_LANES][64];
  int          fifo_head [GROUPS][LOGICAL_LANES];
  int          fifo_count [GROUPS][LOGICAL_LANES];
  bit          reading [GROUPS];
  longint      first_start [GROUPS];
  int          word_index [GROUPS];
  logic [11:0] line_words [GROUPS][LINE_WORDS][LOGICAL_LANES];
  bit          check_lost [GROUPS][LOGICAL_LANES];
  longint      last_start_seen [GROUPS];
  longint      last_line_end [GROUPS];
  longint      last_flush [GROUPS];
  longint      last_set [GROUPS];
  bit          after_break [GROUPS];        // a line time-out since the last start code
  bit          line_run_start [GROUPS];     // of the line being read
  bit          line_run_unsure [GROUPS];
  bit          header_majority [GROUPS];    // the line being read has taken a header
  bit [9:0]    header_number [GROUPS];
  longint      header_due [GROUPS];         // lb_next_valid of that header
  longint      cut_at [GROUPS];             // a line cut after its header
  bit [9:0]    cut_number [GROUPS];

  // Line buffers and the realignment controller
  d2d_tb_line_fifo pending [GROUPS];
  d2d_tb_line_fifo held [GROUPS];
  longint      busy_until [GROUPS];
  longint      last_free [GROUPS];      // last drop of a held line
  longint      start_due [GROUPS];      // cycle in which the line buffer sees the line's start
  bit          start_open [GROUPS];
  bit          start_full [GROUPS];     // the line found no SRAM free at its start
  longint      start_seen [GROUPS];
  longint      next_decision;
  longint      timeout_count;
  longint      flush_until;     // end of the controller's one-by-one drops of a time-out
  bit          waited;          // the time-out has surely waited since its count came within the margin
  bit          waited_near;     // the same since it came within wait_margin
  int          kept [GROUPS];         // last line given up, as a kept code
  int          kept_other [GROUPS];   // another value it may have, left open by a status edge, -2 for none
  int          lost_lines [GROUPS];   // lost lines placed behind the held lines, 0 for none
  int          lost_ahead [GROUPS];   // held lines still before them; at 0 the stripe has a lost place
  int          lost_mark [GROUPS];    // lines completed when the last of them was lost
  longint      lost_at [GROUPS];
  int          completed [GROUPS];
  longint      oldest_since [GROUPS];
  longint      lost_due [GROUPS];     // lb_lost of the line being written, -1 for none
  bit          lost_header [GROUPS];  // that line goes for its header, so only if it had an SRAM
  bit          was_empty [GROUPS];
  longint      empty_changed [GROUPS];  // last cycle in which the stripe came to hold lines or none

  // A decision that the design may have taken while the model's own status still waited
  bit          early_pending;
  bit [22:0]   early_outcome;
  longint      early_until;
  longint      noted_until;

  // A test may let pass the realignment cases that the model cannot time, such as a decision next
  // to the time-out or one that rests on a next header, a run end or a kept number left open.
  // Which lines the time-out or a decision then takes is unknown, so the split of drops between
  // LINES_MISMATCH, LINES_TIMEOUT and each partition's DROP_RELEASE is left open. Every other
  // register is still compared, so a case that changes more than that split fails the test.
  bit          realign_tolerated;
  int          realign_unsure;
  string       realign_unsure_why;

  // Released rows for the ISP checker
  d2d_tb_line_fifo released [GROUPS];
  longint      released_at [$];

  function new(int tolerated_skew_words);
    skew_words = longint'(tolerated_skew_words);
    line_latency = 8;
    header_latency = 14;
    guard = 8;
    margin = 24;
    header_margin = 8;
    gap_margin = 3;
    wait_margin = 3;
    verbose = 1'b0;
    now = 0;
    ambiguous = 0;
    protocol_errors = 0;
    realign_tolerated = 1'b0;
    realign_unsure = 0;
    realign_unsure_why = "";
    for (int n = 0; n < 256; n++) begin
      pass_map[n] = '0;
      pass_known[n] = 1'b0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      pending[g] = new();
      held[g] = new();
      released[g] = new();
    end
    core_reset();
  endfunction

  function void note_ambiguous(string what);
    ambiguous++;
    $display("MODEL ambiguous at cycle %0d: %s", now, what);
  endfunction

  function void note_realign(string what);
    if (!realign_tolerated) begin
      note_ambiguous(what);
      return;
    end
    realign_unsure++;
    if (realign_unsure == 1) realign_unsure_why = $sformatf("cycle %0d: %s", now, what);
    $display("MODEL ambiguous at cycle %0d, allowed in this test: %s", now, what);
  endfunction

  // Registers whose value the model leaves open after an allowed realignment case
  function bit realign_open(int address);
    int window;
    int offset_in;
    if (realign_unsure == 0) return 1'b0;
    window = (address >> 10) & 15;
    offset_in = address & 'h3FC;
    if (window == 0) return offset_in == REG_LINES_MISMATCH || offset_in == REG_LINES_TIMEOUT;
    return window >= 2 && window <= 5 && offset_in == 4 * P_DROP_RELEASE;
  endfunction

  function void note_protocol(string what);
    protocol_errors++;
    $display("MODEL check failed at cycle %0d: %s", now, what);
  endfunction

  // Everything but the pass-map SRAM and the released rows already on their way out
  function void core_reset();
    train_cfg = {16'd4096, 8'd16, 3'd0, 5'd6};
    train_state = 0;
    group_failed = '0;
    group_running = '0;
    irq_status = '0;
    irq_enable = '0;
    latency_seen = 1'b0;
    lines_released = 0;
    lines_mismatch = 0;
    lines_timeout = 0;
    next_decision = 0;
    timeout_count = 0;
    flush_until = 0;
    waited = 1'b0;
    waited_near = 1'b0;
    early_pending = 1'b0;
    early_outcome = '0;
    early_until = 0;
    noted_until = 0;
    released_at.delete();
    for (int g = 0; g < GROUPS; g++) begin
      repair_map[g] = '0;
      crc_good[g] = 0;
      crc_bad[g] = 0;
      dp_reset[g] = 1'b1;
      dp_changed[g] = now;
      dp_release_at[g] = 0;
      repair[g] = '0;
      repair_known[g] = 1'b1;
      refused[g] = 1'b0;
      lost[g] = '0;
      missing[g] = '0;
      lines[g] = 0;
      drop_full[g] = 0;
      drop_header[g] = 0;
      flushes[g] = 0;
      drop_release[g] = 0;
      pirq_status[g] = '0;
      pirq_enable[g] = '0;
      sweep_tap[g] = 0;
      clock_stops[g] = 0;
      line_timeouts[g] = 0;
      drop_partial[g] = 0;
      last_edge[g] = now;
      stopped[g] = 1'b0;
      stop_changed[g] = now;
      stopped_in_reset[g] = 1'b0;
      dwell_tap[g] = -1;
      dwell_start[g] = 0;
      dwell_edges[g] = 0;
      dwell_stopped[g] = 1'b0;
      sweep_failed[g] = 1'b0;
      sweep_seen[g] = 0;
      prbs_settled[g] = now;
      prbs_edges[g] = 0;
      busy_until[g] = 0;
      last_free[g] = -1000;
      start_open[g] = 1'b0;
      start_full[g] = 1'b0;
      start_seen[g] = -1000;
      kept[g] = -1;
      kept_other[g] = -2;
      lost_lines[g] = 0;
      lost_ahead[g] = 0;
      lost_mark[g] = 0;
      lost_at[g] = -1000;
      completed[g] = 0;
      oldest_since[g] = now;
      lost_due[g] = -1;
      lost_header[g] = 1'b0;
      was_empty[g] = 1'b1;
      empty_changed[g] = now;
      cut_at[g] = -1000;
      cut_number[g] = '0;
      pending[g].clear();
      held[g].clear();
      released[g].clear();
      for (int p = 0; p < PHYSICAL_LANES; p++) begin
        prbs_history[g][p] = '0;
        zero_run[g][p] = 0;
        dwell_fail[g][p] = 1'b0;
        prbs_count[g][p] = 0;
        prbs_extra[g][p] = 0;
        prbs_next[g][p] = 0;
        eye_rise[g][p] = 0;
        eye_rise_state[g][p] = 0;
        eye_fall[g][p] = 0;
        eye_fall_state[g][p] = 0;
        eye_last[g][p] = 2;
        center[g][p] = 0;
        run_first[g][p] = 0;
        run_width[g][p] = 0;
        lane_failed[g][p] = 1'b0;
      end
      align_restart(g);
      set_repair(g, '0);
      clear_datapath(g);
    end
  endfunction

  // ---------------------------------------------------------------- lane side

  function void align_restart(int g);
    for (int p = 0; p < PHYSICAL_LANES; p++) begin
      locked[g][p] = 1'b0;
      offset[g][p] = 0;
      for (int k = 0; k < 12; k++) align_run[g][p][k] = 0;
    end
  endfunction

  function void set_repair(int g, logic [13:0] value);
    bit failed [PHYSICAL_LANES];
    int logical;
    repair[g] = value;
    for (int p = 0; p < PHYSICAL_LANES; p++) failed[p] = 1'b0;
    if (value[5] && int'(value[4:0]) < PHYSICAL_LANES) failed[value[4:0]] = 1'b1;
    if (value[13] && int'(value[12:8]) < PHYSICAL_LANES) failed[value[12:8]] = 1'b1;
    logical = 0;
    for (int p = 0; p < PHYSICAL_LANES; p++) begin
      logical_of[g][p] = -1;
      if (!failed[p] && logical < LOGICAL_LANES) begin
        logical_of[g][p] = logical;
        logical++;
      end
    end
  endfunction

  function void clear_datapath(int g);
    line_cut(g);
    for (int i = 0; i < LOGICAL_LANES; i++) begin
      fifo_head[g][i] = 0;
      fifo_count[g][i] = 0;
      check_lost[g][i] = 1'b0;
    end
    reading[g] = 1'b0;
    first_start[g] = -1;
    word_index[g] = 0;
    start_open[g] = 1'b0;
    start_full[g] = 1'b0;
    last_start_seen[g] = -1000;
    last_line_end[g] = -1000;
    last_flush[g] = -1000;
    after_break[g] = 1'b0;
    header_majority[g] = 1'b0;
    lost_due[g] = -1;
  endfunction

  function void prbs_mismatch(int g, int p);
    if (prbs_edges[g] < RESET_EDGES || now < prbs_settled[g]) begin
      if (prbs_extra[g][p] < 255) prbs_extra[g][p]++;
      return;
    end
    if (prbs_count[g][p] < 1000000) prbs_count[g][p]++;
    prbs_time[g][p][prbs_next[g][p]] = now;
    prbs_next[g][p] = (prbs_next[g][p] + 1) % PRBS_RING;
  endfunction

  // Counted mismatches later than cycle from; PRBS_RING stands for that many or more
  function int prbs_since(int g, int p, longint from);
    int recent;
    int slot;
    recent = 0;
    while (recent < PRBS_RING && recent < prbs_count[g][p]) begin
      slot = (prbs_next[g][p] - 1 - recent + PRBS_RING) % PRBS_RING;
      if (prbs_time[g][p][slot] <= from) break;
      recent++;
    end
    return recent;
  endfunction

  // Range of PRBS_ERRORS that a read ending now may return
  function void prbs_bounds(int g, int p, output int low, output int high);
    int recent;
    recent = prbs_since(g, p, now - READ_WINDOW);
    low = (recent >= PRBS_RING) ? 0 : prbs_count[g][p] - recent;
    high = prbs_count[g][p] + prbs_extra[g][p];
    if (low > 255) low = 255;
    if (high > 255) high = 255;
  endfunction

  // STATUS[0]. A stop keeps a reset that was in effect, whatever DP_RESET does meanwhile, since
  // the forwarded half cannot leave it without its clock. A reset set during a stop that began
  // with the datapath running takes effect only once the clock is back.
  function bit reset_in_effect(int g);
    if (stopped[g] && stopped_in_reset[g]) return 1'b1;
    return dp_reset[g] && now >= dp_release_at[g] && !(stopped[g] && dp_changed[g] > stop_changed[g]);
  endfunction

  function bit datapath_active(int g);
    return !dp_reset[g] && !stopped[g] && now >= dp_release_at[g];
  endfunction

  function void lane_bit(int g, int p, bit value);
    int position;
    bit expected;

    // PRBS7 prediction, counted at all times, and the check of the current sweep dwell
    expected = prbs_history[g][p][5] ^ prbs_history[g][p][6];
    if (value != expected) prbs_mismatch(g, p);
    if (dwell_tap[g] >= 0 && now >= dwell_start[g] + guard) begin
      if (value != expected) dwell_fail[g][p] = 1'b1;
      if (value == 1'b0 && zero_run[g][p] >= 6) dwell_fail[g][p] = 1'b1;
    end
    prbs_history[g][p] = {prbs_history[g][p][5:0], value};
    zero_run[g][p] = value ? 0 : zero_run[g][p] + 1;

    // Word alignment on four alignment words in a row at one offset
    shift[g][p] = {shift[g][p][10:0], value};
    position = bit_count[g][p];
    bit_count[g][p] = (position == 11) ? 0 : position + 1;
    if (!locked[g][p]) begin
      if (shift[g][p] == ALIGN_WORD) begin
        align_run[g][p][position]++;
        if (align_run[g][p][position] >= 4) begin
          locked[g][p] = 1'b1;
          offset[g][p] = position;
        end
      end else begin
        align_run[g][p][position] = 0;
      end
    end else if (position == offset[g][p]) begin
      lane_word(g, p, shift[g][p]);
    end
  endfunction

  function void lane_word(int g, int p, logic [11:0] word);
    int i;
    i = logical_of[g][p];
    if (i < 0) return;
    if (word == START_CODE) begin
      if (!dp_reset[g] && now < dp_release_at[g] + margin) note_ambiguous($sformatf("start code on group %0d next to a datapath reset release", g));
      last_start_seen[g] = now;
    end
    if (!datapath_active(g)) return;
    if (fifo_count[g][i] == 64) begin
      note_ambiguous($sformatf("group %0d lane %0d holds 64 words", g, i));
      return;
    end
    fifo_word[g][i][(fifo_head[g][i] + fifo_count[g][i]) % 64] = word;
    fifo_time[g][i][(fifo_head[g][i] + fifo_count[g][i]) % 64] = now;
    fifo_count[g][i]++;
  endfunction

  function logic [11:0] head_word(int g, int i);
    return fifo_word[g][i][fifo_head[g][i]];
  endfunction

  function longint head_time(int g, int i);
    return fifo_time[g][i][fifo_head[g][i]];
  endfunction

  function void drop_head(int g, int i);
    fifo_head[g][i] = (fifo_head[g][i] + 1) % 64;
    fifo_count[g][i]--;
  endfunction

  // Lane bits of one forwarded-clock edge
  function void forwarded_edge(int g, logic [51:0] data);
    last_edge[g] = now;
    dwell_edges[g]++;
    if (prbs_edges[g] < RESET_EDGES) prbs_edges[g]++;
    if (stopped[g]) clock_restart(g);
    for (int p = 0; p < PHYSICAL_LANES; p++) begin
      lane_bit(g, p, data[2 * p + 1]);
      lane_bit(g, p, data[2 * p]);
    end
    if (datapath_active(g)) lane_aligner(g);
  endfunction

  function void lane_aligner(int g);
    bit all_held;
    bit any_held;
    longint latest;
    longint limit;

    limit = (skew_words + 1) * 6;
    if (!reading[g]) begin
      all_held = 1'b1;
      any_held = 1'b0;
      latest = 0;
      for (int i = 0; i < LOGICAL_LANES; i++) begin
        while (fifo_count[g][i] > 0 && (check_lost[g][i] || head_word(g, i) != START_CODE)) begin
          if (check_lost[g][i]) begin
            check_lost[g][i] = 1'b0;
            if (head_word(g, i) != START_CODE) begin
              lost[g][i] = 1'b1;
              pirq_status[g][PIRQ_LOST] = 1'b1;
            end
          end
          if (head_word(g, i) != START_CODE) drop_head(g, i);
        end
        if (fifo_count[g][i] > 0) begin
          any_held = 1'b1;
          if (first_start[g] < 0 || head_time(g, i) < first_start[g]) first_start[g] = head_time(g, i);
          if (head_time(g, i) > latest) latest = head_time(g, i);
        end else begin
          all_held = 1'b0;
        end
      end
      if (!any_held) begin
        first_start[g] = -1;
        return;
      end
      if (all_held) begin
        if (latest - first_start[g] > skew_words * 6 && latest - first_start[g] <= limit + 6)
          note_ambiguous($sformatf("group %0d lane start skew of %0d cycles at the aligner limit", g, latest - first_start[g]));
        run_start_check(g);
        reading[g] = 1'b1;
        word_index[g] = 0;
        first_start[g] = -1;
        start_open[g] = 1'b1;
        start_full[g] = 1'b0;
        start_due[g] = now + line_latency;
      end else if (now - first_start[g] > limit + 6) begin
        flush(g);
        return;
      end
    end
    if (reading[g]) read_words(g);
  endfunction

  // A start code 24 cycles or more after the group's last trailer, that of a line that was not
  // written included, or the first after a clear or a line time-out, starts a run. A gap next to 24
  // cycles is left open.
  function void run_start_check(int g);
    line_run_start[g] = after_break[g] || now - last_line_end[g] >= RUN_GAP_CYCLES;
    line_run_unsure[g] = now - last_line_end[g] > RUN_GAP_CYCLES - gap_margin && now - last_line_end[g] < RUN_GAP_CYCLES + gap_margin;
    after_break[g] = 1'b0;
    header_majority[g] = 1'b0;
  endfunction

  // The header vote of the line being read, which the line buffer takes as the next line's number
  function void header_taken(int g);
    logic [11:0] header;
    header_majority[g] = header_votes(g, header) >= 13;
    header_number[g] = header[9:0];
    header_due[g] = now + header_latency;
    if (!header_majority[g]) begin
      lost_due[g] = header_due[g];
      lost_header[g] = 1'b1;
    end
  endfunction

  function int header_votes(int g, output logic [11:0] header);
    int votes;
    int best;
    best = 0;
    header = '0;
    for (int i = 0; i < LOGICAL_LANES; i++) begin
      votes = 0;
      for (int j = 0; j < LOGICAL_LANES; j++) if (line_words[g][1][j] == line_words[g][1][i]) votes++;
      if (votes > best) begin
        best = votes;
        header = line_words[g][1][i];
      end
    end
    return best;
  endfunction

  // The line being written has taken its header, so the line buffer shows it as the next line
  function bit header_open(int g);
    return reading[g] && word_index[g] >= 2 && header_majority[g] && !start_open[g] && !start_full[g];
  endfunction

  // The line being written is dropped; the top may still see its header for a few cycles
  function void line_cut(int g);
    if (!header_open(g)) return;
    cut_at[g] = now;
    cut_number[g] = header_number[g];
  endfunction

  function void flush(int g);
    bit [23:0] absent;
    absent = '0;
    for (int i = 0; i < LOGICAL_LANES; i++) begin
      if (fifo_count[g][i] == 0) absent[i] = 1'b1;
      else drop_head(g, i);
    end
    missing[g] = absent;
    flushes[g] = saturate(flushes[g] + 1);
    pirq_status[g][PIRQ_FLUSH] = 1'b1;
    first_start[g] = -1;
    last_flush[g] = now;
    if (verbose) $display("MODEL %0d: group %0d flush, missing %h", now, g, absent);
  endfunction

  function void read_words(int g);
    bit ready;
    forever begin
      ready = 1'b1;
      for (int i = 0; i < LOGICAL_LANES; i++) if (fifo_count[g][i] == 0) ready = 1'b0;
      if (!ready) return;
      if (word_index[g] > 0 && now - last_set[g] > LINE_TIMEOUT_CYCLES - 5 && now - last_set[g] < LINE_TIMEOUT_CYCLES + 5)
        note_ambiguous($sformatf("group %0d reads a set %0d cycles after the one before", g, now - last_set[g]));
      for (int i = 0; i < LOGICAL_LANES; i++) begin
        line_words[g][word_index[g]][i] = head_word(g, i);
        drop_head(g, i);
      end
      last_set[g] = now;
      word_index[g]++;
      if (word_index[g] == 2) header_taken(g);
      if (word_index[g] == LINE_WORDS) begin
        reading[g] = 1'b0;
        last_line_end[g] = now;
        assemble(g);
        return;
      end
    end
  endfunction

  // ---------------------------------------------------------------- stops and line time-outs

  // The line buffer writes a line from its header on, unless the header has no majority or no
  // SRAM is free
  function bit line_writing(int g);
    logic [11:0] header;
    if (!reading[g] || word_index[g] < 2 || start_full[g]) return 1'b0;
    if (word_index[g] == 2) note_ambiguous($sformatf("group %0d line dropped next to its header", g));
    if (held[g].size() + pending[g].size() >= 3) note_ambiguous($sformatf("group %0d line dropped with the buffer nearly full", g));
    return header_votes(g, header) >= 13;
  endfunction

  // No forwarded edge for STOP_CYCLES: the partly written line goes and the datapath is cleared
  function void clock_stop(int g);
    bit partial;
    if (verbose) $display("MODEL %0d: group %0d forwarded clock stopped", now, g);
    if (now - dp_changed[g] < 40) note_ambiguous($sformatf("group %0d forwarded clock stop next to a datapath reset change", g));
    stopped_in_reset[g] = reset_in_effect(g);
    stopped[g] = 1'b1;
    stop_changed[g] = now;
    if (dwell_tap[g] >= 0) dwell_stopped[g] = 1'b1;
    clock_stops[g] = saturate(clock_stops[g] + 1);
    pirq_status[g][PIRQ_STOP] = 1'b1;
    partial = line_writing(g);
    if (partial) drop_partial[g] = saturate(drop_partial[g] + 1);
    if (now - last_line_end[g] < line_latency + 4) note_ambiguous($sformatf("group %0d clock stop just after a line", g));
    clear_datapath(g);
    if (partial) partial_lost(g);
  endfunction

  function void partial_lost(int g);
    lost_due[g] = now + LOST_CYCLES;
    lost_header[g] = 1'b0;
  endfunction

  // Words up to the forwarded half's leaving the clear are lost
  function void clock_restart(int g);
    if (verbose) $display("MODEL %0d: group %0d forwarded clock back", now, g);
    stopped[g] = 1'b0;
    stop_changed[g] = now;
    dp_changed[g] = now;
    dp_release_at[g] = now + 12;
  endfunction

  // A line with no set read for LINE_TIMEOUT_CYCLES is given up, and every lane looks for a start code
  function void line_timeout(int g);
    bit [23:0] absent;
    absent = '0;
    for (int i = 0; i < LOGICAL_LANES; i++) if (fifo_count[g][i] == 0) absent[i] = 1'b1;
    if (verbose) $display("MODEL %0d: group %0d line time-out at word %0d, missing %h", now, g, word_index[g], absent);
    missing[g] = absent;
    line_timeouts[g] = saturate(line_timeouts[g] + 1);
    pirq_status[g][PIRQ_TIMEOUT] = 1'b1;
    if (line_writing(g)) begin
      drop_partial[g] = saturate(drop_partial[g] + 1);
      partial_lost(g);
    end
    line_cut(g);
    reading[g] = 1'b0;
    word_index[g] = 0;
    first_start[g] = -1;
    last_flush[g] = now;
    after_break[g] = 1'b1;
    header_majority[g] = 1'b0;
    for (int i = 0; i < LOGICAL_LANES; i++) check_lost[g][i] = 1'b0;
  endfunction

  // Header vote, then the line goes towards the buffer
  function void assemble(int g);
    int best;
    logic [11:0] header;
    d2d_tb_line line;

    header_majority[g] = 1'b0;
    best = header_votes(g, header);
    if (best < 13) begin
      if (start_full[g]) return;
      drop_header[g] = saturate(drop_header[g] + 1);
      pirq_status[g][PIRQ_HEADER] = 1'b1;
      if (verbose) $display("MODEL %0d: group %0d header drop", now, g);
      return;
    end
    if (start_full[g]) begin
      if (header[11:10] != 2'd2) begin
        for (int i = 0; i < LOGICAL_LANES; i++) check_lost[g][i] = 1'b1;
      end
      return;
    end

    line = new(g);
    line.kind = header[11:10];
    line.number = header[9:0];
    for (int column = 0; column < LINE_PIXELS; column++)
      line.pixels[column] = line_words[g][2 + column / LOGICAL_LANES][column % LOGICAL_LANES];
    line.crc = {line_words[g][LINE_WORDS - 1][0][7:0], line_words[g][LINE_WORDS - 1][1][7:0]};
    line.complete = now + line_latency;
    line.run_start = line_run_start[g];
    line.run_start_unsure = line_run_unsure[g];
    pending[g].push(line);
    if (line.kind != 2'd2) begin
      for (int i = 0; i < LOGICAL_LANES; i++) check_lost[g][i] = 1'b1;
    end
    if (verbose) $display("MODEL %0d: group %0d line %0d type %0d decoded", now, g, line.number, line.kind);
  endfunction

  // ---------------------------------------------------------------- training

  function void tap_command(int g, logic [10:0] tap_ctrl);
    int lane;
    int tap;
    if (!tap_ctrl[10]) return;
    lane = int'(tap_ctrl[9:5]);
    tap = int'(tap_ctrl[4:0]);
    if (lane == 31) begin
      close_dwell(g);
      // The sweep can start before the bench sees the TRAIN_START write complete
      if (tap == 0 && train_state != 1) train_start();
      if (train_state != 1) note_protocol($sformatf("group %0d sweep tap load outside the sweep", g));
      if (tap != sweep_seen[g]) note_protocol($sformatf("group %0d sweep loads tap %0d, expected %0d", g, tap, sweep_seen[g]));
      sweep_tap[g] = tap;
      dwell_tap[g] = tap;
      dwell_start[g] = now;
      dwell_edges[g] = 0;
      dwell_stopped[g] = stopped[g];
      for (int p = 0; p < PHYSICAL_LANES; p++) dwell_fail[g][p] = 1'b0;
    end else begin
      close_dwell(g);
    end
  endfunction

  function void close_dwell(int g);
    int t;
    int settle;
    bit pass;
    t = dwell_tap[g];
    if (t < 0) return;
    if (now - dwell_start[g] < 100) note_protocol($sformatf("group %0d tap %0d held for %0d cycles only", g, t, now - dwell_start[g]));

    // A window that a stopped forwarded clock left unfinished fails the group. The sequencer
    // stores 0 for it from that tap on, and its eye logs may still take a late window.
    settle = int'(train_cfg[15:8]);
    if (dwell_stopped[g] && !sweep_failed[g] && dwell_edges[g] >= settle + WINDOW_SHORT && dwell_edges[g] < settle + WINDOW_LONG)
      note_ambiguous($sformatf("group %0d forwarded clock stopped %0d edges into the window of tap %0d", g, dwell_edges[g], t));
    if (sweep_failed[g] || (dwell_stopped[g] && dwell_edges[g] < settle + WINDOW_SHORT)) begin
      if (verbose && !sweep_failed[g]) $display("MODEL %0d: group %0d fails the window of tap %0d", now, g, t);
      sweep_failed[g] = 1'b1;
      group_failed[g] = 1'b1;
      for (int p = 0; p < PHYSICAL_LANES; p++) begin
        sweep_pass[g][t][p] = 1'b0;
        eye_rise_state[g][p] = 2;
        eye_fall_state[g][p] = 2;
        eye_last[g][p] = 2;
      end
      sweep_seen[g] = t + 1;
      dwell_tap[g] = -1;
      return;
    end
    for (int p = 0; p < PHYSICAL_LANES; p++) begin
      pass = !dwell_fail[g][p];
      sweep_pass[g][t][p] = pass;
      if (eye_last[g][p] == 0 && pass) begin
        eye_rise[g][p] = t;
        eye_rise_state[g][p] = 1;
      end else if (eye_last[g][p] == 2 && pass && eye_rise_state[g][p] != 1) begin
        eye_rise[g][p] = t;
        eye_rise_state[g][p] = 2;
      end
      if (eye_last[g][p] == 1 && !pass) begin
        eye_fall[g][p] = t;
        eye_fall_state[g][p] = 1;
      end else if (eye_last[g][p] == 2 && !pass && eye_fall_state[g][p] != 1) begin
        eye_fall[g][p] = t;
        eye_fall_state[g][p] = 2;
      end
      eye_last[g][p] = pass ? 1 : 0;
    end
    sweep_seen[g] = t + 1;
    dwell_tap[g] = -1;
  endfunction

  function void train_start();
    if (train_state >= 1 && train_state <= 4) return;
    train_state = 1;
    group_failed = '0;
    group_running = '0;
    for (int g = 0; g < GROUPS; g++) begin
      sweep_seen[g] = 0;
      sweep_failed[g] = 1'b0;
      write_dp_reset(g, 1'b1);
    end
  endfunction

  // The sequencer has centred the lanes and built the maps
  function void maps_ready();
    int min_width;
    int count;
    int failed_lanes [$];
    int first;
    int width;

    min_width = int'(train_cfg[4:0]);
    for (int g = 0; g < GROUPS; g++) begin
      close_dwell(g);
      if (sweep_seen[g] != TAPS) note_protocol($sformatf("group %0d swept %0d taps", g, sweep_seen[g]));
      for (int t = 0; t < TAPS; t++) begin
        logic [31:0] vector;
        vector = '0;
        for (int p = 0; p < PHYSICAL_LANES; p++) vector[p] = sweep_pass[g][t][p];
        pass_map[4 * t + g] = vector;
        pass_known[4 * t + g] = 1'b1;
      end
      failed_lanes.delete();
      for (int p = 0; p < PHYSICAL_LANES; p++) begin
        run_first[g][p] = 0;
        run_width[g][p] = 0;
        first = -1;
        for (int t = 0; t <= TAPS; t++) begin
          if (t < TAPS && sweep_pass[g][t][p]) begin
            if (first < 0) first = t;
          end else if (first >= 0) begin
            width = t - first;
            if (width > run_width[g][p]) begin
              run_width[g][p] = width;
              run_first[g][p] = first;
            end
            first = -1;
          end
        end
        center[g][p] = run_first[g][p] + run_width[g][p] / 2;
        lane_failed[g][p] = run_width[g][p] < min_width;
        if (lane_failed[g][p]) failed_lanes.push_back(p);
        pass_map[128 + 32 * g + p] = {15'd0, lane_failed[g][p], 6'(run_width[g][p]), 5'(run_first[g][p]), 5'(center[g][p])};
        pass_known[128 + 32 * g + p] = 1'b1;
      end
      count = failed_lanes.size();
      repair_map[g] = '0;
      repair_map[g][21:17] = 5'(count);
      // The sequencer writes no REPAIR to a failed group, which keeps its value
      if (count > 2 || sweep_failed[g]) begin
        group_failed[g] = 1'b1;
        repair_map[g][16] = 1'b1;
      end else begin
        logic [13:0] value;
        value = '0;
        if (count > 0) value[5:0] = {1'b1, 5'(failed_lanes[0])};
        if (count > 1) value[13:8] = {1'b1, 5'(failed_lanes[1])};
        repair_map[g][13:0] = value;
        set_repair(g, value);
        repair_known[g] = 1'b1;
      end
    end
    irq_status[IRQ_MAPS_READY] = 1'b1;
    if (group_failed != 0) irq_status[IRQ_GROUP_FAIL] = 1'b1;
    train_state = 3;
  endfunction

  function void confirm();
    if (train_state != 3) return;
    train_state = 4;
    for (int g = 0; g < GROUPS; g++) align_restart(g);
  endfunction

  // The sequencer has released the good groups
  function void trained();
    bit all_locked;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_failed[g]) continue;
      all_locked = 1'b1;
      for (int p = 0; p < PHYSICAL_LANES; p++) if (logical_of[g][p] >= 0 && !locked[g][p]) all_locked = 1'b0;
      if (!all_locked) begin
        group_failed[g] = 1'b1;
        repair_map[g][16] = 1'b1;
        irq_status[IRQ_GROUP_FAIL] = 1'b1;
        continue;
      end
      write_dp_reset(g, 1'b0);
      group_running[g] = 1'b1;
    end
    irq_status[IRQ_TRAINED] = 1'b1;
    train_state = 5;
  endfunction

  // ---------------------------------------------------------------- registers

  function int saturate(int value);
    return (value > 65535) ? 65535 : value;
  endfunction

  function void write_dp_reset(int g, bit value);
    if (value && !dp_reset[g]) begin
      if (reading[g] && word_index[g] >= LINE_WORDS - 6) note_ambiguous($sformatf("datapath reset of group %0d at the end of a line", g));
      if (now - last_line_end[g] < margin) note_ambiguous($sformatf("datapath reset of group %0d just after a line", g));
      dp_reset[g] = 1'b1;
      dp_changed[g] = now;
      clear_datapath(g);
    end else if (!value && dp_reset[g]) begin
      if (now - last_start_seen[g] < margin) note_ambiguous($sformatf("datapath reset of group %0d released next to a start code", g));
      dp_reset[g] = 1'b0;
      dp_changed[g] = now;
      dp_release_at[g] = now + 12;
      clear_datapath(g);
    end
  endfunction

  function void count_clear(int g);
    clock_stops[g] = 0;
    line_timeouts[g] = 0;
    drop_partial[g] = 0;
    lines[g] = 0;
    drop_full[g] = 0;
    drop_header[g] = 0;
    flushes[g] = 0;
    drop_release[g] = 0;
    refused[g] = 1'b0;

    // Mismatches since the transfer started may have come before or after the clear
    for (int p = 0; p < PHYSICAL_LANES; p++) begin
      int recent;
      recent = prbs_since(g, p, now - CLEAR_WINDOW);
      if (prbs_settled[g] > now - CLEAR_WINDOW) recent += prbs_extra[g][p];
      prbs_extra[g][p] = (recent > 255) ? 255 : recent;
      prbs_count[g][p] = 0;
    end
    prbs_settled[g] = now + 8;
  endfunction

  function void apb_write(int address, logic [31:0] data);
    int window;
    int offset_in;
    int g;
    int r;
    window = (address >> 10) & 15;
    offset_in = address & 'h3FC;
    if (window == 0) begin
      case (offset_in)
        REG_CTRL: begin
          if (data[0]) train_start();
          if (data[1]) confirm();
        end
        REG_TRAIN_CFG: train_cfg = data & 32'hFFFF_FF1F;
        REG_IRQ_STATUS: irq_status = irq_status & ~data[11:0];
        REG_IRQ_ENABLE: irq_enable = data[15:0] & 16'hFF1F;
        REG_LINES_RELEASED: lines_released = 0;
        REG_LINES_MISMATCH: lines_mismatch = 0;
        REG_LINES_TIMEOUT: lines_timeout = 0;
        default: begin
          if (offset_in >= REG_CRC_GOOD && offset_in < REG_CRC_GOOD + 16) crc_good[(offset_in - REG_CRC_GOOD) / 4] = 0;
          if (offset_in >= REG_CRC_BAD && offset_in < REG_CRC_BAD + 16) crc_bad[(offset_in - REG_CRC_BAD) / 4] = 0;
        end
      endcase
    end else if (window == 1) begin
      if (train_state < 1 || train_state > 4) begin
        pass_map[offset_in / 4] = data;
        pass_known[offset_in / 4] = 1'b1;
      end
    end else if (window >= 2 && window <= 5) begin
      g = window - 2;
      r = offset_in / 4;
      case (r)
        P_CTRL: begin
          write_dp_reset(g, data[0]);
          if (data[1]) align_restart(g);
          if (data[2]) count_clear(g);
        end
        P_REPAIR: begin
          if (reset_in_effect(g) && now - dp_changed[g] > 40) begin
            set_repair(g, data[13:0] & 14'h3F3F);
            repair_known[g] = 1'b1;
          end else if (!reset_in_effect(g) && now - dp_changed[g] > 40) begin
            refused[g] = 1'b1;
          end else begin
            note_ambiguous($sformatf("REPAIR write to group %0d while the datapath reset changes", g));
          end
        end
        P_LOST_LO: lost[g][15:0] = lost[g][15:0] & ~data[15:0];
        P_LOST_HI: lost[g][23:16] = lost[g][23:16] & ~data[7:0];
        P_IRQ_STATUS: pirq_status[g] = pirq_status[g] & ~data[5:0];
        P_IRQ_ENABLE: pirq_enable[g] = data[5:0];
        default: ;
      endcase
    end
  endfunction

  function logic [3:0] partition_irq();
    logic [3:0] level;
    for (int g = 0; g < GROUPS; g++) level[g] = |(pirq_status[g] & pirq_enable[g]);
    return level;
  endfunction

  function logic [15:0] top_irq_status();
    return {partition_irq(), irq_status};
  endfunction

  function bit irq_level();
    return |(top_irq_status() & irq_enable);
  endfunction

  // Expected read data: mask bits are checked, error is the expected pslverr
  function void expect_read(int address, output logic [31:0] value, output logic [31:0] mask, output bit error);
    int window;
    int offset_in;
    int g;
    int r;
    int p;
    int low;
    int high;
    window = (address >> 10) & 15;
    offset_in = address & 'h3FC;
    value = '0;
    mask = '1;
    error = 1'b0;
    if (window == 0) begin
      case (offset_in)
        REG_ID: value = 32'hD2D0_0001;
        REG_CTRL: value = '0;
        REG_TRAIN_CFG: value = train_cfg;
        REG_TRAIN_STATUS: value = {20'd0, group_running, group_failed, 1'b0, 3'(train_state)};
        REG_IRQ_STATUS: value = {16'd0, top_irq_status()};
        REG_IRQ_ENABLE: value = {16'd0, irq_enable};
        REG_LATENCY: value = latency_seen ? 32'h0000_0707 : 32'h0;
        REG_LINES_RELEASED: value = lines_released;
        REG_LINES_MISMATCH: begin
          value = lines_mismatch;
          if (realign_open(address)) mask = '0;
        end
        REG_LINES_TIMEOUT: begin
          value = lines_timeout;
          if (realign_open(address)) mask = '0;
        end
        default: begin
          if (offset_in >= REG_REPAIR_MAP && offset_in < REG_REPAIR_MAP + 16) begin
            g = (offset_in - REG_REPAIR_MAP) / 4;
            value = repair_map[g];
            if (repair_map[g][16]) mask[13:0] = '0;
          end else if (offset_in >= REG_CRC_GOOD && offset_in < REG_CRC_GOOD + 16) begin
            value = crc_good[(offset_in - REG_CRC_GOOD) / 4];
          end else if (offset_in >= REG_CRC_BAD && offset_in < REG_CRC_BAD + 16) begin
            value = crc_bad[(offset_in - REG_CRC_BAD) / 4];
          end else begin
            error = 1'b1;
            mask = '0;
          end
        end
      endcase
    end else if (window == 1) begin
      if (train_state >= 1 && train_state <= 4) begin
        error = 1'b1;
        mask = '0;
      end else begin
        value = pass_map[offset_in / 4];
        if (!pass_known[offset_in / 4]) mask = '0;
        if (offset_in / 4 >= 128 && pass_known[offset_in / 4] && value[15:10] == 0) mask[9:0] = '0;
      end
    end else if (window >= 2 && window <= 5) begin
      g = window - 2;
      r = offset_in / 4;
      mask[31:16] = '1;
      if (r == P_LOCKED_LO || r == P_LOCKED_HI || (r >= P_PRBS_ERRORS && r < P_PRBS_ERRORS + PHYSICAL_LANES)
          || (r >= P_EYE && r < P_EYE + PHYSICAL_LANES) || (r >= P_ALIGN && r < P_ALIGN + PHYSICAL_LANES)) begin
        if (now - last_edge[g] > 4 && now - last_edge[g] < 2 * STOP_CYCLES)
          note_ambiguous($sformatf("read of group %0d's forwarded domain as its clock stops", g));
        if (stopped[g]) begin
          error = 1'b1;
          return;
        end
      end
      case (r)
        P_CTRL: value = {31'd0, dp_reset[g]};
        P_STATUS: begin
          value = {28'd0, stopped[g], 1'b0, refused[g], reset_in_effect(g)};
          if (now - dp_changed[g] < 40 || now - stop_changed[g] < 40) mask[0] = 1'b0;
          if (now - stop_changed[g] < 8 || (!stopped[g] && now - last_edge[g] > 4)) mask[3] = 1'b0;
          if (now - last_start_seen[g] < 400 || now - last_flush[g] < 400) mask[2] = 1'b0;
        end
        P_REPAIR: begin
          value = {18'd0, repair[g]};
          if (!repair_known[g]) mask[13:0] = '0;
        end
        P_LOCKED_LO: for (int k = 0; k < 16; k++) value[k] = locked[g][k];
        P_LOCKED_HI: for (int k = 16; k < PHYSICAL_LANES; k++) value[k - 16] = locked[g][k];
        P_LOST_LO: value = {16'd0, lost[g][15:0]};
        P_LOST_HI: value = {24'd0, lost[g][23:16]};
        P_MISSING_LO: value = {16'd0, missing[g][15:0]};
        P_MISSING_HI: value = {24'd0, missing[g][23:16]};
        P_LINES: value = lines[g];
        P_DROP_FULL: value = drop_full[g];
        P_DROP_HEADER: value = drop_header[g];
        P_FLUSHES: value = flushes[g];
        P_DROP_RELEASE: begin
          value = drop_release[g];
          if (realign_open(address)) mask = '0;
        end
        P_IRQ_STATUS: value = {26'd0, pirq_status[g]};
        P_IRQ_ENABLE: value = {26'd0, pirq_enable[g]};
        P_SWEEP_TAP: begin
          value = sweep_tap[g];
          if (dwell_tap[g] >= 0 && now - dwell_start[g] < 60) mask[4:0] = '0;
        end
        P_CLOCK_STOPS: value = clock_stops[g];
        P_LINE_TIMEOUTS: value = line_timeouts[g];
        P_DROP_PARTIAL: value = drop_partial[g];
        default: begin
          if (r >= P_PRBS_ERRORS && r < P_PRBS_ERRORS + PHYSICAL_LANES) begin
            p = r - P_PRBS_ERRORS;
            prbs_bounds(g, p, low, high);
            value = low;
            if (low != high) mask[7:0] = '0;
          end else if (r >= P_EYE && r < P_EYE + PHYSICAL_LANES) begin
            p = r - P_EYE;
            value[4:0] = 5'(eye_rise[g][p]);
            value[5] = eye_rise_state[g][p] == 1;
            value[12:8] = 5'(eye_fall[g][p]);
            value[13] = eye_fall_state[g][p] == 1;
            value[14] = eye_last[g][p] == 1;
            // A tap never seen keeps its reset value 0, and bit 14 reads 0 until the first window
            if (eye_rise_state[g][p] == 2) mask[5:0] = '0;
            if (eye_fall_state[g][p] == 2) mask[13:8] = '0;
            if (sweep_failed[g]) mask[14] = 1'b0;
          end else if (r >= P_ALIGN && r < P_ALIGN + PHYSICAL_LANES) begin
            p = r - P_ALIGN;
            value[4] = locked[g][p];
            mask[3:0] = '0;
          end
        end
      endcase
    end else begin
      error = 1'b1;
      mask = '0;
    end
  endfunction

  // ---------------------------------------------------------------- top, every clk_core cycle

  function void core_cycle();
    bit some;
    bit every;
    bit any_busy;
    bit waits;
    bit sure_wait;
    bit wait_doubt;
    int decided;
    now++;

    for (int g = 0; g < GROUPS; g++) begin
      if (in_reset) last_edge[g] = now;
      if (!stopped[g] && now - last_edge[g] >= STOP_CYCLES) clock_stop(g);
      if (datapath_active(g) && reading[g] && word_index[g] > 0 && now - last_set[g] >= LINE_TIMEOUT_CYCLES) line_timeout(g);
    end

    for (int s = 0; s < GROUPS; s++) begin
      if (start_open[s] && now >= start_due[s]) line_start(s);
      while (pending[s].size() > 0 && pending[s].at(0).complete <= now) begin
        if (held[s].size() == 0) oldest_since[s] = now;
        held[s].push(pending[s].pop());
        lines[s] = saturate(lines[s] + 1);
        completed[s]++;
      end
      if (was_empty[s] != (held[s].size() == 0)) begin
        was_empty[s] = held[s].size() == 0;
        empty_changed[s] = now;
      end
      if (lost_due[s] >= 0 && now >= lost_due[s]) line_lost(s);
    end

    some = 1'b0;
    every = 1'b1;
    any_busy = 1'b0;
    for (int s = 0; s < GROUPS; s++) begin
      if (held[s].size() > 0) some = 1'b1;
      else every = 1'b0;
      if (now < busy_until[s]) any_busy = 1'b1;
    end

    // Time-out of held lines, counted while some stripe holds one. A due decision goes first.
    if (!some) restart_timeout("no line held");
    else if (now < flush_until) timeout_count = 0;
    else timeout_count++;

    if (early_pending && now > early_until) begin
      note_realign_once("the design may have taken a decision that the model never took");
      early_pending = 1'b0;
    end

    // Whether the time-out has surely waited in every cycle since its count came within the margin,
    // or within wait_margin, up to a decision in this cycle
    sure_wait = 1'b1;
    if (timeout_count <= 2 * LINE_CYCLES - margin) waited = 1'b1;
    if (timeout_count < 2 * LINE_CYCLES - wait_margin) waited_near = 1'b1;
    if (timeout_count > 2 * LINE_CYCLES - margin) wait_state(every, waits, sure_wait, wait_doubt);

    decided = 0;
    if (now >= next_decision) begin
      decided = (some && !any_busy) ? decide() : 0;
      if (decided != 1 && timeout_count >= 2 * LINE_CYCLES && !timeout_waits(every)) begin
        if (decided == 2) note_realign("a decision may come next to the time-out");
        time_out(every);
      end
    end
    if (decided != 1 && !sure_wait) begin
      waited = 1'b0;
      if (timeout_count >= 2 * LINE_CYCLES - wait_margin) waited_near = 1'b0;
    end
  endfunction

  // Kept codes: -1 for no kept number, else the number, plus 1024 where it is backed, plus 2048
  // times the count of numbers that the stripe lacks, a row that ends at the kept number, plus 8192
  // times one more than the number kept before the row began (0 for none)
  function int kept_number(int code);
    return (code < 0) ? -1 : code % 1024;
  endfunction

  function bit kept_backed(int code);
    return code >= 0 && (code / 1024) % 2 == 1;
  endfunction

  function int kept_lacking(int code);
    return (code < 0) ? 0 : (code / 2048) % 4;
  endfunction

  function int kept_base(int code);
    return (code < 0) ? -1 : code / 8192 - 1;
  endfunction

  function int kept_code(int number, bit backed, int lacking, int base = -1);
    if (number < 0) return -1;
    return number + 1024 * int'(backed) + 2048 * lacking + 8192 * ((lacking > 0) ? base + 1 : 0);
  endfunction

  function int unbacked(int code);
    return kept_code(kept_number(code), 1'b0, kept_lacking(code), kept_base(code));
  endfunction

  // The code after a line is given up for number, which the stripe then lacks. A number right
  // after the kept one adds to the row, up to three, and a row of three moves on by one.
  function int kept_lacked(int code, int number, bit backed);
    if (kept_lacking(code) > 0 && number == (kept_number(code) + 1) % 1024) begin
      if (kept_lacking(code) < 3) return kept_code(number, backed, kept_lacking(code) + 1, kept_base(code));
      return kept_code(number, backed, 3, (kept_number(code) - 2 + 1024) % 1024);
    end
    return kept_code(number, backed, 1, kept_number(code));
  endfunction

  // The first number of stripe code's row, which a stripe at the place before it takes
  function int first_lacked(int code);
    return (kept_number(code) - kept_lacking(code) + 1 + 1024) % 1024;
  endfunction

  function bit lacks_number(int code, int number);
    for (int k = 0; k < kept_lacking(code); k++) if (number == (kept_number(code) - k + 1024) % 1024) return 1'b1;
    return 1'b0;
  endfunction

  // Lost lines at the front of stripe s, which then has a lost place after its kept number
  function int lost_place(int s);
    return (lost_ahead[s] == 0) ? lost_lines[s] : 0;
  endfunction

  // The partition drops the line that it is writing, or one that found no SRAM free. The line is
  // placed behind the complete lines that the stripe holds, together with lines lost just before it
  // with no line completed in between, up to three. A line lost later while others are still placed
  // is not placed.
  function void line_lost(int s);
    bit in_row;
    bit placed;
    lost_due[s] = -1;
    if (lost_header[s] && start_full[s]) return;
    if (line_near(s) || now < flush_until + header_margin)
      note_realign($sformatf("stripe %0d loses a line next to a change of its held lines", s));
    in_row = lost_lines[s] > 0 && completed[s] == lost_mark[s];
    if (lost_lines[s] > 0 && !in_row && lost_ahead[s] == 0)
      note_realign($sformatf("stripe %0d loses a line while it has a lost place", s));
    placed = 1'b1;
    if (lost_lines[s] == 0) begin
      lost_lines[s] = 1;
      lost_ahead[s] = held[s].size();
    end else if (in_row && lost_lines[s] < 3) begin
      lost_lines[s]++;
    end else begin
      placed = 1'b0;
    end
    lost_mark[s] = completed[s];
    lost_at[s] = now;
    if (verbose) $display("MODEL %0d: stripe %0d loses the line being written, holding %0d, %s", now, s, held[s].size(),
                          placed ? $sformatf("%0d lost behind %0d held", lost_lines[s], lost_ahead[s]) : "not placed");
  endfunction

  // A line of stripe s completes next to now
  function bit line_near(int s);
    for (int k = 0; k < held[s].size(); k++) if (held[s].at(k).complete > now - header_margin) return 1'b1;
    return pending[s].size() > 0 && pending[s].at(0).complete < now + header_margin;
  endfunction

  // Stripe s gives up its oldest held line, which may bring its placed lost lines to the front
  function void gave_up(int s);
    if (lost_lines[s] > 0 && lost_ahead[s] > 0) lost_ahead[s]--;
  endfunction

  // With all four holding a line, the time-out waits while a stripe's line waits for its next header
  // or the end of its run. The wait begins when the line completes, which the model places against
  // the time-out's count to within wait_margin, and a kept number left open may decide whether the
  // line waits at all. Its end needs no margin, since the next header or the run end that ends it
  // makes a decision due in the same cycle. sure is set when a stripe waits with no such doubt.
  function void wait_state(bit every, output bit waits, output bit sure, output bit doubt);
    bit known;
    bit known_doubt;
    bit [9:0] next_number;
    bit ended;
    bit ended_doubt;
    waits = 1'b0;
    sure = 1'b0;
    doubt = 1'b0;
    for (int s = 0; s < GROUPS; s++) begin
      if (held[s].size() == 0) begin
        if (pending[s].size() > 0 && pending[s].at(0).complete < now + wait_margin) doubt = 1'b1;
        continue;
      end
      if (lost_place(s) > 0) continue;
      next_status(s, 0, now, known, known_doubt, next_number);
      run_end_status(s, 0, now, ended, ended_doubt);
      if (!header_wait(s, kept[s], known, ended)) continue;
      waits = 1'b1;
      if (timeout_count - (now - empty_changed[s]) > 2 * LINE_CYCLES - wait_margin
          || (kept_other[s] >= -1 && !header_wait(s, kept_other[s], known, ended)))
        doubt = 1'b1;
      else
        sure = 1'b1;
    end
    if (!every) begin
      waits = 1'b0;
      sure = 1'b0;
    end
  endfunction

  function bit timeout_waits(bit every);
    bit waits;
    bit sure;
    bit doubt;
    wait_state(every, waits, sure, doubt);
    if (doubt && !sure) note_realign_once("the time-out's wait for a next header rests on a status edge");
    if (verbose && waits) $display("MODEL %0d: the time-out waits for a next header, count %0d", now, timeout_count);
    return waits;
  endfunction

  // Stripe s's oldest line, against kept code, waits for its next header or the end of its run.
  // A line after a backed number waits as well, although it is open at once.
  function bit header_wait(int s, int code, bit known, bit ended);
    return !in_sequence_with(code, held[s].at(0).number) && !known && !(held[s].size() == 1 && ended);
  endfunction

  function bit in_sequence_with(int code, bit [9:0] number);
    return kept_number(code) >= 0 && int'(number) == (kept_number(code) + 1) % 1024;
  endfunction

  function void note_realign_once(string what);
    if (now < noted_until) return;
    noted_until = now + margin;
    note_realign(what);
  endfunction

  // A line takes an SRAM at its start codes. The SRAMs of complete lines, of lines on their way
  // to complete and of a read are not free.
  function void line_start(int s);
    int taken;
    start_open[s] = 1'b0;
    start_seen[s] = now;
    taken = held[s].size() + pending[s].size() + ((now < busy_until[s]) ? 1 : 0);
    if (taken < 4) return;
    if (now - last_free[s] < margin || (busy_until[s] > now - margin && busy_until[s] < now + margin))
      note_ambiguous($sformatf("stripe %0d starts a line next to an SRAM becoming free", s));
    if (verbose) $display("MODEL %0d: stripe %0d line start finds no SRAM free", now, s);
    start_full[s] = 1'b1;
    drop_full[s] = saturate(drop_full[s] + 1);
    pirq_status[s][PIRQ_FULL] = 1'b1;
    lost_due[s] = now + 1;
    lost_header[s] = 1'b0;
  endfunction

  // A held line of stripe s is dropped
  function void held_dropped(int s);
    if (start_full[s] && now - start_seen[s] < margin)
      note_ambiguous($sformatf("stripe %0d drops a line just after a line start found no SRAM free", s));
    last_free[s] = now;
  endfunction

  function void restart_timeout(string why);
    if (timeout_count > 2 * LINE_CYCLES - margin && timeout_count <= 2 * LINE_CYCLES + margin)
      note_realign($sformatf("%s after lines held for %0d cycles, next to the time-out", why, timeout_count));
    timeout_count = 0;
  endfunction

  // The controller drops the lines held now one at a time. Lines that complete meanwhile stay,
  // and the count starts again once the drops are done. Each stripe keeps the number of its last
  // line dropped, no kept number stays backed, and placed lost lines are cleared.
  function void time_out(bit every);
    int most;
    if (verbose) $display("MODEL %0d: time-out after %0d cycles", now, timeout_count);
    if (early_pending) note_realign_once("the design may have taken a decision before the time-out");
    early_pending = 1'b0;

    // Longest row of drops, found apart from the loop below: the simulator (5.046) loses a local
    // maximum taken in a loop that also clears the lists
    most = 0;
    for (int s = 0; s < GROUPS; s++) if (held[s].size() > most) most = held[s].size();

    for (int s = 0; s < GROUPS; s++) begin
      if (pending[s].size() > 0 && pending[s].at(0).complete < now + margin)
        note_realign($sformatf("stripe %0d completes a line next to the time-out", s));
      for (int k = 0; k < held[s].size(); k++) if (held[s].at(k).complete > now - margin)
        note_realign($sformatf("stripe %0d completed a line just before the time-out", s));
      if (every && busy_until[s] > now - margin && busy_until[s] < now + margin)
        note_realign($sformatf("stripe %0d ends a read next to the time-out", s));
      if (now - lost_at[s] < header_margin || (lost_due[s] >= 0 && lost_due[s] < now + header_margin))
        note_realign($sformatf("stripe %0d loses a line next to the time-out", s));
      lines_timeout = saturate(lines_timeout + held[s].size());
      drop_release[s] = saturate(drop_release[s] + held[s].size());
      if (verbose && held[s].size() > 0) $display("MODEL %0d: time-out drops %0d lines of stripe %0d", now, held[s].size(), s);
      if (held[s].size() > 0) begin
        held_dropped(s);
        kept[s] = kept_code(int'(held[s].at(held[s].size() - 1).number), 1'b0, 0);
        kept_other[s] = -2;
      end else begin
        kept[s] = unbacked(kept[s]);
        if (kept_other[s] >= -1) kept_other[s] = unbacked(kept_other[s]);
        if (kept_other[s] == kept[s]) kept_other[s] = -2;
      end
      lost_lines[s] = 0;
      lost_ahead[s] = 0;
      held[s].clear();
      oldest_since[s] = now;
    end
    irq_status[IRQ_TIMEOUT] = 1'b1;
    timeout_count = 0;
    flush_until = now + FLUSH_ROUND_CYCLES * most;
    next_decision = flush_until;
  endfunction

  // The line after stripe s's line k as the top sees it at cycle at: shown or not, whether that is
  // next to its edge, and its number. After the held lines it is the first line on its way to
  // complete, or the line being written once lb_next_valid has risen for its header.
  function void next_status(int s, int k, longint at, output bit known, output bit doubt, output bit [9:0] number);
    known = 1'b0;
    doubt = 1'b0;
    number = '0;
    if (held[s].size() > k + 1) begin
      known = 1'b1;
      number = held[s].at(k + 1).number;
    end else if (pending[s].size() > 0) begin
      known = 1'b1;
      number = pending[s].at(0).number;
    end else if (header_open(s)) begin
      number = header_number[s];
      known = at >= header_due[s];
      doubt = at > header_due[s] - header_margin && at < header_due[s] + header_margin;
    end else if (at - cut_at[s] < header_margin) begin
      number = cut_number[s];
      doubt = 1'b1;
    end
  endfunction

  // Stripe s's line k, its last, ends its run once it has been the only complete line for 48
  // cycles with no next header taken. The model counts from the line's completion, and a case in
  // which counting from its becoming the only line, or from a next line cut after its header,
  // would end the run at another time is in doubt.
  function void run_end_status(int s, int k, longint at, output bit ended, output bit doubt);
    longint from;
    longint later;
    ended = 1'b0;
    doubt = 1'b0;
    if (held[s].size() != k + 1 || pending[s].size() != 0) return;
    from = held[s].at(k).complete;
    later = from;
    if (k == 0 && oldest_since[s] > later) later = oldest_since[s];
    if (k > 0 && at > later) later = at;
    if (cut_at[s] > later) later = cut_at[s];
    ended = at >= from + RUN_END_CYCLES;
    doubt = (at > from + RUN_END_CYCLES - header_margin && at < from + RUN_END_CYCLES + header_margin)
            || ended != (at >= later + RUN_END_CYCLES);
  endfunction

  // Stripes a whose newest complete line leads some stripe b's by 3 or more. With a's oldest line
  // d = 1 to 3 ahead of b's, the advance is d + count a - count b, a's count taken from ahead and b's
  // from behind.
  function bit [GROUPS-1:0] wrong_ahead(int number [GROUPS], int ahead [GROUPS], int behind [GROUPS]);
    bit [GROUPS-1:0] wrong;
    int difference;
    wrong = '0;
    for (int a = 0; a < GROUPS; a++) begin
      for (int b = 0; b < GROUPS; b++) begin
        difference = line_difference(number[a], number[b]);
        if (difference >= 1 && difference <= 3 && difference + ahead[a] - behind[b] >= 3) wrong[a] = 1'b1;
      end
    end
    return wrong;
  endfunction

  // The stripe of those in from whose line gives a lost place its number: a trusted line first,
  // else the lowest stripe, -1 for none
  function int pick_filler(bit [GROUPS-1:0] from, int state [GROUPS]);
    int pick;
    pick = -1;
    for (int t = 0; t < GROUPS; t++)
      if (from[t] && (pick < 0 || (state[t] == LINE_TRUSTED && state[pick] != LINE_TRUSTED))) pick = t;
    return pick;
  endfunction

  // The decision that a status calls for: 0 none, 1 the drops and fills of step 1, 2 a release, 3
  // the drops of step 2. A stripe that holds no line, or has a lost place, takes part only through
  // what it lacks and its lost place. fresh marks an oldest line that completed next to now, and
  // arriving holds the number of a line about to complete on a stripe that holds none, else -1. A
  // case that the documents leave open, or that sits next to a line's completion, is named in why.
  function int judge(bit holds [GROUPS], int number [GROUPS], int count [GROUPS], int count_low [GROUPS],
                     int count_high [GROUPS], int kept_now [GROUPS], int lost_now [GROUPS], bit known [GROUPS],
                     bit [9:0] next_number [GROUPS], bit ended [GROUPS], bit starts [GROUPS], bit fresh [GROUPS],
                     int arriving [GROUPS], output bit [GROUPS-1:0] drop, output bit restart,
                     output bit [GROUPS-1:0] lagged, output bit [GROUPS-1:0] wrong_now,
                     output bit [GROUPS-1:0] filled, output bit [GROUPS-1:0] opened,
                     output int kept_after [GROUPS], output string why);
    bit in_sequence [GROUPS];
    bit confirmed [GROUPS];
    bit waits [GROUPS];
    int own [GROUPS];
    int state [GROUPS];
    int against [GROUPS];
    bit decided;
    bit same;
    bit one;
    int first;
    bit [GROUPS-1:0] fillers;
    bit [GROUPS-1:0] settled;
    int filler;
    bit placed [GROUPS];
    int kept_place [GROUPS];
    int early;
    bit race;
    bit [GROUPS-1:0] wrong;
    int widest;
    int agree;
    int majority;

    drop = '0;
    restart = 1'b0;
    lagged = '0;
    wrong_now = '0;
    filled = '0;
    opened = '0;
    why = "";
    kept_after = kept_now;

    // Each oldest line by its own stripe
    for (int s = 0; s < GROUPS; s++) begin
      placed[s] = 1'b0;
      kept_place[s] = -1;
      own[s] = LINE_WAITS;
      against[s] = -1;
      in_sequence[s] = holds[s] && lost_now[s] == 0 && in_sequence_with(kept_now[s], number[s]);
      confirmed[s] = holds[s] && known[s] && int'(next_number[s]) == (number[s] + 1) % 1024;
      waits[s] = 1'b0;
      if (!holds[s] || lost_now[s] > 0) continue;
      if (in_sequence[s]) own[s] = LINE_TRUSTED;
      else if (kept_backed(kept_now[s])) own[s] = LINE_OPEN;
      else if (confirmed[s]) own[s] = LINE_TRUSTED;
      else if (known[s] && !starts[s]) own[s] = LINE_CONTRADICTED;
      else if (known[s]) own[s] = LINE_OPEN;
      else if (count[s] == 1 && ended[s]) own[s] = LINE_OPEN;
      waits[s] = !in_sequence[s] && own[s] != LINE_CONTRADICTED && !known[s] && !(count[s] == 1 && ended[s]);
    end

    // Open lines by the other three, once all are at their place and trusted or open
    state = own;
    for (int s = 0; s < GROUPS; s++) begin
      if (own[s] != LINE_OPEN) continue;
      decided = 1'b1;
      same = 1'b1;
      one = 1'b1;
      first = -1;
      for (int t = 0; t < GROUPS; t++) begin
        if (t == s) continue;
        if ((own[t] != LINE_TRUSTED && own[t] != LINE_OPEN) || kept_number(kept_now[t]) != kept_number(kept_now[s]))
          decided = 1'b0;
        if (number[t] != number[s]) same = 1'b0;
        if (first < 0) first = number[t];
        else if (number[t] != first) one = 1'b0;
      end
      if (!decided) continue;
      if (same) begin
        state[s] = LINE_TRUSTED;
      end else if (one && !waits[s]) begin
        state[s] = LINE_CONTRADICTED;
        against[s] = first;
      end
    end

    // Step 1: contradicted lines
    for (int s = 0; s < GROUPS; s++) if (state[s] == LINE_CONTRADICTED) drop[s] = 1'b1;
    wrong_now = drop;

    // Lines that another stripe lacks: its row, and the line after its kept number while its
    // oldest line is trusted by confirmation
    for (int s = 0; s < GROUPS; s++) begin
      if (kept_number(kept_now[s]) < 0) continue;
      for (int t = 0; t < GROUPS; t++) begin
        if (t == s || !holds[t]) continue;
        if (!lacks_number(kept_now[s], number[t])
            && !(own[s] == LINE_TRUSTED && !in_sequence[s] && number[t] == (kept_number(kept_now[s]) + 1) % 1024))
          continue;
        if (wrong_now[t]) begin
          why = $sformatf("stripe %0d's contradicted line carries a number that stripe %0d lacks", t, s);
        end else begin
          drop[t] = 1'b1;
          lagged[t] = 1'b1;
        end
      end
    end

    // Stripes at the place before a row that another stripe lacks, which hold its first line
    for (int s = 0; s < GROUPS; s++) begin
      if (kept_lacking(kept_now[s]) == 0) continue;
      for (int t = 0; t < GROUPS; t++) begin
        if (t == s || !holds[t] || lost_now[t] > 0 || kept_number(kept_now[t]) != kept_base(kept_now[s])) continue;
        if (wrong_now[t]) begin
          why = $sformatf("stripe %0d's contradicted line stands at a place that stripe %0d lacks", t, s);
          continue;
        end
        if (placed[t] && kept_place[t] != kept_code(first_lacked(kept_now[s]), kept_backed(kept_now[s]), 0))
          why = $sformatf("stripe %0d stands at places that two stripes lack", t);
        drop[t] = 1'b1;
        lagged[t] = 1'b1;
        placed[t] = 1'b1;
        kept_place[t] = kept_code(first_lacked(kept_now[s]), kept_backed(kept_now[s]), 0);
      end
    end

    // Lost places, each filled from every stripe at its place that has none and whose line is not
    // contradicted. Where the fillers differ, the design may see those that complete a few cycles
    // apart one by one and take another.
    for (int s = 0; s < GROUPS; s++) begin
      if (lost_now[s] == 0) continue;
      fillers = '0;
      for (int t = 0; t < GROUPS; t++)
        if (t != s && holds[t] && lost_now[t] == 0 && state[t] != LINE_CONTRADICTED
            && kept_number(kept_now[t]) == kept_number(kept_now[s])) fillers[t] = 1'b1;
      filler = pick_filler(fillers, state);
      if (filler < 0) continue;
      settled = '0;
      for (int t = 0; t < GROUPS; t++) if (fillers[t] && !fresh[t]) settled[t] = 1'b1;
      early = pick_filler(settled, state);
      race = 1'b0;
      for (int t = 0; t < GROUPS; t++) begin
        if (fillers[t] && number[t] != number[filler] && (state[t] == LINE_TRUSTED) == (state[filler] == LINE_TRUSTED))
          why = $sformatf("the fillers of stripe %0d's lost place carry different numbers", s);
        if (fillers[t] && early < 0 && (number[t] != number[filler] || (state[t] == LINE_TRUSTED) != (state[filler] == LINE_TRUSTED)))
          race = 1'b1;
        if (!holds[t] && arriving[t] >= 0 && t != s && lost_now[t] == 0 && kept_number(kept_now[t]) == kept_number(kept_now[s])
            && (arriving[t] != number[filler] || in_sequence_with(kept_now[t], arriving[t]) != (state[filler] == LINE_TRUSTED)))
          race = 1'b1;
      end
      if (early >= 0 && (number[early] != number[filler] || (state[early] == LINE_TRUSTED) != (state[filler] == LINE_TRUSTED)))
        race = 1'b1;
      if (race) why = $sformatf("stripe %0d's lost place is filled next to a line completing on another stripe", s);
      drop |= fillers;
      lagged |= fillers;
      filled[s] = 1'b1;
      kept_after[s] = kept_lacked(kept_now[s], number[filler], state[filler] == LINE_TRUSTED);
    end

    // All four with a lost place after one kept number give it up
    same = 1'b1;
    for (int s = 0; s < GROUPS; s++)
      if (lost_now[s] == 0 || kept_number(kept_now[s]) != kept_number(kept_now[0])) same = 1'b0;
    if (same) begin
      for (int s = 0; s < GROUPS; s++) begin
        filled[s] = 1'b1;
        kept_after[s] = (kept_number(kept_now[s]) < 0) ? -1 : kept_code((kept_number(kept_now[s]) + 1) % 1024, 1'b0, 0);
      end
    end

    // Kept numbers of the lines dropped. A contradicted line with no kept number leaves a lost place.
    for (int s = 0; s < GROUPS; s++) begin
      if (!drop[s]) continue;
      if (lost_now[s] > 0) why = $sformatf("stripe %0d drops a line behind its lost place", s);
      if (placed[s]) kept_after[s] = kept_place[s];
      else if (!wrong_now[s]) kept_after[s] = kept_code(number[s], state[s] == LINE_TRUSTED, 0);
      else if (against[s] >= 0)
        kept_after[s] = kept_lacked(kept_now[s], against[s], !confirmed[s] && number[s] != (against[s] + 1) % 1024);
      else if (kept_number(kept_now[s]) >= 0)
        kept_after[s] = kept_lacked(kept_now[s], (kept_number(kept_now[s]) + 1) % 1024, 1'b0);
      else opened[s] = 1'b1;
    end
    restart = lagged != 0;
    if (drop != 0 || filled != 0) return 1;

    // Step 2 on four trusted lines
    for (int s = 0; s < GROUPS; s++) if (state[s] != LINE_TRUSTED) return 0;
    if (number[0] == number[1] && number[1] == number[2] && number[2] == number[3]) begin
      restart = 1'b1;
      for (int s = 0; s < GROUPS; s++) kept_after[s] = kept_code(number[s], 1'b1, 0);
      return 2;
    end

    widest = 0;
    for (int a = 0; a < GROUPS; a++)
      for (int b = 0; b < GROUPS; b++)
        if (line_difference(number[a], number[b]) > widest) widest = line_difference(number[a], number[b]);

    if (widest <= 3) begin
      // A count raises the advance of its own stripe and lowers that of the others, so a line that
      // completes next to the decision on either stripe of a pair can change the outcome
      if (wrong_ahead(number, count_low, count_high) != wrong_ahead(number, count_high, count_low))
        why = "a line completes next to a decision that depends on the lines held";

      // Lines leading by 3 or more are taken as wrong, else it is a lag
      wrong = wrong_ahead(number, count, count);
      restart = wrong == 0;
      for (int a = 0; a < GROUPS; a++)
        for (int b = 0; b < GROUPS; b++)
          if (restart ? line_difference(number[b], number[a]) > 0 : wrong[a]) drop[a] = 1'b1;
      for (int s = 0; s < GROUPS; s++) if (drop[s]) kept_after[s] = kept_code(number[s], restart, 0);
    end else begin
      majority = -1;
      for (int s = 0; s < GROUPS; s++) begin
        agree = 0;
        for (int k = 0; k < GROUPS; k++) if (number[k] == number[s]) agree++;
        if (agree >= 3) majority = number[s];
      end
      for (int s = 0; s < GROUPS; s++) begin
        drop[s] = (majority < 0) || (number[s] != majority);
        if (drop[s]) kept_after[s] = (majority < 0) ? kept_code(number[s], 1'b0, 0) : kept_lacked(kept_now[s], majority, 1'b1);
      end
    end
    return 3;
  endfunction

  // A decision packs its opened and filled lost places, its contradicted and lagging stripes,
  // restart, drops and kind. Drops by step 1 and by step 2 of the same lines, with the same kept
  // numbers after them, have the same effect, as when a line that ends its run is contradicted as
  // open where its next header would have let step 2 drop it.
  function bit [22:0] effect_of(bit [22:0] action);
    bit [22:0] effect;
    effect = action;
    effect[14:11] = '0;
    if (effect[1:0] == 2'd3) effect[1:0] = 2'd1;
    return effect;
  endfunction

  // Two decisions of step 1 that differ only in contradicted lines of stripes whose next headers
  // come a few cycles apart end the same: a stripe left out drops its line at the next decision,
  // and the lag that its new kept number calls for follows either way.
  function bit same_in_effect(bit [22:0] first, bit [22:0] second, int readings [$]);
    bit [GROUPS-1:0] apart;
    if (effect_of(first) == effect_of(second)) return 1'b1;
    if (first[1:0] != 2'd1 || second[1:0] != 2'd1 || first[10:7] != second[10:7] || first[22:15] != second[22:15]) return 1'b0;
    apart = first[5:2] ^ second[5:2];
    if ((apart & first[10:7]) != 0) return 1'b0;
    for (int t = 0; t < GROUPS; t++) begin
      if (!apart[t]) continue;
      if (!first[11 + t] && !second[11 + t]) return 1'b0;
      if (kept_number(kept[t]) < 0) return 1'b0;
      foreach (readings[k]) if (readings[k] == t) return 1'b0;
    end
    return 1'b1;
  endfunction

  function string doubt_names(int readings [$], int doubts [$]);
    string names;
    names = "";
    foreach (readings[k]) names = {names, $sformatf(", stripe %0d's kept number", readings[k])};
    foreach (doubts[k])
      names = {names, $sformatf(", stripe %0d's %s", doubts[k] / 3,
                                (doubts[k] % 3 == 0) ? "next header" : (doubts[k] % 3 == 1) ? "run end" : "run start")};
    return names.substr(2, names.len() - 1);
  endfunction

  // The decision on the status of this cycle. Status edges that the model times from its latency
  // guess, and a kept number left open, are tried both ways. The decision is due when the model's
  // own reading calls for one. Another reading may wait, as the design then decides the same a
  // little later, but one that calls for another decision is noted.
  // Returns 1 when a decision is taken, 2 when none is but the design may take one now, else 0.
  function int decide();
    bit holds [GROUPS];
    int number [GROUPS];
    int count [GROUPS];
    int count_low [GROUPS];
    int count_high [GROUPS];
    int lost_now [GROUPS];
    bit fresh [GROUPS];
    int arriving [GROUPS];
    bit known [GROUPS];
    bit known_doubt [GROUPS];
    bit [9:0] next_number [GROUPS];
    bit ended [GROUPS];
    bit ended_doubt [GROUPS];
    bit starts [GROUPS];
    int readings [$];
    int doubts [$];
    int kept_try [GROUPS];
    bit known_try [GROUPS];
    bit ended_try [GROUPS];
    bit starts_try [GROUPS];
    int kind;
    int kind_try;
    bit [GROUPS-1:0] drop;
    bit [GROUPS-1:0] drop_try;
    bit [GROUPS-1:0] lagged;
    bit [GROUPS-1:0] lagged_try;
    bit [GROUPS-1:0] wrong_now;
    bit [GROUPS-1:0] wrong_try;
    bit [GROUPS-1:0] filled;
    bit [GROUPS-1:0] filled_try;
    bit [GROUPS-1:0] opened;
    bit [GROUPS-1:0] opened_try;
    bit restart;
    bit restart_try;
    int kept_after [GROUPS];
    int kept_after_try [GROUPS];
    int kept_second [GROUPS];
    string why;
    string why_try;
    bit [22:0] action;
    bit [22:0] action_try;
    bit [22:0] early_action;
    bit early_seen;
    bit early_reading;
    bit split;
    int s;
    int dropped;

    for (int t = 0; t < GROUPS; t++) begin
      holds[t] = held[t].size() > 0;
      lost_now[t] = lost_place(t);
      fresh[t] = 1'b0;
      arriving[t] = -1;
      known[t] = 1'b0;
      known_doubt[t] = 1'b0;
      next_number[t] = '0;
      ended[t] = 1'b0;
      ended_doubt[t] = 1'b0;
      starts[t] = 1'b0;
      number[t] = -1;
      count[t] = 0;
      count_low[t] = 0;
      count_high[t] = 0;
      if (kept_other[t] >= -1) readings.push_back(t);
      if (!holds[t]) begin
        if (pending[t].size() > 0 && pending[t].at(0).complete < now + header_margin) arriving[t] = int'(pending[t].at(0).number);
        continue;
      end
      number[t] = int'(held[t].at(0).number);
      fresh[t] = held[t].at(0).complete > now - header_margin;
      count[t] = held[t].size();
      // Lines that complete next to the decision, one whose last words are still arriving among
      // them, may or may not be counted
      count_low[t] = 1;
      for (int k = 1; k < held[t].size(); k++) if (held[t].at(k).complete <= now - margin) count_low[t]++;
      count_high[t] = count[t];
      for (int k = 0; k < pending[t].size(); k++) if (pending[t].at(k).complete < now + margin) count_high[t]++;
      if (reading[t] && 6 * (LINE_WORDS - word_index[t]) + line_latency < margin) count_high[t]++;

      next_status(t, 0, now, known[t], known_doubt[t], next_number[t]);
      run_end_status(t, 0, now, ended[t], ended_doubt[t]);
      starts[t] = held[t].at(0).run_start;
      if (known_doubt[t]) doubts.push_back(3 * t);
      if (ended_doubt[t]) doubts.push_back(3 * t + 1);
      if (held[t].at(0).run_start_unsure) doubts.push_back(3 * t + 2);
    end

    kind = judge(holds, number, count, count_low, count_high, kept, lost_now, known, next_number, ended, starts, fresh, arriving,
                 drop, restart, lagged, wrong_now, filled, opened, kept_after, why);
    action = {opened, filled, wrong_now, lagged, restart, drop, 2'(kind)};
    for (int t = 0; t < GROUPS; t++) kept_second[t] = -2;
    split = 1'b0;
    early_seen = 1'b0;
    early_reading = 1'b0;
    early_action = '0;
    if (readings.size() + doubts.size() > 10) begin
      note_ambiguous($sformatf("%0d realignment status edges at one decision", readings.size() + doubts.size()));
      readings.delete();
      doubts.delete();
    end
    for (int combo = 1; combo < (1 << (readings.size() + doubts.size())); combo++) begin
      kept_try = kept;
      known_try = known;
      ended_try = ended;
      starts_try = starts;
      foreach (readings[k]) if (((combo >> k) & 1) != 0) kept_try[readings[k]] = kept_other[readings[k]];
      foreach (doubts[k]) begin
        if (((combo >> (readings.size() + k)) & 1) == 0) continue;
        s = doubts[k] / 3;
        case (doubts[k] % 3)
          0: known_try[s] = !known[s];
          1: ended_try[s] = !ended[s];
          default: starts_try[s] = !starts[s];
        endcase
      end
      kind_try = judge(holds, number, count, count_low, count_high, kept_try, lost_now, known_try, next_number, ended_try,
                       starts_try, fresh, arriving, drop_try, restart_try, lagged_try, wrong_try, filled_try, opened_try,
                       kept_after_try, why_try);
      action_try = {opened_try, filled_try, wrong_try, lagged_try, restart_try, drop_try, 2'(kind_try)};
      if (kind_try == 0) continue;
      if (kind != 0 && !same_in_effect(action_try, action, readings)) split = 1'b1;
      if (kind == 0) begin
        if (early_seen && !same_in_effect(action_try, early_action, readings)) split = 1'b1;
        early_seen = 1'b1;
        early_action = action_try;
        if ((combo & ((1 << readings.size()) - 1)) != 0) early_reading = 1'b1;
      end
      if (kind != 0 && effect_of(action_try) == effect_of(action)) begin
        for (int t = 0; t < GROUPS; t++) begin
          if (kept_after_try[t] == kept_after[t]) continue;
          if (kept_second[t] == -2) kept_second[t] = kept_after_try[t];
          else if (kept_second[t] != kept_after_try[t]) split = 1'b1;
        end
      end
    end
    if (split) note_realign_once($sformatf("the decision rests on %s", doubt_names(readings, doubts)));

    if (kind == 0) begin
      if (!early_seen) return 0;
      if (early_pending && !same_in_effect(early_action, early_outcome, readings))
        note_realign_once($sformatf("the design may take either of two decisions, on %s", doubt_names(readings, doubts)));
      // A kept number may let the design decide as much as a run end earlier
      if (!early_pending) begin
        early_pending = 1'b1;
        early_outcome = early_action;
        early_until = now + (early_reading ? RUN_END_CYCLES + header_margin : 2 * header_margin);
      end
      return 2;
    end
    if (early_pending && !same_in_effect(early_outcome, action, readings))
      note_realign_once("the design may have decided otherwise a few cycles earlier");
    early_pending = 1'b0;
    if (why != "") note_realign(why);
    // The count's place against the design's is known to within wait_margin once the late line that
    // began the wait completed, so a wait that began by then also holds off the time-out
    if (timeout_count > 2 * LINE_CYCLES - margin && timeout_count <= 2 * LINE_CYCLES + margin && !waited
        && !(timeout_count >= 2 * LINE_CYCLES - wait_margin && waited_near))
      note_realign($sformatf("decision after lines held for %0d cycles, next to the time-out", timeout_count));

    if (kind == 2) begin
      release_row();
    end else begin
      dropped = 0;
      for (int t = 0; t < GROUPS; t++) begin
        if (!drop[t]) continue;
        if (verbose) $display("MODEL %0d: stripe %0d drops line %0d (step %0d%s)", now, t, number[t], (kind == 1) ? 1 : 2,
                              restart ? ", with a lag" : "");
        void'(held[t].pop());
        oldest_since[t] = now;
        held_dropped(t);
        gave_up(t);
        drop_release[t] = saturate(drop_release[t] + 1);
        dropped++;
      end
      lines_mismatch = saturate(lines_mismatch + dropped);
      if (dropped > 0) irq_status[IRQ_MISMATCH] = 1'b1;
      next_decision = now + 6;

      // Lost places filled or given up, and those that contradicted lines leave
      for (int t = 0; t < GROUPS; t++) begin
        if (filled[t]) begin
          lost_lines[t]--;
          if (verbose) $display("MODEL %0d: stripe %0d's lost place after %0d is taken as line %0d", now, t,
                                kept_number(kept[t]), kept_number(kept_after[t]));
        end
        if (!opened[t]) continue;
        if (lost_lines[t] > 0) begin
          note_realign($sformatf("stripe %0d's contradicted line leaves a lost place while lost lines are placed", t));
        end else begin
          lost_lines[t] = 1;
          lost_ahead[t] = 0;
        end
      end
    end
    if (restart) timeout_count = 0;
    kept = kept_after;
    kept_other = kept_second;
    return 1;
  endfunction

  function void release_row();
    d2d_tb_line line;
    for (int s = 0; s < GROUPS; s++) begin
      line = held[s].pop();
      oldest_since[s] = now;
      released[s].push(line);
      gave_up(s);
      busy_until[s] = now + 256;
      if (line.crc_good()) begin
        crc_good[s] = saturate(crc_good[s] + 1);
      end else begin
        crc_bad[s] = saturate(crc_bad[s] + 1);
        irq_status[IRQ_CRC + s] = 1'b1;
      end
      if (s == 0 && verbose) $display("MODEL %0d: release line %0d", now, line.number);
    end
    released_at.push_back(now);
    lines_released = saturate(lines_released + 1);
    latency_seen = 1'b1;
    next_decision = now + 6;
  endfunction

  // Read data against the expectation; the two failed lanes of a repair map may come in either order
  function bit read_matches(int address, logic [31:0] data, bit error_seen);
    logic [31:0] value;
    logic [31:0] mask;
    bit error;
    logic [31:0] swapped;
    expect_read(address, value, mask, error);
    if (error_seen != error) return 1'b0;
    if (!error && ((address >> 10) & 15) >= 2 && ((address >> 10) & 15) <= 5
        && (address & 'h3FC) >= 4 * P_PRBS_ERRORS && (address & 'h3FC) < 4 * (P_PRBS_ERRORS + PHYSICAL_LANES)) begin
      int low;
      int high;
      prbs_bounds(((address >> 10) & 15) - 2, ((address & 'h3FC) / 4) - P_PRBS_ERRORS, low, high);
      return data[31:8] == 0 && int'(data[7:0]) >= low && int'(data[7:0]) <= high;
    end
    if (((data ^ value) & mask) == 0) return 1'b1;
    swapped = {data[31:14], data[5:0], 2'b00, data[13:8]};
    if (((address >> 10) & 15) == 0 && (address & 'h3FC) >= REG_REPAIR_MAP && (address & 'h3FC) < REG_REPAIR_MAP + 16)
      return ((swapped ^ value) & mask) == 0;
    if (((address >> 10) & 15) >= 2 && ((address >> 10) & 15) <= 5 && (address & 'h3FC) == 4 * P_REPAIR)
      return ((swapped ^ value) & mask) == 0;
    return 1'b0;
  endfunction

  // Nothing held, nothing on its way and no line being read in
  function bit drained();
    for (int g = 0; g < GROUPS; g++) begin
      if (pending[g].size() > 0 || held[g].size() > 0 || reading[g]) return 1'b0;
      if (now < busy_until[g]) return 1'b0;
    end
    return 1'b1;
  endfunction

endclass
