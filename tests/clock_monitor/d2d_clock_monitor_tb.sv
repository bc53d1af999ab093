// Forwarded clock monitor unit test at phases where the forwarded edge meets the core edge
module d2d_clock_monitor_tb;

  localparam int CHECKS = 6;

  logic clk_core;
  logic done [CHECKS];
  int   errors [CHECKS];

  initial begin
    clk_core = 1'b0;
    forever #3.333 clk_core = ~clk_core;
  end

  d2d_clock_monitor_check #(.NAME("edge, jitter 20"), .OFFSET_PS(0), .JITTER_PS(20), .SEED(11))
    u_edge_jitter20 (.clk_core(clk_core), .done(done[0]), .errors(errors[0]));
  d2d_clock_monitor_check #(.NAME("edge, jitter 5"), .OFFSET_PS(0), .JITTER_PS(5), .SEED(23))
    u_edge_jitter5 (.clk_core(clk_core), .done(done[1]), .errors(errors[1]));
  d2d_clock_monitor_check #(.NAME("late 10, jitter 20"), .OFFSET_PS(10), .JITTER_PS(20), .SEED(37))
    u_late10 (.clk_core(clk_core), .done(done[2]), .errors(errors[2]));
  d2d_clock_monitor_check #(.NAME("early 10, jitter 20"), .OFFSET_PS(-10), .JITTER_PS(20), .SEED(41))
    u_early10 (.clk_core(clk_core), .done(done[3]), .errors(errors[3]));
  d2d_clock_monitor_check #(.NAME("edge, jitter 20, stops"), .OFFSET_PS(0), .JITTER_PS(20), .STOPS(1'b1), .SEED(53))
    u_edge_stops (.clk_core(clk_core), .done(done[4]), .errors(errors[4]));
  d2d_clock_monitor_check #(.NAME("half period, jitter 20, stops"), .OFFSET_PS(3333), .JITTER_PS(20), .STOPS(1'b1), .SEED(67))
    u_half_stops (.clk_core(clk_core), .done(done[5]), .errors(errors[5]));

  initial begin
    int passed;
    int failed;
    wait (done[0] && done[1] && done[2] && done[3] && done[4] && done[5]);
    passed = 0;
    failed = 0;
    for (int k = 0; k < CHECKS; k++) begin
      if (errors[k] == 0) passed++;
      else failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "forwarded clock monitor unit test failed");
    $finish;
  end

  // Watchdog
  initial begin
    #30ms;
    $display("0 passed, %0d failed", CHECKS);
    $fatal(1, "forwarded clock monitor unit test timed out");
  end

endmodule
