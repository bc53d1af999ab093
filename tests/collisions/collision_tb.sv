// Same-cycle collisions of interface.rst's "Requests that meet", timed on internal events
module collision_tb;

  import d2d_tb_pkg::*;

  localparam int STRIPE = 1;
  localparam int ATTEMPTS = 12;
  localparam int LOST_IDLE = 10;
  localparam int WORD_EDGES = 6;
  localparam logic [13:0] APB_REPAIR = 14'h2923;

  d2d_tb #(.HOSTED(1'b1)) bench ();

  // ---------------------------------------------------------------- hooks

  typedef enum int {
    TOP_IRQ,
    TOP_COUNTER,
    PART_IRQ,
    PART_COUNTER,
    PART_LOST,
    REPAIR,
    TRAIN_START,
    HOOKS
  } hook_e;

  localparam string NAMES [HOOKS] = '{"top IRQ_STATUS W1C against a CRC error", "top CRC_BAD clear against its count",
                                      "partition IRQ_STATUS W1C against a header drop",
                                      "partition COUNT_CLEAR against a header drop count",
                                      "partition LOST_LO W1C against a loss of lock",
                                      "APB write to REPAIR against the sequencer's", "TRAIN_START"};

  longint  cycle;
  realtime cycle_time;
  realtime core_period;
  realtime pclk_time;
  realtime pclk_period;
  realtime psel_time;

  longint      event_cycles [HOOKS][$];
  logic [23:0] event_bits [HOOKS][$];
  longint      write_cycles [HOOKS][$];
  longint      unseen [HOOKS][$];
  int          repair_writes;

  function automatic logic [23:0] event_now(int k);
    case (k)
      TOP_IRQ:      return 24'(bench.dut.u_reg_bank.irq_set[IRQ_CRC + STRIPE]);
      TOP_COUNTER:  return 24'(bench.dut.u_reg_bank.counter_increment[7 + STRIPE] != 0);
      PART_IRQ,
      PART_COUNTER: return 24'(bench.dut.u_stripe1.u_regs.event_drop_header);
      PART_LOST:    return {8'd0, bench.dut.u_stripe1.u_regs.event_lost_lock[15:0]};
      REPAIR:       return 24'(bench.dut.u_cfg_master.seq_start && bench.dut.u_cfg_master.seq_write
                               && bench.dut.u_cfg_master.seq_addr == 8'h02 && bench.dut.u_cfg_master.seq_mask[STRIPE]);
      default:      return '0;
    endcase
  endfunction

  function automatic bit write_now(int k);
    case (k)
      TOP_IRQ:      return bench.dut.u_reg_bank.top_write && bench.dut.u_reg_bank.offset == 8'h04;
      TOP_COUNTER:  return bench.dut.u_reg_bank.counter_clear[7 + STRIPE];
      PART_IRQ:     return bench.dut.u_stripe1.u_regs.write_irq_status;
      PART_COUNTER: return bench.dut.u_stripe1.u_regs.count_clear;
      PART_LOST:    return bench.dut.u_stripe1.u_regs.write_lost_low;
      REPAIR:       return bench.dut.u_cfg_master.apb_start && bench.dut.u_cfg_master.apb_write
                           && bench.dut.u_cfg_master.apb_addr == 8'h02 && bench.dut.u_cfg_master.apb_group == 2'(STRIPE);
      TRAIN_START:  return bench.dut.u_reg_bank.top_write && bench.dut.u_reg_bank.offset == 8'h01;
      default:      return 1'b0;
    endcase
  endfunction

  // Values before the edge, so an event and a write that the same edge takes share a cycle number
  always @(posedge bench.clk_core) begin
    logic [23:0] bits;
    if (cycle > 0) core_period = $realtime - cycle_time;
    cycle++;
    cycle_time = $realtime;
    for (int k = 0; k < HOOKS; k++) begin
      bits = event_now(k);
      if (bits != 0) begin
        event_cycles[k].push_back(cycle);
        event_bits[k].push_back(bits);
        unseen[k].push_back(cycle);
      end
      if (write_now(k)) write_cycles[k].push_back(cycle);
    end
    if (bench.dut.u_stripe1.u_regs.write_repair) repair_writes++;
  end

  always @(posedge bench.apb_pclk) begin
    if (pclk_time > 0) pclk_period = $realtime - pclk_time;
    pclk_time = $realtime;
  end

  always @(posedge bench.apb_psel) psel_time = $realtime;

  function automatic void clear_hooks();
    for (int k = 0; k < HOOKS; k++) begin
      event_cycles[k].delete();
      event_bits[k].delete();
      write_cycles[k].delete();
    end
  endfunction

  // ---------------------------------------------------------------- aiming a transfer at a cycle

  // A write reaches the hook in the first core cycle that ends at or after psel rises plus a
  // delay of the bridge. Each transfer narrows that delay to (delay_low, delay_high].
  realtime delay_low [HOOKS];
  realtime delay_high [HOOKS];

  function automatic realtime edge_time(longint n);
    return cycle_time + (n - cycle) * core_period;
  endfunction

  function automatic longint cycle_at(realtime t);
    real steps;
    longint whole;
    steps = (t - cycle_time) / core_period;
    whole = longint'($floor(steps));
    if (steps - whole > 1.0e-6) whole++;
    return cycle + whole;
  endfunction

  function automatic void learn(int k, realtime selected, longint landed);
    realtime low;
    realtime high;
    low = edge_time(landed - 1) - selected;
    high = edge_time(landed) - selected;
    if (low > delay_low[k]) delay_low[k] = low;
    if (high < delay_high[k]) delay_high[k] = high;
    if (delay_low[k] >= delay_high[k]) begin
      bench.fail($sformatf("%s: bridge delay not consistent (%0.3f to %0.3f)", NAMES[k], delay_low[k], delay_high[k]));
      delay_low[k] = low;
      delay_high[k] = high;
    end
  endfunction

  // The APB clock edge at which a transfer lands nearest to cycle target, as sure as the
  // measurements allow. Edges come every 3 core cycles or so, so a target may be out of reach.
  function automatic realtime aim(int k, longint target);
    realtime candidate;
    realtime best;
    longint early;
    longint late;
    longint distance;
    longint best_distance;
    if (delay_high[k] > 1.0e8) return edge_time(target) - 12.0 * core_period;
    best = -1.0;
    best_distance = 1000;
    for (int j = 2; j < 4000; j++) begin
      candidate = pclk_time + j * pclk_period;
      early = cycle_at(candidate + delay_low[k] + 1.0e-3);
      late = cycle_at(candidate + delay_high[k]);
      if (early > target + 4) break;
      distance = (early - target) ** 2 + (late - target) ** 2 + ((early == late) ? 0 : 1);
      if (distance < best_distance) begin
        best = candidate;
        best_distance = distance;
      end
    end
    return best;
  endfunction

  // An APB clock edge from which a write surely lands in cycle target (side 0), in the latest
  // cycle before it (side -1) or in the earliest cycle after it (side 1), at most NEAR cycles
  // from it
  localparam int NEAR = 4;

  function automatic bit sure_edge(int k, longint target, int side, output realtime start, output longint landing);
    realtime candidate;
    longint early;
    longint late;
    bit found;
    found = 1'b0;
    if (delay_high[k] > 1.0e8) return 1'b0;
    for (int j = 2; j < 4000; j++) begin
      candidate = pclk_time + j * pclk_period;
      early = cycle_at(candidate + delay_low[k] + 1.0e-3);
      late = cycle_at(candidate + delay_high[k]);
      if (early > target + NEAR) break;
      if (early == late) begin
        if ((side == 0 && early == target) || (side > 0 && early > target)) begin
          start = candidate;
          landing = early;
          return 1'b1;
        end
        if (side < 0 && early < target && early >= target - NEAR) begin
          start = candidate;
          landing = early;
          found = 1'b1;
        end
      end
    end
    return found;
  endfunction

  // APB clock edges over which the APB clock slips by a core period against the core clock. At
  // 20.08 against 6.666 ns it moves by only 0.08 ns an edge, so neighbouring edges reach the
  // same cycles with the same margin, and a search for another margin has to look this far.
  function automatic int slip_edges();
    realtime slip;
    slip = pclk_period - core_period * $floor(pclk_period / core_period + 0.5);
    if (slip < 0.0) slip = -slip;
    if (slip * 400.0 < core_period) return 400;
    return int'($ceil(core_period / slip)) + 1;
  endfunction

  task automatic transfer_at(realtime start, bit write, int address, logic [31:0] wdata, output logic [31:0] rdata);
    bit error;
    if (start - pclk_period / 2.0 > $realtime) #(start - pclk_period / 2.0 - $realtime);
    bench.u_apb.transfer(write, address, wdata, rdata, error);
    if (error) bench.fail($sformatf("transfer to %h ended with pslverr", address));
  endtask

  task automatic read(int address, output logic [31:0] data);
    bit error;
    bench.u_apb.transfer(1'b0, address, 32'h0, data, error);
    if (error) bench.fail($sformatf("read of %h ended with pslverr", address));
  endtask

  // ---------------------------------------------------------------- predicting an event

  // A case's events come once a line, and event n reaches the hook in the first core cycle
  // that ends at or after origin + n * line_time plus a latency. Each event seen narrows the
  // latency to (latency_low, latency_high], widened by a slack for forwarded edges that fall
  // on the nearest time step. A line is rarely a whole number of core cycles (with idle words
  // after it, 366 or 367), so two events do not give the spacing. The first event only sets
  // the origin, because the first line after a pause can come a cycle late.
  realtime line_time;
  realtime slack;
  realtime origin [HOOKS];
  realtime latency_low [HOOKS];
  realtime latency_high [HOOKS];
  longint  last_index [HOOKS];

  function automatic void follow(int k);
    longint seen;
    longint n;
    realtime low;
    realtime high;
    while (unseen[k].size() > 0) begin
      seen = unseen[k].pop_front();
      if (last_index[k] < 0) begin
        origin[k] = edge_time(seen);
        latency_low[k] = -1.0e9;
        latency_high[k] = 1.0e9;
        last_index[k] = 0;
        continue;
      end
      n = longint'($floor((edge_time(seen) - origin[k]) / line_time + 0.5));
      low = edge_time(seen - 1) - origin[k] - n * line_time - slack;
      high = edge_time(seen) - origin[k] - n * line_time + slack;
      if (low > latency_low[k]) latency_low[k] = low;
      if (high < latency_high[k]) latency_high[k] = high;
      if (latency_low[k] >= latency_high[k]) begin
        $display("collision: %s, event in cycle %0d off its line's latency, learnt again", NAMES[k], seen);
        latency_low[k] = low;
        latency_high[k] = high;
      end
      last_index[k] = n;
    end
  endfunction

  // The cycle that event n most likely reaches, and the part of the latency window in it. The
  // share is taken without the slack.
  function automatic longint event_cycle(int k, longint n, output real share);
    realtime low;
    realtime high;
    realtime overlap;
    realtime best_overlap;
    longint best;
    share = 0.0;
    if (latency_high[k] - latency_low[k] > line_time / 2.0) return cycle_at(origin[k] + n * line_time);
    low = origin[k] + n * line_time + latency_low[k];
    high = origin[k] + n * line_time + latency_high[k];
    if (high - low > 4.0 * slack) begin
      low += slack;
      high -= slack;
    end
    best = -1;
    best_overlap = 0.0;
    for (longint c = cycle_at(low); c <= cycle_at(high); c++) begin
      overlap = ((high < edge_time(c)) ? high : edge_time(c))
                - ((low > edge_time(c - 1)) ? low : edge_time(c - 1));
      if (overlap > best_overlap) begin
        best = c;
        best_overlap = overlap;
      end
    end
    share = best_overlap / (high - low);
    return best;
  endfunction

  // Every forwarded clock leaves out one cycle, so the lines and their events come one
  // forwarded period later against the APB clock. It follows an event, so that the next event
  // moves as a whole. The forwarded clocks run at the core's frequency, so their phase against
  // the core clock stays as it was.
  int skipping;

  task automatic skip_forwarded_cycle(int kinds [$]);
    skipping = GROUPS;
    for (int g = 0; g < GROUPS; g++) begin
      fork
        automatic int group = g;
        begin
          @(negedge bench.phy_clk[group]);
          bench.phy_hold[group] = 1'b1;
          #(1.25 * bench.fwd_period_ns[group] * bench.unit_ns);
          bench.phy_hold[group] = 1'b0;
          skipping--;
        end
      join_none
    end
    wait (skipping == 0);
    foreach (kinds[i]) origin[kinds[i]] += bench.fwd_period_ns[STRIPE] * bench.unit_ns;
  endtask

  // Until an event of kind k comes, for three lines at most
  task automatic wait_event(int k, output bit seen);
    longint limit;
    limit = cycle + 3 * longint'(line_time / core_period);
    while (unseen[k].size() == 0 && cycle < limit) @(posedge bench.clk_core);
    seen = unseen[k].size() > 0;
    if (!seen) bench.fail($sformatf("%s: no event for three lines", NAMES[k]));
  endtask

  // ---------------------------------------------------------------- events once a line

  int hits [HOOKS];
  int ahead [HOOKS];
  int behind [HOOKS];

  function automatic int write_address(int k);
    case (k)
      TOP_IRQ:      return REG_IRQ_STATUS;
      TOP_COUNTER:  return REG_CRC_BAD + 4 * STRIPE;
      PART_IRQ:     return partition_address(STRIPE, P_IRQ_STATUS);
      PART_COUNTER: return partition_address(STRIPE, P_CTRL);
      PART_LOST:    return partition_address(STRIPE, P_LOST_LO);
      TRAIN_START:  return REG_CTRL;
      default:      return partition_address(STRIPE, P_REPAIR);
    endcase
  endfunction

  function automatic logic [31:0] write_data(int k);
    case (k)
      TOP_IRQ:      return 32'h1 << (IRQ_CRC + STRIPE);
      TOP_COUNTER:  return 32'h0;
      PART_IRQ:     return 32'h1 << PIRQ_HEADER;
      PART_COUNTER: return 32'h4;
      PART_LOST:    return 32'hFFFF;
      TRAIN_START:  return 32'h1;
      default:      return {18'd0, APB_REPAIR};
    endcase
  endfunction

  function automatic int check_address(int k);
    case (k)
      PART_IRQ:     return partition_address(STRIPE, P_IRQ_STATUS);
      PART_COUNTER: return partition_address(STRIPE, P_DROP_HEADER);
      default:      return write_address(k);
    endcase
  endfunction

  // Expected outcome: the write landed delta cycles after the event that sets or counts
  function automatic bit outcome_ok(int k, longint delta, logic [23:0] bits, logic [31:0] data);
    case (k)
      TOP_IRQ:      return data[IRQ_CRC + STRIPE] == (delta <= 0);
      PART_IRQ:     return data[PIRQ_HEADER] == (delta <= 0);
      TOP_COUNTER,
      PART_COUNTER: return data == ((delta < 0) ? 32'd1 : 32'd0);
      PART_LOST:    return (delta <= 0) ? ((data[15:0] & bits[15:0]) == bits[15:0]) : ((data[15:0] & bits[15:0]) == 0);
      default:      return 1'b0;
    endcase
  endfunction

  // Writes that no event is aimed at, until the bridge delay is known to CALIBRATED_NS. Each
  // starts from the APB clock edge, within one slip, that puts the middle of the delay window
  // nearest to a core clock edge, so that its landing halves the window. Aiming takes only the
  // edges whose whole window falls inside one cycle, and with a slow slip a wide window leaves
  // every edge unsure for long stretches.
  localparam real CALIBRATED_NS = 0.2;

  task automatic calibrate(int k);
    logic [31:0] data;
    realtime selected;
    realtime candidate;
    realtime middle;
    realtime off;
    realtime best_off;
    realtime start;
    for (int n = 0; n < 10 && delay_high[k] - delay_low[k] > CALIBRATED_NS * bench.unit_ns; n++) begin
      clear_hooks();
      start = 0.0;
      if (delay_high[k] < 1.0e8) begin
        best_off = core_period;
        for (int j = 2; j < 2 + slip_edges(); j++) begin
          candidate = pclk_time + j * pclk_period;
          middle = candidate + (delay_low[k] + delay_high[k]) / 2.0;
          off = edge_time(cycle_at(middle)) - middle;
          if (core_period - off < off) off = core_period - off;
          if (off < best_off) begin
            best_off = off;
            start = candidate;
          end
        end
      end
      transfer_at(start, 1'b1, write_address(k), write_data(k), data);
      selected = psel_time;
      wait (write_cycles[k].size() >= 1);
      learn(k, selected, write_cycles[k][0]);
    end
  endtask

  // The event of kind k to aim at from side, and the APB clock edge to start from. Among the next
  // events, the one whose cycle is best known and that a write surely reaches is taken, and for a
  // write before or after the event, the one it reaches nearest. APB clock edges reach about one
  // core cycle in three, and which one moves from line to line, since a line is not a whole
  // number of APB periods. When the events are known and none can be reached, the forwarded
  // clocks are set back by a cycle, which moves the events on by one more.
  localparam int LOOK_AHEAD = 6;
  localparam int PHASE_STEPS = 9;
  int phase_steps;

  task automatic choose(int k, int side, int kinds [$], output longint target, output realtime start,
                        output bit found);
    longint predicted;
    longint landing;
    longint gap;
    longint best_gap;
    realtime candidate;
    real share;
    real best;
    int known;
    int waited;
    bit seen;
    waited = 0;
    forever begin
      foreach (kinds[i]) follow(kinds[i]);
      best = 0.0;
      best_gap = NEAR + 1;
      known = 0;
      if (last_index[k] >= 2) begin
        for (longint n = last_index[k] + 1; n <= last_index[k] + LOOK_AHEAD; n++) begin
          predicted = event_cycle(k, n, share);
          if (share >= 0.9) known++;
          if (!sure_edge(k, predicted, side, candidate, landing)) continue;
          gap = (landing > predicted) ? landing - predicted : predicted - landing;
          if ((share >= 0.9 && (best < 0.9 || gap < best_gap)) || (best < 0.9 && share > best + 0.01)) begin
            best = share;
            best_gap = gap;
            target = predicted;
            start = candidate;
          end
        end
      end
      found = best >= 0.9 || (best >= 0.5 && waited >= 3);
      if (found) return;

      if (side == 0 && known >= LOOK_AHEAD / 2 && phase_steps < PHASE_STEPS) begin
        wait_event(kinds[0], seen);
        if (!seen) return;
        foreach (kinds[i]) follow(kinds[i]);
        skip_forwarded_cycle(kinds);
        phase_steps++;
        $display("collision: %s, no event within reach, forwarded clocks set back by a cycle", NAMES[k]);
      end else if (waited < LOOK_AHEAD) begin
        wait_event(k, seen);
        if (!seen) return;
        waited++;
      end else begin
        // Aimed as near as the bridge allows
        target = event_cycle(k, last_index[k] + 1, share);
        start = aim(k, target + side);
        found = start >= 0.0;
        return;
      end
    end
  endtask

  // Writes aimed at events of each kind in turn. Of every six, four are on time, one lands in
  // the nearest cycle before the event and one in the nearest cycle after it.
  task automatic collide(int kinds [$], int attempts, int line_words);
    longint target;
    longint landed;
    longint nearest;
    logic [23:0] bits;
    logic [31:0] data;
    realtime start;
    realtime selected;
    bit found;
    int k;
    int side;
    int sides [6] = '{0, -1, 0, 0, 1, 0};

    line_time = line_words * WORD_EDGES * bench.fwd_period_ns[STRIPE] * bench.unit_ns;
    slack = 0.5 * bench.unit_ns;
    phase_steps = 0;
    foreach (kinds[i]) begin
      last_index[kinds[i]] = -1;
      unseen[kinds[i]].delete();
    end
    foreach (kinds[i]) calibrate(kinds[i]);

    for (int a = 0; a < attempts; a++) begin
      k = kinds[a % kinds.size()];
      side = sides[(a / kinds.size()) % 6];
      clear_hooks();
      choose(k, side, kinds, target, start, found);
      if (!found) begin
        bench.fail($sformatf("%s: no APB clock edge near an event", NAMES[k]));
        break;
      end
      transfer_at(start, 1'b1, write_address(k), write_data(k), data);
      selected = psel_time;
      wait (write_cycles[k].size() >= 1);
      landed = write_cycles[k][0];
      learn(k, selected, landed);
      while (cycle < ((target > landed) ? target : landed) + 20) @(posedge bench.clk_core);

      // The event nearest to the write
      nearest = -1;
      bits = '0;
      for (int e = 0; e < event_cycles[k].size(); e++) begin
        if (nearest < 0 || (event_cycles[k][e] - landed) ** 2 < (nearest - landed) ** 2) begin
          nearest = event_cycles[k][e];
          bits = event_bits[k][e];
        end
      end
      if (nearest < 0 || (nearest - landed) ** 2 > 400) begin
        bench.fail($sformatf("%s: no event near the write in cycle %0d (target %0d)", NAMES[k], landed, target));
        break;
      end

      read(check_address(k), data);
      if (landed == nearest) hits[k]++;
      else if (landed < nearest) ahead[k]++;
      else behind[k]++;
      $display("collision: %s, write in cycle %0d, event in cycle %0d, reads %h", NAMES[k], landed, nearest, data);
      if (!outcome_ok(k, landed - nearest, bits, data))
        bench.fail($sformatf("%s: write %0d cycles after the event, register reads %h", NAMES[k], landed - nearest, data));
    end
  endtask

  // Same-cycle hits each case must reach: half the attempts at a register, two of the REPAIR
  // trainings, which the sequencer's own timing spreads more
  task automatic report(int k);
    int minimum;
    minimum = (k == REPAIR) ? 2 : ATTEMPTS / 2;
    $display("collision %s: %0d in the same cycle, %0d before, %0d after", NAMES[k], hits[k], ahead[k], behind[k]);
    if (hits[k] < minimum) bench.fail($sformatf("%s: the same cycle was hit %0d times, at least %0d needed", NAMES[k], hits[k], minimum));
  endtask

  // ---------------------------------------------------------------- lines that cause the events

  // A case's lines go out back to back, a few ahead of the sensors, until it has made its
  // attempts. A frame ends with a line of its own, and the loss of lock case sends no frame.
  localparam int MOST_LINES = 90;

  bit feeding;
  bit fed;

  task automatic push_line(int kind, logic [1:0] position, int number);
    entry_t entry;
    for (int g = 0; g < GROUPS; g++) begin
      entry = line_entry(position, number);
      if (kind == TOP_IRQ && g == STRIPE) entry.trailer_error = 1'b1;
      if (kind == PART_IRQ) begin
        entry.header_lanes = 24'hFFFFFF;
        entry.header_value = 12'h100;
        entry.header_spread = 1'b1;
      end
      bench.sensor[g].push(entry);
      if (kind == PART_LOST) bench.sensor[g].push(idle_entry(LOST_IDLE));
    end
  endtask

  task automatic feed(int first, int kind);
    int n;
    n = 0;
    while (feeding && n < MOST_LINES) begin
      if (bench.sensor[STRIPE].schedule.size() < 4) begin
        push_line(kind, (kind == PART_LOST || n > 0) ? 2'd0 : 2'd1, first + n);
        n++;
      end else begin
        @(posedge bench.clk_core);
      end
    end
    if (kind != PART_LOST) push_line(kind, 2'd2, first + n);
    fed = 1'b1;
  endtask

  task automatic start_lines(int first, int kind);
    feeding = 1'b1;
    fed = 1'b0;
    fork
      feed(first, kind);
    join_none
  endtask

  task automatic stop_lines();
    feeding = 1'b0;
    wait (fed);
  endtask

  // ---------------------------------------------------------------- lb_release with lb_drop

  // The top never pulses both, so both partition inputs are forced for one cycle while stripe 1
  // alone holds a line
  int both_seen;
  int drop_seen;
  int read_started;

  always @(posedge bench.clk_core) begin
    if (bench.dut.u_stripe1.u_datapath.u_line_buffer.lb_release === 1'b1
        && bench.dut.u_stripe1.u_datapath.u_line_buffer.lb_drop === 1'b1) begin
      both_seen++;
      if (bench.dut.u_stripe1.u_datapath.u_line_buffer.drop_taken === 1'b1) drop_seen++;
    end
    if (bench.dut.u_stripe1.lb_busy === 1'b1) read_started++;
  end

  task automatic release_with_drop();
    logic [31:0] dropped;
    logic [31:0] data;
    int count;
    bench.sensor[STRIPE].push(line_entry(2'd1, 900));
    for (int g = 0; g < GROUPS; g++) if (g != STRIPE) bench.sensor[g].push(idle_entry(LINE_WORDS));
    while (bench.dut.u_stripe1.lb_count !== 3'd1) @(posedge bench.clk_core);
    repeat (20) @(posedge bench.clk_core);
    read(partition_address(STRIPE, P_DROP_RELEASE), dropped);
    read_started = 0;
    if (bench.dut.u_stripe1.lb_count !== 3'd1 || bench.dut.u_stripe1.lb_busy !== 1'b0)
      bench.fail("stripe 1 does not hold its line before the forced pulses");
    @(negedge bench.clk_core);
    force bench.dut.u_stripe1.lb_release = 1'b1;
    force bench.dut.u_stripe1.lb_drop = 1'b1;
    @(negedge bench.clk_core);
    release bench.dut.u_stripe1.lb_release;
    release bench.dut.u_stripe1.lb_drop;
    repeat (300) @(posedge bench.clk_core);
    count = int'(bench.dut.u_stripe1.lb_count);
    read(partition_address(STRIPE, P_DROP_RELEASE), data);
    $display("collision: lb_release with lb_drop in %0d cycle(s), drop taken in %0d, lb_busy high in %0d cycles, DROP_RELEASE %0d to %0d, %0d lines held",
             both_seen, drop_seen, read_started, dropped, data, count);
    if (both_seen != 1) bench.fail($sformatf("lb_release with lb_drop seen in %0d cycles, expected 1", both_seen));
    if (drop_seen != 1) bench.fail("no drop taken in the cycle of lb_release with lb_drop");
    if (read_started != 0) bench.fail("a read started from lb_release with lb_drop");
    if (data != dropped + 1) bench.fail($sformatf("DROP_RELEASE went from %0d to %0d", dropped, data));
    if (count != 0) bench.fail($sformatf("stripe 1 holds %0d lines after the drop", count));

    // The model learns of the drop that only the force made
    if (bench.model.held[STRIPE].size() == 1) begin
      void'(bench.model.held[STRIPE].pop());
      bench.model.drop_release[STRIPE]++;
    end else begin
      bench.fail($sformatf("model holds %0d lines of stripe 1", bench.model.held[STRIPE].size()));
    end
  endtask

  // ---------------------------------------------------------------- REPAIR against the sequencer

  // Each training starts from a core reset. The first finds the sequencer's REPAIR write and
  // the bridge delay, the others aim the APB write at it: on time, in the nearest cycle before,
  // on time, in the nearest cycle after, on time. TRAIN_START and the REPAIR write go out on the
  // same APB clock, so the sequencer's cycle may be one that no APB clock edge reaches. Each
  // forwarded cycle left out during the sweep sets the sequencer's write back by one cycle, so
  // up to two are left out to bring it where a write surely lands.
  localparam int MOST_SKIPS = 2;

  task automatic repair_collisions(int trainings);
    longint distance;
    longint started;
    longint landed;
    longint sequencer;
    longint expected;
    longint landing;
    longint gap;
    longint best_gap;
    realtime start;
    realtime selected;
    realtime candidate;
    logic [31:0] data;
    logic [31:0] map;
    int sides [5] = '{0, -1, 0, 1, 0};
    int side;
    int skips;
    int none [$];
    bit aimed;

    bench.send_mode(SEND_PRBS);
    distance = -1;
    for (int t = 0; t < trainings; t++) begin
      bench.core_reset_pulse();
      repeat (6) @(posedge bench.apb_pclk);
      clear_hooks();
      repair_writes = 0;
      aimed = distance >= 0;
      side = aimed ? sides[(t - 1) % 5] : 0;
      transfer_at(0.0, 1'b1, write_address(TRAIN_START), write_data(TRAIN_START), data);
      wait (write_cycles[TRAIN_START].size() >= 1);
      started = write_cycles[TRAIN_START][0];
      skips = 0;
      if (aimed) begin
        best_gap = NEAR + 1;
        for (int q = 0; q <= MOST_SKIPS; q++) begin
          expected = started + distance + q;
          if (!sure_edge(REPAIR, expected, side, candidate, landing)) continue;
          gap = (landing > expected) ? landing - expected : expected - landing;
          if (gap < best_gap) begin
            best_gap = gap;
            skips = q;
          end
        end

        // Half way through the sweep
        while (cycle < started + distance / 2) @(posedge bench.clk_core);
        repeat (skips) skip_forwarded_cycle(none);
        expected = started + distance + skips;
        if (!sure_edge(REPAIR, expected, side, start, landing)) start = aim(REPAIR, expected + 3 * side);
        transfer_at(start, 1'b1, write_address(REPAIR), write_data(REPAIR), data);
        selected = psel_time;
      end
      wait (event_cycles[REPAIR].size() >= 1);
      sequencer = event_cycles[REPAIR][0];
      if (distance < 0) distance = sequencer - started;
      else if (sequencer - started != distance + skips)
        $display("collision: sequencer's REPAIR write %0d cycles after TRAIN_START with %0d cycle(s) left out, %0d before",
                 sequencer - started, skips, distance);

      // Maps ready
      do begin
        repeat (200) @(posedge bench.clk_core);
        read(REG_TRAIN_STATUS, data);
      end while (data[2:0] != 3'd3);
      read(REG_REPAIR_MAP + 4 * STRIPE, map);
      // Writes after the sequencer's, for the bridge delay
      if (!aimed) begin
        calibrate(REPAIR);
        continue;
      end
      wait (write_cycles[REPAIR].size() >= 1);
      landed = write_cycles[REPAIR][0];
      learn(REPAIR, selected, landed);
      read(partition_address(STRIPE, P_REPAIR), data);

      if (landed == sequencer) hits[REPAIR]++;
      else if (landed < sequencer) ahead[REPAIR]++;
      else behind[REPAIR]++;
      $display("collision: %s, APB request in cycle %0d, sequencer's in %0d with %0d forwarded cycle(s) left out, REPAIR %h, map %h",
               NAMES[REPAIR], landed, sequencer, skips, data, map);
      if (repair_writes != 2) bench.fail($sformatf("%0d REPAIR writes reached partition 1, expected 2", repair_writes));
      if (data[13:0] != ((landed >= sequencer) ? APB_REPAIR : map[13:0]))
        bench.fail($sformatf("%s: APB request %0d cycles after the sequencer's, REPAIR %h, map %h",
                             NAMES[REPAIR], landed - sequencer, data, map));
    end
  endtask

  // ---------------------------------------------------------------- run

  initial begin
    for (int k = 0; k < HOOKS; k++) begin
      delay_low[k] = -1.0e9;
      delay_high[k] = 1.0e9;
      hits[k] = 0;
      ahead[k] = 0;
      behind[k] = 0;
    end
    cycle = 0;
    pclk_time = 0.0;
    both_seen = 0;
    drop_seen = 0;
    wait (bench.clocks_set);
    bench.power_on();
    for (int g = 0; g < GROUPS; g++) bench.set_skew(g, 24 + 3 * g, 12);
    bench.bring_up_plain();

    // CRC errors on stripe 1: released lines, every 270 cycles
    bench.push_all(idle_entry(12));
    start_lines(100, TOP_IRQ);
    collide('{TOP_IRQ, TOP_COUNTER}, 2 * ATTEMPTS, LINE_WORDS);
    stop_lines();
    bench.wait_sent();

    // No header majority on any stripe: header drops, nothing held
    bench.push_all(idle_entry(12));
    start_lines(200, PART_IRQ);
    collide('{PART_IRQ, PART_COUNTER}, 2 * ATTEMPTS, LINE_WORDS);
    stop_lines();
    bench.wait_sent();

    // Ordinary lines with idle words after each: every lane loses lock after every line
    bench.push_all(idle_entry(12));
    start_lines(300, PART_LOST);
    collide('{PART_LOST}, ATTEMPTS, LINE_WORDS + LOST_IDLE);
    stop_lines();
    bench.drain();

    release_with_drop();
    repair_collisions(6);

    for (int k = 0; k < TRAIN_START; k++) report(k);
    if (bench.errors != 0) $error("%0d collision check failures", bench.errors);
    bench.hosted_done = 1'b1;
  end

endmodule
