// PRBS7 checker of one physical lane
//
// Each received bit is compared with the XOR of the bits 6 and 7 before it, taken
// from the lane's own history, so the checker locks to any phase of the sequence.
// Mismatches go into a saturating count, and a check window fails on a mismatch or
// on a run of 7 zeros, which PRBS7 never sends and a lane stuck at 0 always does.
module d2d_prbs_check (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [8:0] history,
  input  logic       check_enable,
  input  logic       count_clear,
  input  logic       window_start,
  input  logic       window_active,
  output logic [7:0] error_count,
  output logic       window_pass
);

  // history[1] is the first bit of this cycle, history[0] the second
  logic       mismatch_first;
  logic       mismatch_second;
  logic       zero_run;
  logic [1:0] errors;
  logic [8:0] count_sum;
  logic       window_fail;

  assign mismatch_first  = history[1] ^ history[7] ^ history[8];
  assign mismatch_second = history[0] ^ history[6] ^ history[7];
  assign zero_run        = (history[7:1] == 7'd0) || (history[6:0] == 7'd0);
  assign errors          = {1'b0, mismatch_first} + {1'b0, mismatch_second};
  assign count_sum       = {1'b0, error_count} + {7'd0, errors};

  // saturating error count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= 8'd0;
    end else if (count_clear) begin
      error_count <= 8'd0;
    end else if (check_enable) begin
      error_count <= count_sum[8] ? 8'hFF : count_sum[7:0];
    end
  end

  // window result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_fail <= 1'b0;
    end else if (window_start) begin
      window_fail <= 1'b0;
    end else if (window_active && check_enable && (mismatch_first || mismatch_second || zero_run)) begin
      window_fail <= 1'b1;
    end
  end

  assign window_pass = !window_fail;

endmodule
