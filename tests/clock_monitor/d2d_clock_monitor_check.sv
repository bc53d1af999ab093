// One forwarded clock monitor beside clk_core, its forwarded clock at a set phase with jitter
module d2d_clock_monitor_check #(
  parameter string NAME = "",
  parameter int OFFSET_PS = 0,
  parameter int JITTER_PS = 20,
  parameter bit STOPS = 1'b0,
  parameter longint CYCLES = 2000000,
  parameter int SEED = 1
) (
  input  logic clk_core,
  output logic done,
  output int   errors
);

  localparam longint PERIOD_PS = 6666;
  localparam longint FIRST_PS = 3333;
  localparam int SETTLE_EDGES = 10;

  logic clk_fwd;
  logic rst_fwd_n;
  logic rst_core_n;
  logic stopped;
  logic stop_event;
  logic gap;

  d2d_clock_monitor u_monitor (
    .clk_fwd    (clk_fwd),
    .rst_fwd_n  (rst_fwd_n),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .stopped    (stopped),
    .stop_event (stop_event),
    .gap        (gap)
  );

  // Stops reported by the monitor
  int events;

  always @(posedge clk_core) begin
    if (stop_event === 1'b1) events++;
  end

  // Random numbers of this instance alone, so the run does not depend on the simulator's generator
  int unsigned state;

  function automatic int draw(int low, int high);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return low + int'(state % unsigned'(high - low + 1));
  endfunction

  // Edges on an absolute grid of picoseconds from time 0
  longint now_ps;

  task automatic wait_until(longint target_ps);
    #(real'(target_ps - now_ps) / 1000.0);
    now_ps = target_ps;
  endtask

  // With the edge within JITTER_PS of the core edge, the core may take it one cycle early or late,
  // so a stop may look one cycle longer or shorter than it is.
  function automatic bit near_core_edge();
    return OFFSET_PS - JITTER_PS <= 0 && OFFSET_PS + JITTER_PS >= 0;
  endfunction

  longint edge_index;
  int accounted;
  int false_stops;
  int missed_stops;
  int short_reported;
  int stops_sent;
  int stops_reported;

  function automatic void fail(string what);
    errors++;
    if (errors <= 10) $display("FAIL %s: %s", NAME, what);
  endfunction

  // Rising edges that run, or that are held low for a stop
  task automatic run_edges(int count);
    repeat (count) begin
      edge_index++;
      wait_until(FIRST_PS + edge_index * PERIOD_PS + OFFSET_PS + draw(-JITTER_PS, JITTER_PS));
      clk_fwd = 1'b1;
      wait_until(now_ps + PERIOD_PS / 2);
      clk_fwd = 1'b0;
    end
  endtask

  task automatic hold_edges(int count);
    edge_index += count;
  endtask

  // Stops reported outside a stop and its settling are false
  task automatic check_running(longint from_edge);
    if (events != accounted) begin
      false_stops += events - accounted;
      fail($sformatf("%0d stop(s) reported with the clock running, edges %0d to %0d",
                     events - accounted, from_edge, edge_index));
      accounted = events;
    end
    if (stopped !== 1'b0) fail($sformatf("stopped is %b with the clock running at edge %0d", stopped, edge_index));
  endtask

  task automatic send_stop(int length);
    int must_low;
    int may_low;
    int reported;
    longint first;
    must_low = near_core_edge() ? 17 : 16;
    may_low = near_core_edge() ? 15 : 16;
    first = edge_index + 1;
    stops_sent++;
    hold_edges(length);
    run_edges(SETTLE_EDGES);
    reported = events - accounted;
    accounted = events;
    stops_reported += reported;
    if (reported > 1) begin
      fail($sformatf("%0d stops reported for one stop of %0d cycles from edge %0d", reported, length, first));
    end else if (reported == 0 && length >= must_low) begin
      missed_stops++;
      fail($sformatf("stop of %0d cycles from edge %0d not reported", length, first));
    end else if (reported == 1 && length < may_low) begin
      short_reported++;
      fail($sformatf("stop of %0d cycles from edge %0d reported, shorter than 16", length, first));
    end
  endtask

  // Stop lengths around the limit, then a few long ones
  localparam int LENGTHS = 24;
  localparam int STOP_LENGTHS [LENGTHS] = '{1, 2, 3, 4, 6, 8, 10, 12, 13, 14, 15, 15, 15,
                                            16, 16, 16, 17, 17, 18, 20, 24, 32, 64, 150};

  initial begin
    longint from_edge;
    int pick;
    state = 32'h9e37_79b9 ^ SEED;
    void'(draw(0, 1));
    now_ps = 0;
    edge_index = 0;
    events = 0;
    accounted = 0;
    errors = 0;
    false_stops = 0;
    missed_stops = 0;
    short_reported = 0;
    stops_sent = 0;
    stops_reported = 0;
    done = 1'b0;
    clk_fwd = 1'b0;
    rst_fwd_n = 1'b0;
    rst_core_n = 1'b0;

    // Reset released away from both clocks' edges
    wait_until(FIRST_PS + 8 * PERIOD_PS + 1500);
    rst_core_n = 1'b1;
    rst_fwd_n = 1'b1;
    edge_index = 8;
    run_edges(SETTLE_EDGES);
    accounted = events;

    pick = 0;
    while (edge_index < CYCLES) begin
      from_edge = edge_index;
      run_edges(STOPS ? draw(100, 400) : 1000);
      check_running(from_edge);
      if (STOPS) begin
        send_stop(STOP_LENGTHS[pick]);
        pick = (pick + 1) % LENGTHS;
      end
    end
    check_running(from_edge);

    $display("%s: offset %0d ps, jitter +-%0d ps, %0d cycles, %0d stops sent, %0d reported, %0d false, %0d missed, %0d short ones reported",
             NAME, OFFSET_PS, JITTER_PS, edge_index, stops_sent, stops_reported, false_stops, missed_stops, short_reported);
    done = 1'b1;
  end

endmodule
