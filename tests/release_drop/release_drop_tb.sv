// lb_release and lb_drop in one cycle at a partition, with the SRAM read enables watched
module release_drop_tb;

  import d2d_tb_pkg::*;

  localparam int STRIPE = 1;

  d2d_tb #(.HOSTED(1'b1)) bench ();

  // The top never pulses both, so both partition inputs are forced for one cycle while stripe 1
  // alone holds a line. The cycle after them must carry no SRAM read enable.
  int both_seen;
  int drop_seen;
  int reads_started;
  int busy_cycles;
  bit check_next;

  always @(posedge bench.clk_core) begin
    if (check_next) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (bench.dut.u_stripe1.u_datapath.u_line_buffer.sram_enable[slot] === 1'b1
            && bench.dut.u_stripe1.u_datapath.u_line_buffer.sram_write[slot] !== 1'b1) begin
          reads_started++;
          bench.fail($sformatf("SRAM %0d of stripe 1 starts a read after lb_release with lb_drop", slot));
        end
      end
    end
    check_next = 1'b0;
    if (bench.dut.u_stripe1.u_datapath.u_line_buffer.lb_release === 1'b1
        && bench.dut.u_stripe1.u_datapath.u_line_buffer.lb_drop === 1'b1) begin
      both_seen++;
      check_next = 1'b1;
      if (bench.dut.u_stripe1.u_datapath.u_line_buffer.drop_taken === 1'b1) drop_seen++;
    end
    if (bench.dut.u_stripe1.lb_busy === 1'b1) busy_cycles++;
  end

  task automatic release_with_drop(int number);
    logic [31:0] dropped;
    logic [31:0] data;
    int count;
    bench.sensor[STRIPE].push(line_entry(2'd1, number));
    for (int g = 0; g < GROUPS; g++) if (g != STRIPE) bench.sensor[g].push(idle_entry(LINE_WORDS));
    while (bench.dut.u_stripe1.lb_count !== 3'd1) @(posedge bench.clk_core);
    repeat (20) @(posedge bench.clk_core);
    bench.read_reg(partition_address(STRIPE, P_DROP_RELEASE), dropped);
    if (bench.dut.u_stripe1.lb_count !== 3'd1 || bench.dut.u_stripe1.lb_busy !== 1'b0)
      bench.fail("stripe 1 does not hold its line before the forced pulses");
    both_seen = 0;
    drop_seen = 0;
    reads_started = 0;
    busy_cycles = 0;

    // A released input can keep its forced value in Verilator until its driver changes, so the
    // pulses are forced back to 0, which the top drives meanwhile, for a cycle before the release.
    @(negedge bench.clk_core);
    force bench.dut.u_stripe1.lb_release = 1'b1;
    force bench.dut.u_stripe1.lb_drop = 1'b1;
    @(negedge bench.clk_core);
    force bench.dut.u_stripe1.lb_release = 1'b0;
    force bench.dut.u_stripe1.lb_drop = 1'b0;
    @(negedge bench.clk_core);
    release bench.dut.u_stripe1.lb_release;
    release bench.dut.u_stripe1.lb_drop;
    repeat (300) @(posedge bench.clk_core);

    count = int'(bench.dut.u_stripe1.lb_count);
    bench.read_reg(partition_address(STRIPE, P_DROP_RELEASE), data);
    $display("release_drop: line %0d, lb_release with lb_drop in %0d cycle(s), drop taken in %0d, %0d SRAM reads started, lb_busy high in %0d cycles, DROP_RELEASE %0d to %0d, %0d lines held",
             number, both_seen, drop_seen, reads_started, busy_cycles, dropped, data, count);
    if (both_seen != 1) bench.fail($sformatf("lb_release with lb_drop seen in %0d cycles, expected 1", both_seen));
    if (drop_seen != 1) bench.fail("no drop taken in the cycle of lb_release with lb_drop");
    if (busy_cycles != 0) bench.fail("a read started from lb_release with lb_drop");
    if (data != dropped + 1) bench.fail($sformatf("DROP_RELEASE went from %0d to %0d", dropped, data));
    if (count != 0) bench.fail($sformatf("stripe 1 holds %0d lines after the drop", count));

    // The model learns of the drop that only the force made
    if (bench.model.held[STRIPE].size() == 1) begin
      void'(bench.model.held[STRIPE].pop());
      bench.model.drop_release[STRIPE]++;
    end else begin
      bench.fail($sformatf("model holds %0d lines of stripe 1", bench.model.held[STRIPE].size()));
    end
  endtask

  initial begin
    wait (bench.clocks_set);
    bench.power_on();
    for (int g = 0; g < GROUPS; g++) bench.set_skew(g, 24 + 3 * g, 12);
    bench.bring_up_plain();
    bench.push_all(idle_entry(12));

    release_with_drop(900);

    // Lines of every stripe still leave whole after the drop
    bench.push_all(idle_entry(12));
    bench.push_frame(20, 2);
    bench.push_all(idle_entry(12));
    bench.drain();
    if (bench.isp.lines_seen != 2) bench.fail($sformatf("%0d lines released after the drop, expected 2", bench.isp.lines_seen));
    bench.check_counters();
    bench.hosted_done = 1'b1;
  end

endmodule
