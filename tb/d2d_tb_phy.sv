// PHY of one lane group: a tap per lane, bits outside the lane's eye are corrupted
`timescale 1ns/1ps
import d2d_tb_pkg::*;

class d2d_tb_phy;

  int group;

  // Passing taps: eye_low to eye_high, and an optional second run (second_low < 0 for none)
  int eye_low [PHYSICAL_LANES];
  int eye_high [PHYSICAL_LANES];
  int second_low [PHYSICAL_LANES];
  int second_high [PHYSICAL_LANES];
  int stuck [PHYSICAL_LANES];          // -1, or the constant the lane reads
  int tap [PHYSICAL_LANES];

  // Bits that replace a lane's received bits, most significant first, after a number of bits
  logic [63:0] forced [PHYSICAL_LANES];
  int forced_count [PHYSICAL_LANES];
  int forced_after [PHYSICAL_LANES];

  // Rising forwarded edges each moved by a draw from -jitter_ps to +jitter_ps (+fwd_jitter_ps)
  int jitter_ps;
  int unsigned jitter_state;

  int loads;
  int bad_loads;
  int sweep_loads;
  int lane_loads;

  function new(int group_index);
    group = group_index;
    loads = 0;
    bad_loads = 0;
    sweep_loads = 0;
    lane_loads = 0;
    if (!$value$plusargs("fwd_jitter_ps=%d", jitter_ps)) jitter_ps = 0;
    jitter_state = 32'h9E37_79B9 + 32'(group_index);
    for (int p = 0; p < PHYSICAL_LANES; p++) begin
      eye_low[p] = 0;
      eye_high[p] = TAPS - 1;
      second_low[p] = -1;
      second_high[p] = -1;
      stuck[p] = -1;
      tap[p] = 16;
      forced[p] = '0;
      forced_count[p] = 0;
      forced_after[p] = 0;
    end
  endfunction

  // A generator of its own, so that jitter leaves the bench's other draws as they were
  function real edge_jitter_ns();
    if (jitter_ps <= 0) return 0.0;
    jitter_state ^= jitter_state << 13;
    jitter_state ^= jitter_state >> 17;
    jitter_state ^= jitter_state << 5;
    return real'(int'(jitter_state % (2 * jitter_ps + 1)) - jitter_ps) / 1000.0;
  endfunction

  function void set_eye(int lane, int low, int high);
    eye_low[lane] = low;
    eye_high[lane] = high;
    second_low[lane] = -1;
    second_high[lane] = -1;
    stuck[lane] = -1;
  endfunction

  function void set_second_run(int lane, int low, int high);
    second_low[lane] = low;
    second_high[lane] = high;
  endfunction

  function void set_stuck(int lane, int level);
    stuck[lane] = level;
  endfunction

  function void force_bits(int lane, int after, logic [63:0] bits, int count);
    forced[lane] = bits;
    forced_count[lane] = count;
    forced_after[lane] = after;
  endfunction

  function bit passes(int lane, int at_tap);
    if (stuck[lane] >= 0) return 1'b0;
    if (at_tap >= eye_low[lane] && at_tap <= eye_high[lane]) return 1'b1;
    if (second_low[lane] >= 0 && at_tap >= second_low[lane] && at_tap <= second_high[lane]) return 1'b1;
    return 1'b0;
  endfunction

  // A tap command seen on a clk_core edge
  function void command(logic [10:0] tap_ctrl);
    int lane;
    if (!tap_ctrl[10]) return;
    lane = int'(tap_ctrl[9:5]);
    loads++;
    if (lane == 31) begin
      sweep_loads++;
      for (int p = 0; p < PHYSICAL_LANES; p++) tap[p] = int'(tap_ctrl[4:0]);
    end else if (lane < PHYSICAL_LANES) begin
      lane_loads++;
      tap[lane] = int'(tap_ctrl[4:0]);
    end else begin
      bad_loads++;
    end
  endfunction

  function logic [51:0] apply(logic [51:0] data);
    logic [51:0] noise;
    noise = 52'({$urandom, $urandom});
    for (int p = 0; p < PHYSICAL_LANES; p++) begin
      if (stuck[p] >= 0) begin
        data[2 * p + 1] = stuck[p][0];
        data[2 * p] = stuck[p][0];
      end else if (!passes(p, tap[p])) begin
        data[2 * p + 1] = data[2 * p + 1] ^ noise[2 * p + 1];
        data[2 * p] = data[2 * p] ^ noise[2 * p];
      end
      for (int b = 1; b >= 0; b--) begin
        if (forced_after[p] > 0) begin
          forced_after[p]--;
        end else if (forced_count[p] > 0) begin
          data[2 * p + b] = forced[p][63];
          forced[p] = {forced[p][62:0], 1'b0};
          forced_count[p]--;
        end
      end
    end
    return data;
  endfunction

endclass
