// Sensor side of one lane group: PRBS7, alignment words or scheduled lines on 26 lanes
`timescale 1ns/1ps
import d2d_tb_pkg::*;

class d2d_tb_sensor;

  int          group;
  int unsigned seed;

  send_mode_e  mode;
  send_mode_e  mode_pending;
  bit          mode_change;

  // Alignment words in place of the schedule, which keeps running so the group can rejoin
  bit          hold_align;
  bit          resume_pending;

  // Lane delays in bits against the reference stream, and the reference history
  int          delay [PHYSICAL_LANES];
  bit [511:0]  history [PHYSICAL_LANES];
  int          head;
  longint      cycle;
  logic [6:0]  prbs [PHYSICAL_LANES];

  // Repair map in use
  int          physical_of [LOGICAL_LANES];
  bit          lane_used [PHYSICAL_LANES];

  entry_t      schedule [$];
  entry_t      current;
  bit          have_current;
  int          word_in_entry;
  logic [15:0] line_crc;
  logic [11:0] words [PHYSICAL_LANES];
  int          lines_sent;

  function new(int group_index, int unsigned run_seed);
    group = group_index;
    seed = run_seed;
    mode = SEND_IDLE;
    mode_pending = SEND_IDLE;
    mode_change = 1'b0;
    hold_align = 1'b0;
    resume_pending = 1'b0;
    head = 0;
    cycle = 0;
    have_current = 1'b0;
    word_in_entry = 0;
    line_crc = '0;
    lines_sent = 0;
    for (int p = 0; p < PHYSICAL_LANES; p++) begin
      delay[p] = 24;
      history[p] = '0;
      prbs[p] = 7'(1 + ((p * 37 + group_index * 11) % 127));
      words[p] = IDLE_WORD;
    end
    set_map(32'h0);
  endfunction

  // Repair map in the REPAIR_MAP_G or REPAIR layout
  function void set_map(logic [31:0] map);
    int logical;
    bit failed [PHYSICAL_LANES];
    for (int p = 0; p < PHYSICAL_LANES; p++) failed[p] = 1'b0;
    if (map[5] && int'(map[4:0]) < PHYSICAL_LANES) failed[map[4:0]] = 1'b1;
    if (map[13] && int'(map[12:8]) < PHYSICAL_LANES) failed[map[12:8]] = 1'b1;
    logical = 0;
    for (int p = 0; p < PHYSICAL_LANES; p++) begin
      lane_used[p] = 1'b0;
      if (!failed[p] && logical < LOGICAL_LANES) begin
        physical_of[logical] = p;
        lane_used[p] = 1'b1;
        logical++;
      end
    end
  endfunction

  // Takes effect at the next word boundary
  function void set_mode(send_mode_e next);
    mode_pending = next;
    mode_change = 1'b1;
  endfunction

  function void push(entry_t entry);
    schedule.push_back(entry);
  endfunction

  // Drops the schedule and the entry under way, as a sensor restart does
  function void abandon();
    schedule.delete();
    have_current = 1'b0;
    word_in_entry = 0;
  endfunction

  // Alignment words on every lane from the next word, the schedule goes on underneath
  function void align_hold();
    hold_align = 1'b1;
    resume_pending = 1'b0;
  endfunction

  // Back to the schedule at the start of its next idle entry, so the group rejoins at a frame start
  function void align_release();
    resume_pending = 1'b1;
  endfunction

  // A lane slip: positive bits repeat bits of the lane, negative bits skip them
  function void slip(int lane, int bits);
    delay[lane] = delay[lane] + bits;
  endfunction

  // Word of the current line on the reference stream, -1 between lines
  function int line_position();
    if (mode != SEND_MISSION || !have_current || current.idle) return -1;
    return word_in_entry - 1;
  endfunction

  function int line_number();
    return int'(current.number);
  endfunction

  function bit idle_schedule();
    return !have_current && schedule.size() == 0;
  endfunction

  function logic [11:0] line_word(int lane, int index);
    int column;
    logic [11:0] pixel;
    case (index)
      0: return START_CODE;
      1: begin
        if (current.header_lanes[lane]) return current.header_value + (current.header_spread ? 12'(lane) : 12'd0);
        return {current.kind, current.number};
      end
      LINE_WORDS - 1: begin
        if (lane == 0) return {4'h0, line_crc[15:8]};
        if (lane == 1) return {4'h0, line_crc[7:1], line_crc[0] ^ current.trailer_error};
        return 12'h000;
      end
      default: begin
        column = lane + LOGICAL_LANES * (index - 2);
        pixel = pixel_value(seed, group, current.content, column);
        if (column == current.error_column) pixel[current.error_bit] = ~pixel[current.error_bit];
        return pixel;
      end
    endcase
  endfunction

  function void start_line();
    line_crc = 16'hFFFF;
    for (int column = 0; column < LINE_PIXELS; column++)
      line_crc = crc_pixel(line_crc, pixel_value(seed, group, current.content, column));
    lines_sent++;
  endfunction

  // Words of the next word slot on every physical lane
  function void next_words();
    logic [11:0] logical [LOGICAL_LANES];
    int length;

    for (int i = 0; i < LOGICAL_LANES; i++) logical[i] = IDLE_WORD;

    if (mode == SEND_MISSION) begin
      if (!have_current && schedule.size() > 0) begin
        current = schedule.pop_front();
        have_current = 1'b1;
        word_in_entry = 0;
        if (!current.idle) start_line();
        if (resume_pending && current.idle) begin
          hold_align = 1'b0;
          resume_pending = 1'b0;
        end
      end else if (!have_current && resume_pending) begin
        hold_align = 1'b0;
        resume_pending = 1'b0;
      end
      if (have_current) begin
        if (!current.idle) begin
          for (int i = 0; i < LOGICAL_LANES; i++) logical[i] = line_word(i, word_in_entry);
        end
        word_in_entry++;
        length = current.idle ? current.idle_words : LINE_WORDS;
        if (word_in_entry >= length) have_current = 1'b0;
      end
    end

    for (int p = 0; p < PHYSICAL_LANES; p++) words[p] = IDLE_WORD;
    for (int i = 0; i < LOGICAL_LANES; i++) words[physical_of[i]] = logical[i];
    if (mode == SEND_ALIGN || (mode == SEND_MISSION && hold_align)) begin
      for (int p = 0; p < PHYSICAL_LANES; p++) words[p] = ALIGN_WORD;
    end
  endfunction

  // One forwarded-clock cycle: bit 2p+1 is lane p's first bit
  function logic [51:0] step();
    logic [51:0] data;
    int slot;
    bit first;
    bit second;

    slot = int'(cycle % 6);
    if (slot == 0) begin
      if (mode_change) begin
        mode = mode_pending;
        mode_change = 1'b0;
      end
      next_words();
    end

    for (int p = 0; p < PHYSICAL_LANES; p++) begin
      if (mode == SEND_PRBS) begin
        first = prbs[p][5] ^ prbs[p][6];
        second = prbs[p][4] ^ prbs[p][5];
        prbs[p] = {prbs[p][4:0], first, second};
      end else begin
        first = words[p][11 - 2 * slot];
        second = words[p][10 - 2 * slot];
      end
      history[p][head] = first;
      history[p][(head + 1) & 511] = second;
      data[2 * p + 1] = history[p][(head - delay[p]) & 511];
      data[2 * p] = history[p][(head + 1 - delay[p]) & 511];
    end
    head = (head + 2) & 511;
    cycle++;
    return data;
  endfunction

endclass
