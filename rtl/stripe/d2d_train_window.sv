// PRBS check window across the core and forwarded domains
//
// A trn_check pulse toggles a request into the forwarded domain and takes the sweep
// tap along, held until the window has ended. The forwarded half runs the window
// for 128 cycles and toggles a done level back once every lane's result is in the
// eye loggers. The core half then takes the pass vector, which stays unchanged until
// the next window, and pulses trn_done. A trn_check during a window is ignored.
module d2d_train_window (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        trn_check,
  input  logic [4:0]  sweep_tap,
  output logic [25:0] trn_pass,
  output logic        trn_done,
  input  logic        clk_fwd,
  input  logic        rst_fwd_n,
  input  logic [25:0] lane_pass,
  output logic        window_start,
  output logic        window_active,
  output logic        window_end,
  output logic [4:0]  window_tap
);

  logic       check_request;
  logic       busy;
  logic       start_toggle;
  logic [4:0] tap_held;
  logic       done_sync;
  logic       done_seen;
  logic       start_sync;
  logic       start_seen;
  logic [6:0] window_count;
  logic       done_toggle;

  // core half
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      check_request <= 1'b0;
      busy          <= 1'b0;
      start_toggle  <= 1'b0;
      tap_held      <= 5'd0;
      done_seen     <= 1'b0;
      trn_pass      <= 26'd0;
      trn_done      <= 1'b0;
    end else begin
      check_request <= trn_check;
      done_seen     <= done_sync;
      trn_done      <= 1'b0;
      if (done_sync != done_seen) begin
        busy     <= 1'b0;
        trn_pass <= lane_pass;
        trn_done <= 1'b1;
      end else if (check_request && !busy) begin
        busy         <= 1'b1;
        start_toggle <= !start_toggle;
        tap_held     <= sweep_tap;
      end
    end
  end

  d2d_sync u_sync_start (
    .clk   (clk_fwd),
    .rst_n (rst_fwd_n),
    .d     (start_toggle),
    .q     (start_sync)
  );

  d2d_sync u_sync_done (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (done_toggle),
    .q     (done_sync)
  );

  // forwarded half
  assign window_start = (start_sync != start_seen);

  always_ff @(posedge clk_fwd or negedge rst_fwd_n) begin
    if (!rst_fwd_n) begin
      start_seen    <= 1'b0;
      window_active <= 1'b0;
      window_count  <= 7'd0;
      window_end    <= 1'b0;
      window_tap    <= 5'd0;
      done_toggle   <= 1'b0;
    end else begin
      start_seen <= start_sync;
      window_end <= window_active && (window_count == 7'd127);
      if (window_start) begin
        window_active <= 1'b1;
        window_count  <= 7'd0;
        window_tap    <= tap_held;
      end else if (window_active) begin
        window_count <= window_count + 7'd1;
        if (window_count == 7'd127) begin
          window_active <= 1'b0;
        end
      end
      if (window_end) begin
        done_toggle <= !done_toggle;
      end
    end
  end

endmodule
