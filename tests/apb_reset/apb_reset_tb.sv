// APB reset alone during a write, with the bridge payload reaching the core registers late
module apb_reset_tb;

  localparam longint CORE_FIRST_PS = 3333;
  localparam longint CORE_PERIOD_PS = 6666;
  localparam int TOP_WORDS = 24;
  localparam logic [31:0] TRAIN_CFG_RESET = 32'h1000_1006;
  localparam logic [31:0] IRQ_ENABLE_OLD = 32'h0000_0110;
  localparam real FAST_NS = 0.5;
  localparam real SLOW_NS = 2.0;

  // Clocks and resets
  logic clk_core;
  logic apb_pclk;
  logic rst_core_n;
  logic apb_presetn;
  logic rst_n;
  logic rst_apb_n;

  initial begin
    clk_core = 1'b0;
    forever #3.333 clk_core = ~clk_core;
  end

  initial begin
    apb_pclk = 1'b0;
    forever #10 apb_pclk = ~apb_pclk;
  end

  d2d_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (1'b0),
    .rst_n_out (rst_n)
  );

  d2d_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .scan_mode (1'b0),
    .rst_n_out (rst_apb_n)
  );

  // APB bus
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [13:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // Bridge
  logic        bridge_req;
  logic        bridge_write;
  logic [11:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic        bridge_busy;
  logic [31:0] bridge_rdata;
  logic        bridge_error;

  d2d_apb_slave u_apb_slave (
    .clk          (apb_pclk),
    .rst_n        (rst_apb_n),
    .scan_mode    (1'b0),
    .rst_core_n   (rst_core_n),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr[13:2]),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .bridge_req   (bridge_req),
    .bridge_write (bridge_write),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack),
    .bridge_busy  (bridge_busy),
    .bridge_rdata (bridge_rdata),
    .bridge_error (bridge_error)
  );

  // Payload wires into the core, each bit either fast or slow. The constraints bound each bit to
  // one core period on its own, so both delays are legal.
  logic        fast_write;
  logic [11:0] fast_addr;
  logic [31:0] fast_wdata;
  logic        write_fast;
  logic        write_slow;
  logic [11:0] addr_fast;
  logic [11:0] addr_slow;
  logic [31:0] wdata_fast;
  logic [31:0] wdata_slow;
  logic        core_write;
  logic [11:0] core_addr;
  logic [31:0] core_wdata;

  assign #(FAST_NS) write_fast = bridge_write;
  assign #(SLOW_NS) write_slow = bridge_write;
  assign #(FAST_NS) addr_fast  = bridge_addr;
  assign #(SLOW_NS) addr_slow  = bridge_addr;
  assign #(FAST_NS) wdata_fast = bridge_wdata;
  assign #(SLOW_NS) wdata_slow = bridge_wdata;

  assign core_write = fast_write ? write_fast : write_slow;
  assign core_addr  = (addr_fast & fast_addr) | (addr_slow & ~fast_addr);
  assign core_wdata = (wdata_fast & fast_wdata) | (wdata_slow & ~fast_wdata);

  // Register bank with its partition bus and pass-map SRAM answered here
  logic             train_start;
  logic             confirm;
  logic [4:0]       min_width;
  logic [7:0]       settle;
  logic [15:0]      lock_timeout;
  logic             maps_ready_event;
  logic             group_failed_event;
  logic             release_event;
  logic             mismatch_event;
  logic [2:0]       mismatch_lines;
  logic             timeout_event;
  logic [2:0]       timeout_lines;
  logic [3:0]       crc_good;
  logic [3:0]       crc_bad;
  logic             sram_enable;
  logic             sram_write;
  logic [7:0]       sram_address;
  logic [31:0]      sram_wdata;
  logic             cfg_start;
  logic [1:0]       cfg_group;
  logic             cfg_write;
  logic [7:0]       cfg_addr;
  logic [15:0]      cfg_wdata;
  logic             cfg_done;
  logic             irq_level;

  d2d_reg_bank u_reg_bank (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .bridge_req         (bridge_req),
    .bridge_write       (core_write),
    .bridge_addr        (core_addr),
    .bridge_wdata       (core_wdata),
    .bridge_ack         (bridge_ack),
    .bridge_busy        (bridge_busy),
    .bridge_rdata       (bridge_rdata),
    .bridge_error       (bridge_error),
    .train_start        (train_start),
    .confirm            (confirm),
    .min_width          (min_width),
    .settle             (settle),
    .lock_timeout       (lock_timeout),
    .phase              (3'd0),
    .group_failed       (4'b0010),
    .group_running      (4'b1101),
    .repair_map         ({22'h0A_0123, 22'h00_0000, 22'h01_2345, 22'h00_0421}),
    .maps_ready_event   (maps_ready_event),
    .group_failed_event (group_failed_event),
    .complete_event     (1'b0),
    .sram_owned         (1'b0),
    .sram_enable        (sram_enable),
    .sram_write         (sram_write),
    .sram_address       (sram_address),
    .sram_wdata         (sram_wdata),
    .sram_rdata         (32'h5A5A_0F0F),
    .cfg_start          (cfg_start),
    .cfg_group          (cfg_group),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_done           (cfg_done),
    .cfg_rdata          (16'h0000),
    .cfg_error          (1'b0),
    .release_event      (release_event),
    .mismatch_event     (mismatch_event),
    .mismatch_lines     (mismatch_lines),
    .timeout_event      (timeout_event),
    .timeout_lines      (timeout_lines),
    .crc_good           (crc_good),
    .crc_bad            (crc_bad),
    .partition_irq      (4'b0000),
    .latency_last       (4'd3),
    .latency_max        (4'd5),
    .irq_level          (irq_level)
  );

  // Partition bus: done 3 cycles after the start
  logic [1:0] cfg_delay;

  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cfg_delay <= '0;
      cfg_done  <= 1'b0;
    end else begin
      cfg_done <= cfg_delay == 2'd1;
      if (cfg_start) cfg_delay <= 2'd3;
      else if (cfg_delay != 2'd0) cfg_delay <= cfg_delay - 2'd1;
    end
  end

  // Writes that leave the bank
  int          train_starts;
  int          confirms;
  int          cfg_writes;
  logic [25:0] cfg_written;
  int          sram_writes;
  logic [39:0] sram_written;

  always @(posedge clk_core) begin
    if (train_start === 1'b1) train_starts++;
    if (confirm === 1'b1) confirms++;
    if (cfg_start === 1'b1 && cfg_write === 1'b1) begin
      cfg_writes++;
      cfg_written = {cfg_group, cfg_addr, cfg_wdata};
    end
    if (sram_enable === 1'b1 && sram_write === 1'b1) begin
      sram_writes++;
      sram_written = {sram_address, sram_wdata};
    end
  end

  function automatic void clear_log();
    train_starts = 0;
    confirms = 0;
    cfg_writes = 0;
    cfg_written = '0;
    sram_writes = 0;
    sram_written = '0;
  endfunction

  // APB master. A reset ends the transfer at the next edge.
  task automatic apb_transfer(input bit write, input logic [13:0] address, input logic [31:0] data,
                              output logic [31:0] read, output bit error, output bit aborted);
    @(posedge apb_pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge apb_pclk);
    #1;
    penable = 1'b1;
    forever begin
      @(posedge apb_pclk);
      if (pready === 1'b1 || apb_presetn !== 1'b1) break;
    end
    aborted = pready !== 1'b1;
    read = prdata;
    error = pslverr === 1'b1;
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  int errors;

  function automatic void fail(string what);
    errors++;
    if (errors <= 40) $display("FAIL %s", what);
  endfunction

  task automatic apb_write(logic [13:0] address, logic [31:0] data);
    logic [31:0] read;
    bit error;
    bit aborted;
    apb_transfer(1'b1, address, data, read, error, aborted);
    if (error || aborted) fail($sformatf("setup write of 0x%08h to 0x%04h ended with pslverr", data, address));
  endtask

  // Top offsets 0x000 to 0x05C, of which 0x028 and 0x02C are not registers
  typedef logic [31:0] words_t [TOP_WORDS];

  task automatic read_top(output words_t words);
    bit error;
    bit aborted;
    for (int w = 0; w < TOP_WORDS; w++) begin
      words[w] = '0;
      if (w == 10 || w == 11) continue;
      apb_transfer(1'b0, 14'(4 * w), 32'd0, words[w], error, aborted);
      if (error || aborted) fail($sformatf("read of top offset 0x%03h ended with pslverr", 4 * w));
    end
  endtask

  // Reset, counters and interrupt bits made nonzero, IRQ_ENABLE set, so that a stray write shows
  task automatic start_case();
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    maps_ready_event = 1'b0;
    group_failed_event = 1'b0;
    release_event = 1'b0;
    mismatch_event = 1'b0;
    mismatch_lines = '0;
    timeout_event = 1'b0;
    timeout_lines = '0;
    crc_good = '0;
    crc_bad = '0;
    fast_write = 1'b0;
    fast_addr = '0;
    fast_wdata = '0;
    rst_core_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (10) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (8) @(posedge apb_pclk);

    @(negedge clk_core);
    release_event = 1'b1;
    mismatch_event = 1'b1;
    mismatch_lines = 3'd2;
    timeout_event = 1'b1;
    timeout_lines = 3'd1;
    crc_good = 4'b1011;
    crc_bad = 4'b0110;
    maps_ready_event = 1'b1;
    group_failed_event = 1'b1;
    @(negedge clk_core);
    crc_good = 4'b0111;
    maps_ready_event = 1'b0;
    group_failed_event = 1'b0;
    mismatch_event = 1'b0;
    mismatch_lines = '0;
    timeout_event = 1'b0;
    timeout_lines = '0;
    crc_bad = '0;
    @(negedge clk_core);
    release_event = 1'b0;
    crc_good = '0;

    apb_write(14'h014, IRQ_ENABLE_OLD);
  endtask

  // Top registers after a write as sent
  function automatic words_t written(words_t old, logic [11:0] address, logic [31:0] data);
    words_t words;
    words = old;
    if (address[11:8] == 4'd0) begin
      case (address[7:0])
        8'h02: words[2] = {data[31:8], 3'd0, data[4:0]};
        8'h04: words[4] = old[4] & ~(data & 32'h0000_0F1F);
        8'h05: words[5] = data & 32'h0000_FF1F;
        default: if (address[7:0] >= 8'h0D && address[7:0] <= 8'h17) words[address[7:0]] = '0;
      endcase
    end
    return words;
  endfunction

  // Cases: the register written, the data and the payload bits that arrive fast
  typedef struct {
    string       name;
    logic [11:0] address;
    logic [31:0] data;
    logic        fast_write;
    logic [11:0] fast_addr;
    logic [31:0] fast_wdata;
  } case_t;

  localparam int CASES = 5;

  case_t cases [CASES];

  initial begin
    cases[0] = '{"TRAIN_CFG, write data 15:0 fast", 12'h002, 32'h2222_3311, 1'b0, 12'h000, 32'h0000_FFFF};
    cases[1] = '{"IRQ_ENABLE, address bit 2 fast (CTRL)", 12'h005, 32'h0000_0003, 1'b0, 12'h004, 32'h0000_0000};
    cases[2] = '{"partition 0 REPAIR, address bit 1 fast (partition CTRL)", 12'h202, 32'h0000_0021, 1'b0, 12'h002, 32'h0000_0000};
    cases[3] = '{"partition 1 REPAIR, address bit 9 fast (pass map)", 12'h302, 32'h0000_0021, 1'b0, 12'h200, 32'h0000_0000};
    cases[4] = '{"partition 0 REPAIR, address bit 9 fast (TRAIN_CFG)", 12'h202, 32'h0000_0021, 1'b0, 12'h200, 32'h0000_FFFF};
  end

  // Core edges from bridge_req to the one at which the core takes the payload, from a run without reset
  int take_edges;

  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'($rtoi(now * 1000.0 + 0.5));
  endfunction

  function automatic longint core_edge_after(longint time_ps, int edges);
    return CORE_FIRST_PS + CORE_PERIOD_PS * ((time_ps - CORE_FIRST_PS) / CORE_PERIOD_PS + edges);
  endfunction

  task automatic measure_take();
    logic [31:0] read;
    bit error;
    bit aborted;
    longint request_ps;
    longint take_ps;
    start_case();
    fork
      apb_transfer(1'b1, 14'h008, TRAIN_CFG_RESET, read, error, aborted);
      begin
        @(posedge bridge_req);
        request_ps = now_ps();
        @(posedge bridge_busy);
        take_ps = now_ps();
      end
    join
    take_edges = 0;
    while (core_edge_after(request_ps, take_edges) < take_ps) take_edges++;
    if (core_edge_after(request_ps, take_edges) != take_ps || take_edges < 2)
      fail($sformatf("the core took the payload at %0d ps, off the core edges after the request at %0d ps",
                     take_ps, request_ps));
    $display("the core takes the payload at the core edge %0d after the request", take_edges);
  endtask

  // One write with the APB reset at a time from the core edge that takes its payload
  int outcome_old [CASES];
  int outcome_new [CASES];
  int outcome_other [CASES];

  task automatic run_case(int index, int reset_offset_ps);
    case_t c;
    words_t start_words;
    words_t end_words;
    words_t sent;
    logic [31:0] read;
    bit error;
    bit aborted;
    bit unchanged;
    bit as_sent;
    longint request_ps;
    longint reset_ps;
    string what;
    c = cases[index];
    start_case();
    read_top(start_words);
    if (start_words[2] !== TRAIN_CFG_RESET || start_words[5] !== IRQ_ENABLE_OLD)
      fail($sformatf("%s: TRAIN_CFG 0x%08h, IRQ_ENABLE 0x%08h before the write", c.name, start_words[2], start_words[5]));
    sent = written(start_words, c.address, c.data);
    clear_log();
    fast_write = c.fast_write;
    fast_addr = c.fast_addr;
    fast_wdata = c.fast_wdata;

    fork
      apb_transfer(1'b1, {c.address, 2'b00}, c.data, read, error, aborted);
      begin
        @(posedge bridge_req);
        request_ps = now_ps();
        reset_ps = core_edge_after(request_ps, take_edges) + reset_offset_ps;
        #(real'(reset_ps - request_ps) / 1000.0);
        apb_presetn = 1'b0;
        repeat (3) @(posedge apb_pclk);
        #3;
        apb_presetn = 1'b1;
      end
    join
    repeat (20) @(posedge clk_core);
    fast_write = 1'b0;
    fast_addr = '0;
    fast_wdata = '0;
    read_top(end_words);

    // Old state throughout, or the write as sent and nothing else
    unchanged = end_words == start_words && train_starts == 0 && confirms == 0 && cfg_writes == 0 && sram_writes == 0;
    if (c.address[11:8] == 4'd0) begin
      as_sent = end_words == sent && cfg_writes == 0 && sram_writes == 0
                && train_starts == int'(c.address[7:0] == 8'h01 && c.data[0])
                && confirms == int'(c.address[7:0] == 8'h01 && c.data[1]);
    end else if (c.address[11:8] == 4'd1) begin
      as_sent = end_words == start_words && train_starts == 0 && confirms == 0 && cfg_writes == 0
                && sram_writes == 1 && sram_written == {c.address[7:0], c.data};
    end else begin
      as_sent = end_words == start_words && train_starts == 0 && confirms == 0 && sram_writes == 0
                && cfg_writes == 1 && cfg_written == {2'(c.address[11:8] - 4'd2), c.address[7:0], c.data[15:0]};
    end

    if (unchanged) begin
      outcome_old[index]++;
    end else if (as_sent) begin
      outcome_new[index]++;
    end else begin
      outcome_other[index]++;
      what = "";
      for (int w = 0; w < TOP_WORDS; w++) begin
        if (end_words[w] !== start_words[w])
          what = {what, $sformatf(" top 0x%03h 0x%08h (was 0x%08h)", 4 * w, end_words[w], start_words[w])};
      end
      if (train_starts != 0) what = {what, $sformatf(" TRAIN_START %0d", train_starts)};
      if (confirms != 0) what = {what, $sformatf(" CONFIRM %0d", confirms)};
      if (cfg_writes != 0)
        what = {what, $sformatf(" partition writes %0d, last partition %0d register 0x%02h data 0x%04h",
                                cfg_writes, cfg_written[25:24], cfg_written[23:16], cfg_written[15:0])};
      if (sram_writes != 0)
        what = {what, $sformatf(" pass-map writes %0d, last word %0d data 0x%08h",
                                sram_writes, sram_written[39:32], sram_written[31:0])};
      fail($sformatf("%s, data 0x%08h, APB reset at %0.2f ns from the core's payload edge: neither old nor as sent:%s",
                     c.name, c.data, reset_offset_ps / 1000.0, what));
    end
  endtask

  initial begin
    int passed;
    errors = 0;
    measure_take();
    for (int index = 0; index < CASES; index++) begin
      outcome_old[index] = 0;
      outcome_new[index] = 0;
      outcome_other[index] = 0;
      for (int step = -20; step <= 8; step++) run_case(index, 250 * step);
      $display("%s: APB reset from -5.00 to +2.00 ns in 0.25 ns steps: %0d unchanged, %0d as sent, %0d neither",
               cases[index].name, outcome_old[index], outcome_new[index], outcome_other[index]);
    end
    passed = 0;
    for (int index = 0; index < CASES; index++) if (outcome_other[index] == 0) passed++;
    $display("%0d passed, %0d failed", passed, CASES - passed);
    if (errors != 0) $fatal(1, "APB reset test failed");
    $finish;
  end

  // Watchdog
  initial begin
    #10ms;
    $fatal(1, "APB reset test timed out");
  end

endmodule
