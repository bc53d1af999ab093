// Forwarded clock monitor in the core domain
//
// A flop toggles on every forwarded edge and the core side follows it through a
// synchronizer. After 16 core cycles in which it did not move, the clock counts as
// stopped until it moves again. The gap flag is only for the deskew FIFOs' assertions:
// it rises with the first cycle without a move and falls after 4 moves in a row.
module d2d_clock_monitor (
  input  logic clk_fwd,
  input  logic rst_fwd_n,
  input  logic clk_core,
  input  logic rst_core_n,
  output logic stopped,
  output logic stop_event,
  output logic gap
);

  localparam logic [4:0] StopCycles = 5'd16;
  localparam logic [2:0] CalmCycles = 3'd4;

  logic       heartbeat;
  logic       beat;
  logic       beat_seen;
  logic       moved;
  logic [4:0] quiet;
  logic [2:0] calm;

  always_ff @(posedge clk_fwd or negedge rst_fwd_n) begin
    if (!rst_fwd_n) begin
      heartbeat <= 1'b0;
    end else begin
      heartbeat <= !heartbeat;
    end
  end

  d2d_sync u_sync_heartbeat (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (heartbeat),
    .q     (beat)
  );

  assign moved = beat != beat_seen;
  assign gap   = calm != CalmCycles;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      beat_seen  <= 1'b0;
      quiet      <= 5'd0;
      calm       <= 3'd0;
      stopped    <= 1'b0;
      stop_event <= 1'b0;
    end else begin
      beat_seen  <= beat;
      stop_event <= 1'b0;

      if (moved) begin
        quiet <= 5'd0;
      end else if (quiet != StopCycles) begin
        quiet <= quiet + 5'd1;
      end

      if (!moved) begin
        calm <= 3'd0;
      end else if (calm != CalmCycles) begin
        calm <= calm + 3'd1;
      end

      if (moved) begin
        stopped <= 1'b0;
      end else if (quiet == StopCycles - 5'd1) begin
        stopped    <= 1'b1;
        stop_event <= 1'b1;
      end
    end
  end

endmodule
