// Checks every ISP beat of the four stripes against the lines the model released
`timescale 1ns/1ps
import d2d_tb_pkg::*;

class d2d_tb_isp_check;

  d2d_tb_model model;
  int unsigned seed;

  int          errors;
  int          lines_seen;
  int          beat;
  d2d_tb_line  row [GROUPS];
  longint      first_beat;
  longint      worst_line_cycles;
  longint      line_starts [$];
  longint      release_lag_min;
  longint      release_lag_max;
  bit          truth_check;

  function new(d2d_tb_model reference_model, int unsigned run_seed);
    model = reference_model;
    seed = run_seed;
    errors = 0;
    lines_seen = 0;
    beat = -1;
    first_beat = 0;
    worst_line_cycles = 0;
    release_lag_min = 1000000;
    release_lag_max = 0;
    truth_check = 1'b1;
  endfunction

  function void fail(string what);
    errors++;
    if (errors <= 20) $display("ISP error at cycle %0d: %s", model.now, what);
  endfunction

  // The core reset clears the output registers, so a line in flight ends there
  function void abort();
    beat = -1;
  endfunction

  // Sampled once per clk_core cycle, before the edge
  function void sample(logic [47:0] data [GROUPS], logic valid [GROUPS], logic sol [GROUPS], logic eol [GROUPS],
                       logic sof [GROUPS], logic eof [GROUPS]);
    bit any_valid;
    bit all_valid;
    longint decided;
    logic [47:0] expected;

    any_valid = 1'b0;
    all_valid = 1'b1;
    for (int s = 0; s < GROUPS; s++) begin
      if (valid[s] === 1'b1) any_valid = 1'b1;
      else all_valid = 1'b0;
      if (valid[s] !== 1'b1 && (data[s] !== '0 || sol[s] !== 1'b0 || eol[s] !== 1'b0 || sof[s] !== 1'b0 || eof[s] !== 1'b0))
        fail($sformatf("stripe %0d: data or flags not 0 while valid is low", s));
    end

    if (beat < 0) begin
      if (!any_valid) return;
      if (!all_valid) begin
        fail("stripes do not start a line together");
        return;
      end
      if (model.released_at.size() == 0) begin
        fail("line released that the model did not release");
        beat = -2;
        return;
      end
      decided = model.released_at.pop_front();
      if (model.now - decided < release_lag_min) release_lag_min = model.now - decided;
      if (model.now - decided > release_lag_max) release_lag_max = model.now - decided;
      for (int s = 0; s < GROUPS; s++) row[s] = model.released[s].pop();
      beat = 0;
      first_beat = model.now;
      line_starts.push_back(model.now);
    end else if (beat == -2) begin
      // after a phantom line, wait for the outputs to fall
      if (!any_valid) beat = -1;
      return;
    end

    if (!all_valid) begin
      fail($sformatf("gap in the line at beat %0d", beat));
      beat = -1;
      return;
    end
    for (int s = 0; s < GROUPS; s++) begin
      expected = row[s].beat(beat);
      if (data[s] !== expected)
        fail($sformatf("stripe %0d line %0d beat %0d: data %h, expected %h", s, row[s].number, beat, data[s], expected));
      if (sol[s] !== (beat == 0)) fail($sformatf("stripe %0d beat %0d: sol %b", s, beat, sol[s]));
      if (eol[s] !== (beat == LINE_BEATS - 1)) fail($sformatf("stripe %0d beat %0d: eol %b", s, beat, eol[s]));
      if (sof[s] !== (beat == 0 && row[s].kind == 2'd1)) fail($sformatf("stripe %0d beat %0d: sof %b", s, beat, sof[s]));
      if (eof[s] !== (beat == LINE_BEATS - 1 && row[s].kind == 2'd2)) fail($sformatf("stripe %0d beat %0d: eof %b", s, beat, eof[s]));
      if (row[s].number != row[0].number) fail($sformatf("stripe %0d released line %0d beside line %0d", s, row[s].number, row[0].number));
    end
    beat++;
    if (beat == LINE_BEATS) begin
      if (model.now - first_beat + 1 > worst_line_cycles) worst_line_cycles = model.now - first_beat + 1;
      if (truth_check) begin
        for (int s = 0; s < GROUPS; s++) begin
          int wrong;
          if (!row[s].crc_good()) continue;
          wrong = 0;
          for (int column = 0; column < LINE_PIXELS; column++)
            if (row[s].pixels[column] != pixel_value(seed, s, int'(row[s].number), column)) wrong++;
          if (wrong != 0) fail($sformatf("stripe %0d line %0d: %0d pixels differ from what the sensor sent", s, row[s].number, wrong));
        end
      end
      lines_seen++;
      beat = -1;
    end
  endfunction

  function bit idle();
    return beat == -1 && model.released_at.size() == 0;
  endfunction

endclass
