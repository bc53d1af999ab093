// Forwarded clock monitor in the core domain
//
// A two-bit Gray count steps on every forwarded edge, and each of its bits crosses into the
// core domain through its own synchronizer. An edge changes one bit, so a core sample taken
// during it reads the old or the new count, and with both clocks at one period two samples
// two cycles apart lie 1 to 3 edges apart, never 0 or 4, so a running clock shows at most one
// cycle in a row without a move. After 16 core cycles without a move the clock counts as
// stopped until it moves again. The gap flag is only for the deskew FIFOs' assertions: it
// rises with a cycle without a move and falls after 4 moves in a row.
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

  logic [1:0] edge_code;
  logic [1:0] code;
  logic [1:0] code_seen;
  logic       moved;
  logic [4:0] quiet;
  logic [2:0] calm;

  // Gray count of forwarded edges: 00, 01, 11, 10
  always_ff @(posedge clk_fwd or negedge rst_fwd_n) begin
    if (!rst_fwd_n) begin
      edge_code <= 2'b00;
    end else begin
      edge_code <= {edge_code[0], !edge_code[1]};
    end
  end

  d2d_sync #(
    .WIDTH (2)
  ) u_sync_edge_code (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (edge_code),
    .q     (code)
  );

  assign moved = code != code_seen;
  assign gap   = calm != CalmCycles;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      code_seen  <= 2'b00;
      quiet      <= 5'd0;
      calm       <= 3'd0;
      stopped    <= 1'b0;
      stop_event <= 1'b0;
    end else begin
      code_seen  <= code;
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
