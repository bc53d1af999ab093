// One deskew FIFO between two free-running clocks, with a scoreboard
module d2d_deskew_fifo_check #(
  parameter int DEPTH = 16,
  parameter int WORDS = 20000,
  parameter int SEED = 1
) (
  output logic done,
  output int   errors
);

  logic        wr_clk;
  logic        rd_clk;
  logic        wr_rst_n;
  logic        rd_rst_n;
  logic        wr_clear;
  logic        rd_clear;
  logic        wr_valid;
  logic [11:0] wr_data;
  logic        wr_full;
  logic        rd_pop;
  logic        rd_empty;
  logic [11:0] rd_data;

  d2d_deskew_fifo #(.DEPTH(DEPTH)) u_fifo (
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_clear (wr_clear),
    .wr_gap   (1'b0),
    .wr_valid (wr_valid),
    .wr_data  (wr_data),
    .wr_full  (wr_full),
    .scan_en  (1'b0),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .rd_clear (rd_clear),
    .rd_pop   (rd_pop),
    .rd_empty (rd_empty),
    .rd_data  (rd_data)
  );

  // Clocks near 150 MHz, ratio and phase drawn again every few thousand cycles
  real wr_half;
  real rd_half;
  int  seed_state;

  function automatic real draw_half(int spread_ppm);
    int offset;
    offset = int'($urandom_range(2 * spread_ppm)) - spread_ppm;
    return 3.333 * (1.0 + offset * 1.0e-6);
  endfunction

  initial begin
    seed_state = $urandom(SEED);
    wr_clk = 1'b0;
    rd_clk = 1'b0;
    wr_half = draw_half(30000);
    rd_half = draw_half(30000);
    #($urandom_range(6666) * 0.001);
    fork
      forever #(wr_half) wr_clk = ~wr_clk;
      begin
        #($urandom_range(6666) * 0.001);
        forever #(rd_half) rd_clk = ~rd_clk;
      end
      forever begin
        #(2000.0 + $urandom_range(20000) * 0.1);
        wr_half = draw_half(30000);
        rd_half = draw_half(30000);
      end
    join_none
  end

  // Scoreboard
  logic [11:0] expected [$];
  int written;
  int read;
  int dropped_full;
  int clears;
  int wraps;
  logic [11:0] next_word;
  bit traffic;
  bit with_clears;
  bit draining;
  int fill_bias;
  int pop_bias;

  // Each side moves its pointer at most every other cycle of its own clock, as the lanes do
  // (one word in six cycles), so that a synchronized pointer steps by one code at most.

  // Write side: random valid, writes while full are attempted and must be dropped
  always @(posedge wr_clk) begin
    if (wr_rst_n && !wr_clear && wr_valid) begin
      if (!wr_full) begin
        expected.push_back(wr_data);
        written++;
        if (written % (2 * DEPTH) == 0) wraps++;
        next_word = next_word + 12'd1;
      end else begin
        dropped_full++;
      end
    end
    if (traffic && !draining && written < WORDS) begin
      wr_valid <= !wr_valid && ($urandom_range(99) < fill_bias);
      wr_data <= next_word;
    end else begin
      wr_valid <= 1'b0;
    end
  end

  // Read side: every pop must return the oldest accepted word
  always @(posedge rd_clk) begin
    if (rd_rst_n && !rd_clear && rd_pop && !rd_empty) begin
      if (expected.size() == 0) begin
        errors++;
        $display("fifo depth %0d: phantom word %h at %0t", DEPTH, rd_data, $realtime);
      end else begin
        if (rd_data !== expected[0]) begin
          errors++;
          $display("fifo depth %0d: read %h, expected %h at %0t", DEPTH, rd_data, expected[0], $realtime);
        end
        void'(expected.pop_front());
        read++;
      end
    end
    if (traffic)
      rd_pop <= !rd_pop && (draining || ($urandom_range(99) < pop_bias));
    else
      rd_pop <= 1'b0;
  end

  // Empty and full must agree with what the scoreboard holds once the pointers have settled
  task automatic settle_check(string where);
    repeat (8) @(posedge rd_clk);
    if (!rd_empty || expected.size() != 0) begin
      errors++;
      $display("fifo depth %0d: %s: empty=%0d with %0d words outstanding", DEPTH, where, rd_empty, expected.size());
    end
  endtask

  // Datapath reset as the partition applies it: read side first, write side after it, read side released last
  task automatic clear_both();
    traffic = 1'b0;
    @(posedge rd_clk);
    rd_clear <= 1'b1;
    repeat ($urandom_range(3)) @(posedge rd_clk);
    @(posedge wr_clk);
    wr_clear <= 1'b1;
    repeat (2 + $urandom_range(3)) @(posedge wr_clk);
    wr_clear <= 1'b0;
    repeat (8 + $urandom_range(4)) @(posedge rd_clk);
    rd_clear <= 1'b0;
    expected.delete();
    clears++;
    settle_check("after clear");
    traffic = 1'b1;
  endtask

  initial begin
    done = 1'b0;
    errors = 0;
    written = 0;
    read = 0;
    dropped_full = 0;
    clears = 0;
    wraps = 0;
    next_word = 12'h001;
    traffic = 1'b0;
    draining = 1'b0;
    with_clears = !$test$plusargs("no_clears");
    fill_bias = 90;
    pop_bias = 90;
    wr_valid = 1'b0;
    wr_data = '0;
    rd_pop = 1'b0;
    wr_clear = 1'b0;
    rd_clear = 1'b0;
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;
    #1;
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    #50;
    wr_rst_n = 1'b1;
    #($urandom_range(7000) * 0.001);
    rd_rst_n = 1'b1;
    repeat (4) @(posedge rd_clk);
    settle_check("after reset");
    traffic = 1'b1;

    // Phases of full, empty and balanced traffic, with a clear now and then
    while (written < WORDS) begin
      case ($urandom_range(4))
        0: begin fill_bias = 95; pop_bias = 40; end
        1: begin fill_bias = 40; pop_bias = 95; end
        2: begin fill_bias = 85; pop_bias = 85; end
        3: begin fill_bias = 100; pop_bias = 100; end
        default: begin fill_bias = 100; pop_bias = 0; end
      endcase
      repeat (300 + $urandom_range(600)) @(posedge wr_clk);

      // With reads stopped the FIFO must hold exactly DEPTH words
      if (pop_bias == 0 && expected.size() != DEPTH) begin
        errors++;
        $display("fifo depth %0d: full with %0d words at %0t", DEPTH, expected.size(), $realtime);
      end
      if (with_clears && $urandom_range(9) == 0) clear_both();
    end

    draining = 1'b1;
    repeat (4 * DEPTH + 20) @(posedge rd_clk);
    settle_check("at end");
    if (dropped_full == 0 || wraps < 400) begin
      errors++;
      $display("fifo depth %0d: weak run, %0d writes while full, %0d wraps", DEPTH, dropped_full, wraps);
    end
    $display("fifo depth %0d: %0d words written, %0d read, %0d wraps, %0d writes while full, %0d clears, %0d errors",
             DEPTH, written, read, wraps, dropped_full, clears, errors);
    done = 1'b1;
  end

endmodule
