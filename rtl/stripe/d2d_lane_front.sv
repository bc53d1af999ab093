// Forwarded-domain front end of one physical lane
module d2d_lane_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  rx_bits,
  input  logic        check_enable,
  input  logic [3:0]  offset_first,
  input  logic [3:0]  offset_second,
  input  logic        count_clear,
  input  logic        align_restart,
  input  logic        window_start,
  input  logic        window_active,
  input  logic        window_end,
  input  logic [4:0]  window_tap,
  output logic [7:0]  error_count,
  output logic [14:0] eye,
  output logic        window_pass,
  output logic [3:0]  align_offset,
  output logic        align_locked,
  output logic        word_valid,
  output logic [11:0] word
);

  // received bits, newest in bit 0 (rx_bits[1] arrives first)
  logic [12:0] history;
  logic        window_result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= 13'd0;
    end else begin
      history <= {history[10:0], rx_bits};
    end
  end

  d2d_prbs_check u_prbs_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .history       (history[8:0]),
    .check_enable  (check_enable),
    .count_clear   (count_clear),
    .window_start  (window_start),
    .window_active (window_active),
    .error_count   (error_count),
    .window_pass   (window_result)
  );

  d2d_eye_log u_eye_log (
    .clk         (clk),
    .rst_n       (rst_n),
    .window_end  (window_end),
    .window_pass (window_result),
    .tap         (window_tap),
    .eye         (eye)
  );

  d2d_word_align u_word_align (
    .clk           (clk),
    .rst_n         (rst_n),
    .history       (history),
    .offset_first  (offset_first),
    .offset_second (offset_second),
    .restart       (align_restart),
    .offset        (align_offset),
    .locked        (align_locked),
    .word_valid    (word_valid),
    .word          (word)
  );

  // result of the last window, held by the eye logger
  assign window_pass = eye[14];

endmodule
