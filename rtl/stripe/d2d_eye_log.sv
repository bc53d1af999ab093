// Eye-edge logger of one physical lane
module d2d_eye_log (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        window_end,
  input  logic        window_pass,
  input  logic [4:0]  tap,
  output logic [14:0] eye
);

  logic [4:0] rise_tap;
  logic       rise_seen;
  logic [4:0] fall_tap;
  logic       fall_seen;
  logic       last_pass;

  // Before the first window the lane counts as failing, so a pass in the first
  // window of a sweep records its tap as a rising edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_tap  <= 5'd0;
      rise_seen <= 1'b0;
      fall_tap  <= 5'd0;
      fall_seen <= 1'b0;
      last_pass <= 1'b0;
    end else if (window_end) begin
      if (window_pass && !last_pass) begin
        rise_tap  <= tap;
        rise_seen <= 1'b1;
      end
      if (!window_pass && last_pass) begin
        fall_tap  <= tap;
        fall_seen <= 1'b1;
      end
      last_pass <= window_pass;
    end
  end

  assign eye = {last_pass, fall_seen, fall_tap, 2'b00, rise_seen, rise_tap};

endmodule
