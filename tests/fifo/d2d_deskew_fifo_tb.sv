// Deskew FIFO unit test at every depth that the partition accepts in the plan
module d2d_deskew_fifo_tb;

  logic done [5];
  int   errors [5];

  d2d_deskew_fifo_check #(.DEPTH(4),  .SEED(11)) u_depth4  (.done(done[0]), .errors(errors[0]));
  d2d_deskew_fifo_check #(.DEPTH(6),  .SEED(23)) u_depth6  (.done(done[1]), .errors(errors[1]));
  d2d_deskew_fifo_check #(.DEPTH(12), .SEED(37)) u_depth12 (.done(done[2]), .errors(errors[2]));
  d2d_deskew_fifo_check #(.DEPTH(16), .SEED(41)) u_depth16 (.done(done[3]), .errors(errors[3]));
  d2d_deskew_fifo_check #(.DEPTH(20), .SEED(53)) u_depth20 (.done(done[4]), .errors(errors[4]));

  initial begin
    int passed;
    int failed;
    wait (done[0] && done[1] && done[2] && done[3] && done[4]);
    passed = 0;
    failed = 0;
    for (int k = 0; k < 5; k++) begin
      if (errors[k] == 0) passed++;
      else failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "deskew FIFO unit test failed");
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("0 passed, 5 failed");
    $fatal(1, "deskew FIFO unit test timed out");
  end

endmodule
