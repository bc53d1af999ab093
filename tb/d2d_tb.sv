// Self-checking top-level testbench of d2d_rx, one test per run (+test=NAME)
`timescale 1ns/1ps
/* verilator lint_off ZERODLY */
module d2d_tb #(
  // Set by an enclosing module that drives the whole run through the bench's tasks
  parameter bit HOSTED = 1'b0
);

  import d2d_tb_pkg::*;

  // Tolerated lane start skew, from the chosen deskew FIFO depth
  localparam int DESKEW_DEPTH = 16;
  localparam int SKEW_WORDS   = DESKEW_DEPTH - 2;

  localparam real FORWARDED_NS = 6.666;

  // The drift run's group and how much shorter its forwarded period is: one full slip of phase
  // against clk_core every 1,200 cycles
  localparam int  DRIFT_GROUP = 2;
  localparam real DRIFT       = 1.0 / 1200.0;
  localparam real APB_HALF_NS  = 10.04;

  // ---------------------------------------------------------------- design

  logic        clk_core;
  bit          core_hold;
  logic        rst_core_n;
  logic        apb_pclk;
  logic        apb_clock_free;
  logic        scan_mode;
  logic        apb_presetn;
  logic        phy_clk [GROUPS];
  bit          phy_hold [GROUPS];
  logic [51:0] phy_data [GROUPS];
  logic [10:0] tap_ctrl [GROUPS];
  logic [47:0] isp_data [GROUPS];
  logic        isp_valid [GROUPS];
  logic        isp_sol [GROUPS];
  logic        isp_eol [GROUPS];
  logic        isp_sof [GROUPS];
  logic        isp_eof [GROUPS];
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [13:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [39:0] scan_out;

  d2d_rx dut (
    .phy0_rx_clk   (phy_clk[0]),
    .phy0_rx_data  (phy_data[0]),
    .phy0_tap_ctrl (tap_ctrl[0]),
    .phy1_rx_clk   (phy_clk[1]),
    .phy1_rx_data  (phy_data[1]),
    .phy1_tap_ctrl (tap_ctrl[1]),
    .phy2_rx_clk   (phy_clk[2]),
    .phy2_rx_data  (phy_data[2]),
    .phy2_tap_ctrl (tap_ctrl[2]),
    .phy3_rx_clk   (phy_clk[3]),
    .phy3_rx_data  (phy_data[3]),
    .phy3_tap_ctrl (tap_ctrl[3]),
    .isp0_data     (isp_data[0]),
    .isp0_valid    (isp_valid[0]),
    .isp0_sol      (isp_sol[0]),
    .isp0_eol      (isp_eol[0]),
    .isp0_sof      (isp_sof[0]),
    .isp0_eof      (isp_eof[0]),
    .isp1_data     (isp_data[1]),
    .isp1_valid    (isp_valid[1]),
    .isp1_sol      (isp_sol[1]),
    .isp1_eol      (isp_eol[1]),
    .isp1_sof      (isp_sof[1]),
    .isp1_eof      (isp_eof[1]),
    .isp2_data     (isp_data[2]),
    .isp2_valid    (isp_valid[2]),
    .isp2_sol      (isp_sol[2]),
    .isp2_eol      (isp_eol[2]),
    .isp2_sof      (isp_sof[2]),
    .isp2_eof      (isp_eof[2]),
    .isp3_data     (isp_data[3]),
    .isp3_valid    (isp_valid[3]),
    .isp3_sol      (isp_sol[3]),
    .isp3_eol      (isp_eol[3]),
    .isp3_sof      (isp_sof[3]),
    .isp3_eof      (isp_eof[3]),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_mode     (scan_mode),
    .scan_en       (1'b0),
    .scan_in       (40'd0),
    .scan_out      (scan_out)
  );

  d2d_tb_apb u_apb (
    .pclk    (apb_pclk),
    .presetn (apb_presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // Partition registers that check_counters and check_status compare, in their order
  localparam int COUNTER_REGISTERS [11] = '{P_STATUS, P_LOST_LO, P_LOST_HI, P_LINES, P_DROP_HEADER, P_FLUSHES,
                                            P_DROP_RELEASE, P_CLOCK_STOPS, P_LINE_TIMEOUTS, P_DROP_PARTIAL, P_IRQ_STATUS};
  localparam int STATUS_REGISTERS [8] = '{P_CTRL, P_REPAIR, P_LOCKED_LO, P_LOCKED_HI, P_MISSING_LO, P_MISSING_HI,
                                          P_DROP_FULL, P_IRQ_ENABLE};

  // ---------------------------------------------------------------- bench state

  d2d_tb_model     model;
  d2d_tb_sensor    sensor [GROUPS];
  d2d_tb_phy       phy [GROUPS];
  d2d_tb_isp_check isp;

  string       test;
  int unsigned seed;
  real         unit_ns;
  real         core_ns;
  int          errors;
  bit          started;
  longint      core_cycle;
  bit          hosted_done;

  function void fail(string what);
    errors++;
    if (errors <= 40) $display("FAIL at cycle %0d: %s", core_cycle, what);
  endfunction

  // ---------------------------------------------------------------- clocks

  // Delays are given in ns and scaled to the time unit the bench is built with
  task automatic wait_ns(real ns);
    #(ns * unit_ns);
  endtask

  initial begin
    unit_ns = 10.0 ** (-9 - $timeunit);
    if (!$value$plusargs("period_ns=%f", core_ns)) core_ns = 6.666;
    clk_core = 1'b0;
    apb_clock_free = 1'b0;
    for (int g = 0; g < GROUPS; g++) phy_clk[g] = 1'b0;
    fork
      // A held clock stops low
      forever begin
        wait_ns(core_ns / 2.0);
        if (!core_hold || clk_core) clk_core = ~clk_core;
      end
      forever begin
        wait_ns(APB_HALF_NS);
        apb_clock_free = ~apb_clock_free;
      end
    join_none
  end

  // In scan mode the design runs the APB domain on clk_core, so the bench's bus follows it
  assign apb_pclk = scan_mode ? clk_core : apb_clock_free;

  // Forwarded clocks at the core frequency. By default groups 0 and 2 run in phase with clk_core and
  // groups 1 and 3 half a period later: edges on the core's own edges keep the number of distinct
  // event times low, and other offsets run about 3 times slower. The workload, skew, reset and
  // drift runs give every group a phase of its own from the seed, and the drift run also gives one
  // group a slightly shorter period. +fwd_jitter_ps moves each rising edge around its phase.
  real    fwd_offset_ns [GROUPS];
  real    fwd_period_ns [GROUPS];
  bit     clocks_set;
  longint fwd_edges [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    initial begin
      real edge_ns;
      longint edges;
      wait (clocks_set);
      edges = 0;
      // Edge times are taken from the start, so a period off the time step does not add up.
      // A held clock stops low and comes back in its old phase.
      forever begin
        edges++;
        edge_ns = fwd_offset_ns[g] + edges * fwd_period_ns[g] / 2.0;
        if (edges % 2 == 1) edge_ns += phy[g].edge_jitter_ns();
        wait_ns(edge_ns - $realtime / unit_ns);
        if (!phy_hold[g] || phy_clk[g]) phy_clk[g] = ~phy_clk[g];
      end
    end

    logic [51:0] lane_bits;

    always @(negedge phy_clk[g]) begin
      if (sensor[g] != null) lane_bits <= phy[g].apply(sensor[g].step());
    end

    assign phy_data[g] = lane_bits;

    always @(posedge phy_clk[g]) begin
      fwd_edges[g]++;
      if (started && rst_core_n === 1'b1) model.forwarded_edge(g, phy_data[g]);
    end
  end

  always @(posedge clk_core) begin
    core_cycle++;
    if (started) begin
      isp.sample(isp_data, isp_valid, isp_sol, isp_eol, isp_sof, isp_eof);
      for (int g = 0; g < GROUPS; g++) begin
        if (tap_ctrl[g][10] === 1'b1) begin
          phy[g].command(tap_ctrl[g]);
          if (rst_core_n === 1'b1) model.tap_command(g, tap_ctrl[g]);
        end
      end
      model.in_reset = rst_core_n !== 1'b1;
      model.core_cycle();
    end
  end

  always @(negedge rst_core_n) begin
    if (started) begin
      model.core_reset();
      isp.abort();
    end
  end

  // ---------------------------------------------------------------- register access

  task automatic apb_access(bit write, int address, logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    u_apb.transfer(write, address, wdata, rdata, error);
    if (write && !error) model.apb_write(address, wdata);
  endtask

  function bit expected_error(int address);
    logic [31:0] value;
    logic [31:0] mask;
    bit error;
    model.expect_read(address, value, mask, error);
    return error;
  endfunction

  // Register accesses are carried out by one process. The simulator copies a task's body into
  // every call, and with several hundred calls the bench took half an hour to compile.
  typedef enum int {ACCESS_WRITE, ACCESS_READ, ACCESS_CHECK} access_e;

  bit          access_request;
  bit          access_busy;
  access_e     access_kind;
  int          access_address;
  logic [31:0] access_data;

  initial begin
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] mask;
    bit error;
    bit expected;
    forever begin
      wait (access_request);
      case (access_kind)
        ACCESS_WRITE: begin
          expected = expected_error(access_address);
          apb_access(1'b1, access_address, access_data, rdata, error);
          if (error != expected) fail($sformatf("write %h to %h: pslverr %0d, expected %0d", access_data, access_address, error, expected));
        end
        ACCESS_READ: begin
          apb_access(1'b0, access_address, 32'h0, rdata, error);
          if (error) fail($sformatf("read of %h ended with pslverr", access_address));
          access_data = rdata;
        end
        default: begin
          apb_access(1'b0, access_address, 32'h0, rdata, error);
          if (model.realign_open(access_address))
            $display("NOTE at cycle %0d: read %h gave %h, not compared: the model cannot split the drops after %0d allowed realignment cases, the first at %s",
                     core_cycle, access_address, rdata, model.realign_unsure, model.realign_unsure_why);
          if (!model.read_matches(access_address, rdata, error)) begin
            model.expect_read(access_address, value, mask, expected);
            fail($sformatf("read %h: %h pslverr %0d, expected %h mask %h pslverr %0d", access_address, rdata, error, value, mask, expected));
          end
        end
      endcase
      access_request = 1'b0;
    end
  end

  task automatic register_access(access_e kind, int address, inout logic [31:0] data);
    // Callers in parallel take turns
    while (access_busy) @(posedge apb_pclk);
    access_busy = 1'b1;
    access_kind = kind;
    access_address = address;
    access_data = data;
    access_request = 1'b1;
    wait (!access_request);
    data = access_data;
    access_busy = 1'b0;
  endtask

  task automatic write_reg(int address, logic [31:0] data);
    register_access(ACCESS_WRITE, address, data);
  endtask

  task automatic read_reg(int address, output logic [31:0] data);
    data = 32'h0;
    register_access(ACCESS_READ, address, data);
  endtask

  task automatic check_reg(int address);
    logic [31:0] data;
    data = 32'h0;
    register_access(ACCESS_CHECK, address, data);
  endtask

  task automatic check_partition(int g, int register);
    check_reg(partition_address(g, register));
  endtask

  // A list of registers compared with the model, one access at a time
  task automatic check_list(int addresses [$]);
    foreach (addresses[k]) check_reg(addresses[k]);
  endtask

  // Counters and interrupt state of the top and every partition, at a quiet time
  task automatic check_counters();
    int addresses [$];
    addresses = '{REG_IRQ_STATUS, REG_LINES_RELEASED, REG_LINES_MISMATCH, REG_LINES_TIMEOUT};
    for (int s = 0; s < GROUPS; s++) begin
      addresses.push_back(REG_CRC_GOOD + 4 * s);
      addresses.push_back(REG_CRC_BAD + 4 * s);
    end
    for (int g = 0; g < GROUPS; g++) begin
      foreach (COUNTER_REGISTERS[k]) addresses.push_back(partition_address(g, COUNTER_REGISTERS[k]));
    end
    check_list(addresses);
    check_irq();
  endtask

  // Every status register of the top and the partitions
  task automatic check_status();
    int addresses [$];
    addresses = '{REG_TRAIN_STATUS, REG_IRQ_ENABLE, REG_LATENCY};
    for (int g = 0; g < GROUPS; g++) begin
      foreach (STATUS_REGISTERS[k]) addresses.push_back(partition_address(g, STATUS_REGISTERS[k]));
    end
    check_list(addresses);
    check_counters();
  endtask

  task automatic check_irq();
    repeat (8) @(posedge apb_pclk);
    if (irq !== model.irq_level()) fail($sformatf("irq is %b, expected %b (status %h enable %h)", irq, model.irq_level(), model.top_irq_status(), model.irq_enable));
  endtask

  task automatic wait_read(int address, logic [31:0] mask, logic [31:0] value, int tries, string what);
    logic [31:0] data;
    for (int k = 0; k < tries; k++) begin
      read_reg(address, data);
      if ((data & mask) == value) return;
      repeat (20) @(posedge clk_core);
    end
    fail($sformatf("%s: %h reads %h", what, address, data));
  endtask

  // ---------------------------------------------------------------- resets

  task automatic power_on();
    rst_core_n = 1'b1;
    apb_presetn = 1'b1;
    wait_ns(1.0);
    rst_core_n = 1'b0;
    apb_presetn = 1'b0;
    // Registers without a reset of their own are cleared by the first clock edge
    repeat (2) @(posedge clk_core);
    started = 1'b1;
    model.core_reset();
    isp.abort();
    repeat (10) @(posedge clk_core);
    repeat (2) @(posedge apb_pclk);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (6) @(posedge apb_pclk);
    check_reg(REG_ID);
  endtask

  // ---------------------------------------------------------------- sensor control

  // Mode changes and schedules reach all four groups in the same word slot
  task automatic mid_word();
    do @(posedge phy_clk[0]); while (sensor[0].cycle % 6 != 3);
  endtask

  task automatic send_mode(send_mode_e mode);
    mid_word();
    for (int g = 0; g < GROUPS; g++) sensor[g].set_mode(mode);
  endtask

  task automatic push_all(entry_t entry);
    for (int g = 0; g < GROUPS; g++) sensor[g].push(entry);
  endtask

  // Line k of a frame of count lines, its kind by place
  function automatic entry_t frame_line(int k, int count, int number);
    return line_entry((k == 0) ? 2'd1 : (k == count - 1) ? 2'd2 : 2'd0, number);
  endfunction

  // Header with no majority
  function automatic entry_t lost_header(entry_t entry);
    entry.header_lanes = 24'hFFFFFF;
    entry.header_value = {entry.kind, entry.number};
    entry.header_spread = 1'b1;
    return entry;
  endfunction

  // Header carrying number on every lane
  function automatic entry_t wrong_header(entry_t entry, int number);
    entry.header_lanes = 24'hFFFFFF;
    entry.header_value = {entry.kind, 10'(number)};
    return entry;
  endfunction

  // A frame of back-to-back lines on every group
  task automatic push_frame(int first, int count);
    for (int k = 0; k < count; k++) push_all(frame_line(k, count, first + k));
  endtask

  task automatic wait_sent();
    bit busy;
    do begin
      repeat (16) @(posedge clk_core);
      busy = 1'b0;
      for (int g = 0; g < GROUPS; g++) if (!sensor[g].idle_schedule()) busy = 1'b1;
    end while (busy);
  endtask

  // Everything sent has been received, released and checked
  task automatic drain();
    int waited;
    wait_sent();
    waited = 0;
    // Words still between the pins and the model
    repeat (40) @(posedge clk_core);
    while ((!model.drained() || !isp.idle() || isp.beat >= 0) && waited < 4 * LINE_CYCLES) begin
      @(posedge clk_core);
      waited++;
    end
    if (isp.beat >= 0 || model.released_at.size() != 0) fail("lines still on their way out after the drain");
    repeat (20) @(posedge clk_core);
  endtask

  // Lane delays: a common base per group and a spread of up to spread_bits between lanes
  function void set_skew(int g, int base_bits, int spread_bits);
    int lowest;
    int highest;
    for (int p = 0; p < PHYSICAL_LANES; p++) sensor[g].delay[p] = base_bits + $urandom_range(spread_bits);
    if (spread_bits > 0) begin
      lowest = $urandom_range(PHYSICAL_LANES - 1);
      highest = (lowest + 1 + $urandom_range(PHYSICAL_LANES - 2)) % PHYSICAL_LANES;
      sensor[g].delay[lowest] = base_bits;
      sensor[g].delay[highest] = base_bits + spread_bits;
    end
  endfunction

  // ---------------------------------------------------------------- false word locks

  // Lanes given alignment words at a wrong offset during the sweep, and the offsets they locked at
  int false_group [$];
  int false_lane [$];
  int false_shift [$];
  int false_offset [$];

  // At a tap outside the lane's eye the PHY passes 12 zeros and then 4 alignment words that
  // start shift bits after the lane's word boundary. The zeros keep the bits before them from
  // opening a candidate at another offset.
  task automatic false_words(int g, int p, int at_tap, int shift);
    int after;
    do @(posedge phy_clk[g]); while (phy[g].sweep_loads <= at_tap);
    if (phy[g].passes(p, phy[g].tap[p])) fail($sformatf("group %0d lane %0d passes at tap %0d (bench fault)", g, p, phy[g].tap[p]));
    after = int'(((longint'(shift + sensor[g].delay[p]) - 2 * sensor[g].cycle) % 12 + 12) % 12);
    phy[g].force_bits(p, after, {12'h000, ALIGN_WORD, ALIGN_WORD, ALIGN_WORD, ALIGN_WORD, 4'h0}, 60);
    false_group.push_back(g);
    false_lane.push_back(p);
    false_shift.push_back(shift);
  endtask

  // Before CONFIRM every such lane must still hold its false lock
  task automatic check_false_locks();
    logic [31:0] data;
    foreach (false_group[k]) begin
      read_reg(partition_address(false_group[k], P_ALIGN + false_lane[k]), data);
      if (!data[4]) fail($sformatf("group %0d lane %0d: no false lock before CONFIRM", false_group[k], false_lane[k]));
      false_offset.push_back(int'(data[3:0]));
      check_partition(false_group[k], P_LOCKED_LO);
      check_partition(false_group[k], P_LOCKED_HI);
    end
  endtask

  // ---------------------------------------------------------------- bring-up

  // Register path: repair map, aligner restart, wait for lock, release the datapath
  task automatic bring_up(logic [13:0] repair_value [GROUPS]);
    logic [31:0] data;
    bit all_locked;
    int tries;
    send_mode(SEND_ALIGN);
    for (int g = 0; g < GROUPS; g++) sensor[g].set_map({18'd0, repair_value[g]});
    for (int g = 0; g < GROUPS; g++) begin
      wait_read(partition_address(g, P_STATUS), 32'h1, 32'h1, 20, "datapath reset in effect");
      write_reg(partition_address(g, P_REPAIR), {18'd0, repair_value[g]});
      write_reg(partition_address(g, P_CTRL), 32'h3);
    end
    repeat (60) @(posedge clk_core);
    for (int g = 0; g < GROUPS; g++) begin
      tries = 0;
      do begin
        all_locked = 1'b1;
        read_reg(partition_address(g, P_LOCKED_LO), data);
        for (int p = 0; p < 16; p++) if (sensor[g].lane_used[p] && !data[p]) all_locked = 1'b0;
        read_reg(partition_address(g, P_LOCKED_HI), data);
        for (int p = 16; p < PHYSICAL_LANES; p++) if (sensor[g].lane_used[p] && !data[p - 16]) all_locked = 1'b0;
        tries++;
      end while (!all_locked && tries < 20);
      if (!all_locked) fail($sformatf("group %0d lanes in use did not lock", g));
      check_partition(g, P_LOCKED_LO);
      check_partition(g, P_LOCKED_HI);
    end
    for (int g = 0; g < GROUPS; g++) write_reg(partition_address(g, P_CTRL), 32'h0);
    repeat (40) @(posedge clk_core);
    for (int g = 0; g < GROUPS; g++) check_partition(g, P_STATUS);
    send_mode(SEND_MISSION);
  endtask

  task automatic bring_up_plain();
    logic [13:0] none [GROUPS];
    for (int g = 0; g < GROUPS; g++) none[g] = '0;
    bring_up(none);
  endtask

  // IRQ_STATUS read every step cycles until the bit is set, for at most limit cycles
  task automatic wait_irq(int bit_index, int step, int limit, string what, output bit seen);
    logic [31:0] data;
    int waited;
    waited = 0;
    do begin
      repeat (step) @(posedge clk_core);
      waited += step;
      read_reg(REG_IRQ_STATUS, data);
    end while (!data[bit_index] && waited < limit);
    seen = data[bit_index];
    if (!seen) fail($sformatf("%s never came", what));
  endtask

  // Sequencer path: sweep, centring, maps to the sensor, confirm
  task automatic train(bit check_results);
    logic [31:0] data;
    bit seen;
    send_mode(SEND_PRBS);
    repeat (40) @(posedge clk_core);
    write_reg(REG_IRQ_ENABLE, {16'd0, model.irq_enable | 16'h0007});
    write_reg(REG_CTRL, 32'h1);
    repeat (20) @(posedge clk_core);
    for (int g = 0; g < GROUPS; g++) check_partition(g, P_CTRL);

    wait_irq(IRQ_MAPS_READY, 400, 40000, "maps ready", seen);
    if (!seen) return;
    model.maps_ready();
    check_reg(REG_IRQ_STATUS);
    check_reg(REG_TRAIN_STATUS);
    check_irq();
    for (int g = 0; g < GROUPS; g++) begin
      check_reg(REG_REPAIR_MAP + 4 * g);
      check_partition(g, P_REPAIR);
      check_partition(g, P_CTRL);
      check_partition(g, P_SWEEP_TAP);
      for (int p = 0; p < PHYSICAL_LANES; p++) begin
        if (model.run_width[g][p] > 0 && phy[g].tap[p] != model.center[g][p])
          fail($sformatf("group %0d lane %0d: PHY tap %0d, centre %0d", g, p, phy[g].tap[p], model.center[g][p]));
      end
    end
    if (check_results) begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int p = 0; p < PHYSICAL_LANES; p++) begin
          if (!special_lane(g, p) && p != 1 && p != 22) continue;
          check_partition(g, P_EYE + p);
          check_partition(g, P_PRBS_ERRORS + p);
        end
      end
    end

    check_false_locks();

    // Software gives the sensor the maps it read
    for (int g = 0; g < GROUPS; g++) begin
      read_reg(REG_REPAIR_MAP + 4 * g, data);
      if (!data[16]) sensor[g].set_map(data);
    end
    send_mode(SEND_ALIGN);
    repeat (60) @(posedge clk_core);
    write_reg(REG_IRQ_STATUS, 32'h1 << IRQ_MAPS_READY);
    write_reg(REG_CTRL, 32'h2);

    // Partition accesses while the sequencer writes ALIGN_RESTART on the same buses
    for (int g = 0; g < GROUPS; g++) check_partition(g, P_REPAIR);

    wait_irq(IRQ_TRAINED, 40, 20000, "training complete", seen);
    if (!seen) return;
    model.trained();
    check_reg(REG_TRAIN_STATUS);
    check_reg(REG_IRQ_STATUS);
    for (int g = 0; g < GROUPS; g++) begin
      check_partition(g, P_CTRL);
      check_partition(g, P_LOCKED_LO);
      check_partition(g, P_LOCKED_HI);
    end
    write_reg(REG_IRQ_STATUS, 32'h1 << IRQ_TRAINED);
    send_mode(SEND_MISSION);
  endtask

  // A lane whose eye the test set up on purpose
  function bit special_lane(int g, int p);
    return phy[g].stuck[p] >= 0 || phy[g].second_low[p] >= 0 || phy[g].eye_high[p] - phy[g].eye_low[p] < 7;
  endfunction

  // PHY eyes: random runs inside taps 1 to 30, so both edges show in every sweep
  function void random_eyes(int g, int lowest = 1, int spread = 12);
    int low;
    int width;
    for (int p = 0; p < PHYSICAL_LANES; p++) begin
      low = lowest + $urandom_range(spread);
      width = 8 + $urandom_range(30 - low - 8);
      phy[g].set_eye(p, low, low + width - 1);
    end
  endfunction

  // ---------------------------------------------------------------- end of run

  // Model and checker faults of one test
  task automatic end_test(string name);
    if (model.ambiguous != 0) fail($sformatf("%s: %0d model cases too close to a timing limit (bench fault)", name, model.ambiguous));
    if (model.protocol_errors != 0) fail($sformatf("%s: %0d tap command errors", name, model.protocol_errors));
    if (isp.errors != 0) fail($sformatf("%s: %0d ISP errors", name, isp.errors));
    for (int g = 0; g < GROUPS; g++) if (phy[g].bad_loads != 0) fail($sformatf("%s: group %0d: %0d tap loads to lanes 26 to 30", name, g, phy[g].bad_loads));
    $display("test %s: %0d lines checked, release lag %0d to %0d cycles, %0d core cycles, %0d errors so far",
             name, isp.lines_seen, isp.release_lag_min, isp.release_lag_max, core_cycle, errors);
  endtask

  task automatic finish_run();
    if (u_apb.hangs != 0) fail($sformatf("%0d APB transfers hung", u_apb.hangs));
    $display("run %s: %0d core cycles, %0d errors", test, core_cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) limit_us = 1000;
    wait (unit_ns > 0.0);
    wait_ns(limit_us * 1000.0);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // ---------------------------------------------------------------- tests

  // Two-line frames with a gap of 15 idle words, so that time-outs fall clear of line arrivals
  task automatic push_short_frames(int first, int frames);
    for (int f = 0; f < frames; f++) begin
      push_all(line_entry(2'd1, first + 2 * f));
      push_all(line_entry(2'd2, first + 2 * f + 1));
      push_all(idle_entry(15));
    end
  endtask

  task automatic wait_line_word(int g, int number, int word);
    while (!(sensor[g].line_position() == word && sensor[g].line_number() == number)) @(posedge phy_clk[g]);
  endtask

  function logic [13:0] repair_value(int lane_a, int lane_b);
    logic [13:0] value;
    value = '0;
    if (lane_a >= 0) value[5:0] = {1'b1, 5'(lane_a)};
    if (lane_b >= 0) value[13:8] = {1'b1, 5'(lane_b)};
    return value;
  endfunction

  // Datapath reset of one group through its register, then an access at once
  task automatic pulse_dp_reset(int g);
    write_reg(partition_address(g, P_CTRL), 32'h1);
    write_reg(partition_address(g, P_CTRL), 32'h0);
    check_partition(g, P_STATUS);
  endtask

  task automatic wait_locked(int g);
    logic [31:0] data;
    bit all_locked;
    int tries;
    tries = 0;
    do begin
      all_locked = 1'b1;
      read_reg(partition_address(g, P_LOCKED_LO), data);
      for (int p = 0; p < 16; p++) if (sensor[g].lane_used[p] && !data[p]) all_locked = 1'b0;
      read_reg(partition_address(g, P_LOCKED_HI), data);
      for (int p = 16; p < PHYSICAL_LANES; p++) if (sensor[g].lane_used[p] && !data[p - 16]) all_locked = 1'b0;
      tries++;
    end while (!all_locked && tries < 20);
    if (!all_locked) fail($sformatf("group %0d lanes in use did not lock", g));
  endtask

  // Group realigned through the register path while the others carry traffic
  task automatic realign_group(int g, logic [13:0] value);
    sensor[g].align_hold();
    write_reg(partition_address(g, P_CTRL), 32'h1);
    wait_read(partition_address(g, P_STATUS), 32'h1, 32'h1, 20, "datapath reset in effect");
    write_reg(partition_address(g, P_REPAIR), {18'd0, value});
    sensor[g].set_map({18'd0, value});
    write_reg(partition_address(g, P_CTRL), 32'h3);
    repeat (40) @(posedge clk_core);
    wait_locked(g);
    check_partition(g, P_LOCKED_LO);
    check_partition(g, P_LOCKED_HI);
    write_reg(partition_address(g, P_CTRL), 32'h0);
    sensor[g].align_release();
    while (sensor[g].hold_align) @(posedge phy_clk[g]);
  endtask

  // Stops group g's forwarded clock once it has taken in after more cycles behind the one with
  // the last trailer bit of line number on lane
  task automatic hold_after_trailer(int g, int lane, int number, int after);
    longint trailer_cycle;
    wait_line_word(g, number, LINE_WORDS - 2);
    trailer_cycle = (12 * ((sensor[g].cycle - 1) / 6 + 1) + 11 + sensor[g].delay[lane]) / 2;
    while (sensor[g].cycle < trailer_cycle + after + 1) @(posedge phy_clk[g]);
    phy_hold[g] = 1'b1;
  endtask

  task automatic traffic(int first, int count);
    push_all(idle_entry(12));
    push_frame(first, count);
    push_all(idle_entry(12));
    drain();
  endtask

  // ---------------------------------------------------------------- workload

  task automatic test_workload();
    logic [31:0] data;
    int lines;
    longint span;
    power_on();
    for (int g = 0; g < GROUPS; g++) set_skew(g, 24 + 5 * g, 36);
    bring_up_plain();
    write_reg(REG_IRQ_ENABLE, 32'hFF1F);
    traffic(100, 12);

    lines = isp.line_starts.size();
    if (lines != 12) fail($sformatf("%0d lines released, expected 12", lines));
    if (lines >= 2 && isp.worst_line_cycles > 0) begin
      span = isp.line_starts[lines - 1] - isp.line_starts[0];
      $display("FIGURE line_pixels_per_cycle %0.2f", 4032.0 / isp.worst_line_cycles);
      $display("FIGURE sustained_pixels_per_cycle %0.2f", 4032.0 * (lines - 1) / span);
    end
    read_reg(REG_LATENCY, data);
    $display("FIGURE release_latency_cycles %0d", data[11:8]);
    if (data[3:0] > 9 || data[11:8] > 9) fail($sformatf("release latency %0d, largest %0d, over 9 cycles", data[3:0], data[11:8]));
    check_status();

    // Read-clear counters
    write_reg(REG_LINES_RELEASED, 32'h0);
    write_reg(REG_CRC_GOOD + 8, 32'h0);
    check_reg(REG_LINES_RELEASED);
    check_reg(REG_CRC_GOOD + 8);
    check_reg(REG_CRC_GOOD + 12);
  endtask

  // ---------------------------------------------------------------- training with repair

  task automatic test_train_repair();
    logic [31:0] data;
    bit error;
    power_on();
    check_reg(REG_TRAIN_CFG);
    write_reg(PASS_MAP + 4 * 190, 32'h0BAD_F00D);
    for (int g = 0; g < GROUPS; g++) begin
      random_eyes(g);
      set_skew(g, 24 + 7 * g, 30);
    end
    phy[0].set_stuck(5, 0);
    phy[0].set_stuck(17, 1);
    phy[1].set_eye(0, 10, 14);
    phy[1].set_stuck(25, 0);
    phy[1].set_eye(12, 3, 8);
    phy[2].set_stuck(9, 1);
    phy[2].set_eye(24, 40, 40);
    phy[3].set_eye(3, 2, 4);
    phy[3].set_second_run(3, 20, 23);
    phy[3].set_stuck(20, 0);
    phy[3].set_eye(7, 3, 9);
    phy[3].set_second_run(7, 15, 21);
    phy[3].set_eye(8, 2, 5);
    phy[3].set_second_run(8, 10, 20);

    // The pass map belongs to the sequencer while it runs, and TRAIN_START and CONFIRM are ignored
    fork
      train(1'b1);
      begin
        repeat (1500) @(posedge clk_core);
        apb_access(1'b0, PASS_MAP + 4 * 40, 0, data, error);
        if (!error) fail("pass map read during the sweep without pslverr");
        apb_access(1'b1, PASS_MAP + 4 * 190, 32'hDEAD_BEEF, data, error);
        if (!error) fail("pass map write during the sweep without pslverr");
        write_reg(REG_CTRL, 32'h1);
        write_reg(REG_CTRL, 32'h2);
        read_reg(REG_TRAIN_STATUS, data);
        if (data[2:0] != 3'd1) fail($sformatf("TRAIN_STATUS %h during the sweep", data));
        check_partition(2, P_SWEEP_TAP);
      end
    join

    for (int t = 0; t < TAPS; t += 5) begin
      for (int g = 0; g < GROUPS; g++) check_reg(PASS_MAP + 4 * (4 * t + g));
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int p = 0; p < PHYSICAL_LANES; p++) begin
        if (special_lane(g, p) || p == 1 || p == 22) check_reg(PASS_MAP + 4 * (128 + 32 * g + p));
      end
      check_partition(g, P_ALIGN + 1);
    end
    check_reg(PASS_MAP + 4 * 190);

    traffic(200, 4);
    if (isp.lines_seen != 4) fail($sformatf("%0d lines released, expected 4", isp.lines_seen));
    check_status();

    // A core reset clears the eye logs and the PRBS error counts, which traffic has saturated.
    // Lane p is read in group p mod 4, so every lane position is covered once.
    for (int p = 0; p < PHYSICAL_LANES; p++) check_partition(p % GROUPS, P_PRBS_ERRORS + p);
    core_reset_pulse();
    repeat (6) @(posedge apb_pclk);
    for (int p = 0; p < PHYSICAL_LANES; p++) begin
      check_partition(p % GROUPS, P_EYE + p);
      check_partition(p % GROUPS, P_PRBS_ERRORS + p);
    end
  endtask

  // ---------------------------------------------------------------- largest lane start skew

  task automatic test_skew();
    logic [31:0] data;
    bit holding_seen;
    int reads;
    int late;
    power_on();
    for (int g = 0; g < GROUPS; g++) set_skew(g, 24 + 9 * g, SKEW_WORDS * 12);
    bring_up_plain();
    traffic(300, 6);
    if (isp.lines_seen != 6) fail($sformatf("%0d lines released, expected 6", isp.lines_seen));
    check_status();

    // Three words past the tolerance: group 2 flushes every line, then the lane comes back
    // The latest lane in use, since a spare's delay moves no start code
    late = -1;
    for (int p = 0; p < PHYSICAL_LANES; p++) begin
      if (sensor[2].lane_used[p] && (late < 0 || sensor[2].delay[p] > sensor[2].delay[late])) late = p;
    end
    sensor[2].delay[late] += 36;
    push_all(idle_entry(12));
    push_short_frames(320, 1);

    // STATUS[2] is set while group 2 holds start codes for its late lane
    holding_seen = 1'b0;
    reads = 0;
    do begin
      read_reg(partition_address(2, P_STATUS), data);
      if (data[2]) holding_seen = 1'b1;
      reads++;
    end while (!holding_seen && reads < 200);
    if (!holding_seen) fail($sformatf("STATUS[2] of group 2 never set in %0d reads while a lane was late", reads));
    drain();
    check_counters();
    check_partition(2, P_MISSING_LO);
    check_partition(2, P_MISSING_HI);
    sensor[2].delay[late] -= 36;
    traffic(330, 2);
    if (isp.lines_seen != 8) fail($sformatf("%0d lines released, expected 8", isp.lines_seen));
  endtask

  // ---------------------------------------------------------------- core and APB resets

  // Core reset landing in one cycle of an APB transfer
  task automatic reset_in_transfer(bit write, int address, logic [31:0] wdata, logic [31:0] read_value, int after, int phase);
    logic [31:0] rdata;
    bit error;
    realtime asserted;
    realtime period;
    period = 2.0 * APB_HALF_NS * unit_ns;
    fork
      u_apb.transfer(write, address, wdata, rdata, error);
      begin
        @(posedge apb_pclk);
        repeat (after) @(posedge apb_pclk);
        wait_ns(0.7 + phase * 6.7);
        asserted = $realtime;
        rst_core_n = 1'b0;
        repeat (10) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
    join
    if (u_apb.last_end > asserted + period) begin
      if (!error) fail($sformatf("transfer to %h open at a core reset ended without pslverr", address));
      if (u_apb.last_end > asserted + 3.5 * period) fail($sformatf("transfer to %h ended %0.1f APB cycles after the core reset", address, (u_apb.last_end - asserted) / period));
    end else if (!error && !write && rdata != read_value) begin
      fail($sformatf("read of %h beside a core reset gave %h", address, rdata));
    end
    repeat (5) @(posedge apb_pclk);
  endtask

  // An access in the first APB cycle after the core reset rises must end with pslverr at once
  task automatic first_access_after_core_reset();
    logic [31:0] rdata;
    bit error;
    u_apb.transfer(1'b0, REG_ID, 32'h0, rdata, error);
    if (!error) fail("access right after the core reset did not end with pslverr");
    if (u_apb.last_cycles > 3) fail($sformatf("access right after the core reset took %0d cycles", u_apb.last_cycles));
    repeat (4) @(posedge apb_pclk);
    check_reg(REG_ID);
  endtask

  task automatic core_reset_pulse();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (10) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic test_reset_bridge();
    logic [31:0] rdata;
    bit error;
    int lengths [4];
    int lines_before;

    // From the random start state: both resets at their minimum length together, before any clock edge
    rst_core_n = 1'b1;
    apb_presetn = 1'b1;
    wait_ns(1.0);
    rst_core_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (2) @(posedge clk_core);
    started = 1'b1;
    model.core_reset();
    isp.abort();
    repeat (2) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (8) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    first_access_after_core_reset();
    check_partition(1, P_CTRL);
    check_reg(REG_TRAIN_CFG);

    // Length of each kind of transfer
    apb_access(1'b0, REG_ID, 0, rdata, error);
    lengths[0] = u_apb.last_cycles;
    apb_access(1'b1, REG_TRAIN_CFG, 32'h0800_0A07, rdata, error);
    lengths[1] = u_apb.last_cycles;
    apb_access(1'b0, partition_address(1, P_CTRL), 0, rdata, error);
    lengths[2] = u_apb.last_cycles;
    apb_access(1'b1, partition_address(2, P_IRQ_ENABLE), 32'h5, rdata, error);
    lengths[3] = u_apb.last_cycles;
    $display("APB transfer lengths: top read %0d, top write %0d, partition read %0d, partition write %0d cycles",
             lengths[0], lengths[1], lengths[2], lengths[3]);

    // Core reset in each cycle of a read and a write, at two phases of the APB cycle
    for (int after = 0; after <= lengths[0] + 1; after++)
      for (int phase = 0; phase < 2; phase++) reset_in_transfer(1'b0, REG_ID, 0, 32'hD2D0_0001, after, phase);
    for (int after = 0; after <= lengths[1] + 1; after++)
      for (int phase = 0; phase < 2; phase++) reset_in_transfer(1'b1, REG_TRAIN_CFG, 32'h0800_0A07, 0, after, phase);
    for (int after = 0; after <= lengths[2] + 1; after++) reset_in_transfer(1'b0, partition_address(1, P_CTRL), 0, 32'h1, after, after % 3);
    for (int after = 0; after <= lengths[3] + 1; after++) reset_in_transfer(1'b1, partition_address(2, P_IRQ_ENABLE), 32'h5, 0, after, after % 3);
    check_reg(REG_ID);
    check_reg(REG_TRAIN_CFG);
    check_partition(2, P_IRQ_ENABLE);

    // Traffic with an interrupt pending: stripe 0 starts with a line that the others never had
    bring_up_plain();
    write_reg(REG_IRQ_ENABLE, 32'h1 << IRQ_MISMATCH);
    push_all(idle_entry(12));
    sensor[0].push(line_entry(2'd2, 399));
    for (int g = 1; g < GROUPS; g++) sensor[g].push(idle_entry(LINE_WORDS));
    push_frame(400, 5);
    push_all(idle_entry(12));
    wait_line_word(0, 401, 20);
    check_irq();
    if (irq !== 1'b1) fail("irq low with a line-number mismatch pending");

    // APB reset alone in mid-traffic, and an access in its first cycle after
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (2) @(posedge apb_pclk);
    if (irq !== 1'b0) fail("irq high during the APB reset");
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    u_apb.transfer(1'b0, REG_ID, 32'h0, rdata, error);
    if (error || rdata != 32'hD2D0_0001) fail($sformatf("access right after the APB reset: %h, pslverr %0d", rdata, error));
    check_irq();
    drain();
    if (isp.lines_seen != 5) fail($sformatf("%0d lines released across the APB reset, expected 5", isp.lines_seen));
    check_counters();

    // Core reset alone in the middle of a released line, then the sensor restarts
    lines_before = isp.lines_seen;
    push_all(idle_entry(12));
    push_frame(500, 4);
    wait_line_word(0, 502, 30);
    core_reset_pulse();
    first_access_after_core_reset();
    check_counters();
    for (int g = 0; g < GROUPS; g++) sensor[g].abandon();
    bring_up_plain();
    traffic(600, 3);
    if (isp.lines_seen < lines_before + 4) fail($sformatf("%0d lines released around the core reset", isp.lines_seen - lines_before));

    // All three together: a datapath reset under way, then core and APB reset at their minimum
    lines_before = isp.lines_seen;
    push_all(idle_entry(12));
    push_frame(700, 4);
    wait_line_word(0, 702, 10);
    write_reg(partition_address(1, P_CTRL), 32'h1);
    @(negedge apb_pclk);
    rst_core_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (2) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    first_access_after_core_reset();
    check_counters();
    for (int g = 0; g < GROUPS; g++) sensor[g].abandon();
    bring_up_plain();
    traffic(800, 2);
    if (isp.lines_seen < lines_before + 3) fail("lines missing after the combined reset");
    check_status();
  endtask

  // ---------------------------------------------------------------- datapath reset

  // A reset cuts its group's line without lb_lost. The group's next line is open, the others
  // outvote it once its next header is taken, and they drop the cut line as a lag. The line after
  // that is trusted by confirmation and makes them drop their copy of the outvoted line too, but
  // its kept number stays one place behind theirs until it is released. The next reset comes two
  // lines later on the next group, whose open line then has no three stripes at its place to vote
  // on it, so the four wait for the realignment time-out. Each time-out takes up to three lines
  // per stripe, and only 100, 101, 107, 113 and 119 leave.
  // With lines back to back the time-outs come as lines complete, so which lines each one takes
  // is left open in the model.
  task automatic test_reset_dp();
    power_on();
    for (int g = 0; g < GROUPS; g++) set_skew(g, 24 + 4 * g, 24);
    bring_up_plain();
    write_reg(REG_IRQ_ENABLE, 32'hFF1F);
    model.realign_tolerated = 1'b1;
    push_all(idle_entry(12));
    push_frame(100, 23);
    push_all(idle_entry(12));
    for (int trial = 0; trial < 10; trial++) begin
      wait_line_word(0, 102 + 2 * trial, 8);
      wait_ns(trial * 1.11);
      pulse_dp_reset(trial % GROUPS);
    end
    drain();
    if (isp.lines_seen != 5) fail($sformatf("%0d lines released, expected 5", isp.lines_seen));
    check_status();
  endtask

  // ---------------------------------------------------------------- failed group and lane slip

  task automatic test_fail_slip();
    logic [31:0] data;
    int lost_high;
    power_on();
    write_reg(REG_TRAIN_CFG, {16'd1024, 8'd10, 3'd0, 5'd6});
    for (int g = 0; g < GROUPS; g++) begin
      random_eyes(g);
      set_skew(g, 24 + 6 * g, 24);
    end
    phy[0].set_eye(7, 4, 7);
    phy[1].set_stuck(2, 0);
    phy[1].set_stuck(11, 1);
    phy[1].set_eye(19, 12, 15);
    phy[3].set_stuck(0, 1);
    phy[3].set_stuck(25, 0);
    write_reg(REG_IRQ_ENABLE, 32'h000F);

    // A lane of group 2 sticks after the sweep, so group 2 fails at the lock time-out
    fork
      train(1'b0);
      begin
        while (model.train_state != 3) @(posedge clk_core);
        phy[2].set_stuck(6, 1);
      end
    join
    check_reg(REG_TRAIN_STATUS);
    check_reg(REG_REPAIR_MAP + 8);
    read_reg(REG_TRAIN_STATUS, data);
    if (data[7:4] != 4'b0110) fail($sformatf("TRAIN_STATUS %h, expected groups 1 and 2 failed", data));
    check_irq();
    if (irq !== 1'b1) fail("irq low with a failed group");

    // Groups 1 and 2 stay in datapath reset, so the other stripes time out
    push_all(idle_entry(12));
    push_short_frames(10, 2);
    drain();
    check_counters();
    write_reg(REG_IRQ_STATUS, 32'h1F);
    write_reg(REG_LINES_TIMEOUT, 32'h0);

    // Recovery: a failed lane comes back and both groups are brought up through their registers,
    // group 1 with lane B below lane A in its map
    phy[1].set_eye(11, 0, TAPS - 1);
    realign_group(1, repair_value(19, 2));
    realign_group(2, repair_value(6, -1));
    push_all(idle_entry(12));
    push_short_frames(20, 1);
    drain();
    check_counters();

    // A slip of one bit on a lane of every group in the middle of a frame's first line
    for (int g = 0; g < GROUPS; g++) write_reg(partition_address(g, P_IRQ_ENABLE), 32'h3);
    write_reg(REG_IRQ_ENABLE, 32'hF00F);
    push_short_frames(30, 2);
    wait_line_word(3, 30, 20);
    for (int g = 0; g < GROUPS; g++) sensor[g].slip(8 + 4 * g, 1);
    drain();
    check_counters();
    for (int g = 0; g < GROUPS; g++) begin
      check_partition(g, P_MISSING_LO);
      check_partition(g, P_MISSING_HI);
    end

    // LOST_HI keeps its bits through writes elsewhere, and a W1C write clears only its own bit
    lost_high = 0;
    for (int g = 0; g < GROUPS; g++) begin
      if (model.lost[g][23:16] == 0) continue;
      lost_high++;
      write_reg(partition_address(g, P_LOST_LO), 32'h0);
      write_reg(partition_address(g, P_STATUS), 32'hFFFF);
      write_reg(partition_address(g, P_MISSING_HI), 32'hFFFF);
      write_reg(partition_address(g, 'h13), 32'hFFFF);
      write_reg(partition_address(g, P_IRQ_ENABLE), 32'hFF03);
      check_partition(g, P_LOST_HI);
      for (int k = 16; k < 24; k++) begin
        if (!model.lost[g][k]) continue;
        write_reg(partition_address(g, P_LOST_HI), 32'h1 << (k - 16));
        break;
      end
      check_partition(g, P_LOST_HI);
      check_partition(g, P_LOST_LO);
    end
    if (lost_high == 0) fail("no loss of lock on logical lanes 16 to 23 after the slips");

    // Recovery of every group after software sees the loss of lock
    for (int g = 0; g < GROUPS; g++) begin
      realign_group(g, model.repair[g]);
      write_reg(partition_address(g, P_LOST_LO), 32'hFFFF);
      write_reg(partition_address(g, P_LOST_HI), 32'hFF);
      write_reg(partition_address(g, P_IRQ_STATUS), 32'hF);
    end
    push_all(idle_entry(12));
    push_short_frames(40, 1);
    drain();
    check_status();
    if (isp.lines_seen != 5) fail($sformatf("%0d lines released, expected 5", isp.lines_seen));
  endtask

  // ---------------------------------------------------------------- header errors

  task automatic test_header();
    entry_t entry [GROUPS];
    logic [31:0] data;
    logic [23:0] majority [13];
    power_on();
    for (int g = 0; g < GROUPS; g++) set_skew(g, 24 + 5 * g, 24);
    bring_up_plain();
    for (int g = 0; g < GROUPS; g++) write_reg(partition_address(g, P_IRQ_ENABLE), 32'hF);
    write_reg(REG_IRQ_ENABLE, 32'hFF1F);
    push_all(idle_entry(12));
    for (int k = 0; k < 10; k++) begin
      for (int g = 0; g < GROUPS; g++) entry[g] = line_entry((k == 0) ? 2'd1 : (k == 9) ? 2'd2 : 2'd0, 50 + k);
      case (k)
        // one lane wrong
        1: begin
          entry[0].header_lanes = 24'h000020;
          entry[0].header_value = {2'd0, 10'd51 ^ 10'h200};
        end
        // eleven lanes agree on a wrong value, thirteen are right
        2: begin
          entry[2].header_lanes = 24'h7FF000;
          entry[2].header_value = {2'd0, 10'd52 ^ 10'h001};
        end
        // twelve against twelve: no majority
        3: begin
          entry[1].header_lanes = 24'hFFF000;
          entry[1].header_value = {2'd0, 10'd53 ^ 10'h010};
        end
        // every copy wrong, no two alike
        5: begin
          entry[3].header_lanes = 24'hFFFFFF;
          entry[3].header_value = 12'h300;
          entry[3].header_spread = 1'b1;
        end
        // thirteen copies carry a number 10 ahead
        6: begin
          entry[0].header_lanes = 24'h001FFF;
          entry[0].header_value = {2'd0, 10'd66};
        end
        7: begin
          entry[2].error_column = 500;
          entry[2].error_bit = 3;
        end
        8: begin
          entry[0].error_column = 17;
          entry[0].error_bit = 11;
          entry[3].error_column = 1007;
          entry[3].error_bit = 0;
        end
        9: entry[1].trailer_error = 1'b1;
        default: ;
      endcase
      for (int g = 0; g < GROUPS; g++) sensor[g].push(entry[g]);
    end
    push_all(idle_entry(12));
    drain();
    check_status();

    // Vote arithmetic on every stripe: 13 copies against 11 complements split differently
    // between the lane halves, so each bit's count is 13 or 11, with numbers 0x155 and 0x2AA
    // so that every bit is 1 under each split. Then 12 against 12, and no two alike. These
    // numbers do not follow each other, so 15 idle words after each line let it end its own run
    // well before the next header, on every group.
    majority = '{24'h03F07F, 24'h03F07F, 24'h07F03F, 24'h07F03F, 24'h001FFF, 24'h001FFF,
                 24'hFFF800, 24'hFFF800, 24'h0037FF, 24'h0037FF, 24'hFFF000, 24'h000000, 24'h03F07F};
    for (int k = 0; k < 13; k++) begin
      entry[0] = line_entry((k == 0) ? 2'd1 : (k == 12) ? 2'd2 : 2'd0, (k % 2 == 0) ? 'h155 : 'h2AA);
      entry[0].header_lanes = ~majority[k];
      entry[0].header_value = ~{entry[0].kind, entry[0].number};
      if (k == 11) begin
        entry[0].header_value = 12'h0A0;
        entry[0].header_spread = 1'b1;
      end
      push_all(entry[0]);
      push_all(idle_entry(15));
    end
    push_all(idle_entry(12));
    drain();

    // Any write clears a top counter: every counter is written in turn with a different value
    for (int c = 0; c < 11; c++) begin
      read_reg(REG_LINES_RELEASED + 4 * c, data);
      if (data == 0 && c != 2) fail($sformatf("counter at %h is 0 before its clear", REG_LINES_RELEASED + 4 * c));
      write_reg(REG_LINES_RELEASED + 4 * c, 32'h1111_1111 * c + 32'h00A5_005A);
      check_reg(REG_LINES_RELEASED + 4 * c);
    end
    check_counters();
  endtask

  // ---------------------------------------------------------------- lagging stripes and wrong numbers

  task automatic test_lagging();
    entry_t entry;
    logic [13:0] maps [GROUPS];
    power_on();
    for (int g = 0; g < GROUPS; g++) set_skew(g, 24 + 5 * g, 24);

    // Repair maps with only lane B valid
    for (int g = 0; g < GROUPS; g++) maps[g] = repair_value(-1, 3 + 6 * g);
    bring_up(maps);
    write_reg(REG_IRQ_ENABLE, 32'hFF1F);

    // Stripe 2 holds the end of an earlier frame that the others never had
    push_all(idle_entry(12));
    sensor[2].push(line_entry(2'd2, 49));
    for (int g = 0; g < GROUPS; g++) if (g != 2) sensor[g].push(idle_entry(LINE_WORDS));
    push_frame(50, 2);

    // Stripe 1 one line time behind the others, and a datapath reset of group 0 while it holds a line.
    // The reset cuts line 101 without lb_lost, and stripe 0 ends the frame a place behind, so the
    // next frame's first lines go at a realignment time-out that comes as lines complete.
    model.realign_tolerated = 1'b1;
    push_all(idle_entry(12));
    sensor[1].push(idle_entry(LINE_WORDS));
    push_frame(100, 4);
    for (int g = 0; g < GROUPS; g++) if (g != 1) sensor[g].push(idle_entry(LINE_WORDS));
    push_all(idle_entry(12));
    wait_line_word(0, 101, 8);
    pulse_dp_reset(0);
    drain();
    check_counters();

    // A too-low wrong number on one stripe, then a line on which no three stripes agree
    push_all(idle_entry(12));
    for (int k = 0; k < 6; k++) begin
      for (int g = 0; g < GROUPS; g++) begin
        entry = line_entry((k == 0) ? 2'd1 : (k == 5) ? 2'd2 : 2'd0, 500 + k);
        if (g == 2 && k == 1) entry.number = 10'd401;
        if (g >= 2 && k == 3) entry.number = 10'd700;
        sensor[g].push(entry);
      end
    end
    push_all(idle_entry(12));
    drain();
    check_status();
  endtask

  // ---------------------------------------------------------------- lines at the ISP pins

  // Each line that leaves is named by its pixels, which the sensor draws from the line number,
  // and counted only if every beat matches. This record does not use the model.
  int left_intact [GROUPS][1024];
  int pin_beat [GROUPS];
  int pin_line [GROUPS];
  int pin_wrong [GROUPS];

  // Rows in the order they left, each the line whose pixels all four stripes carried intact, or -1
  int left_rows [$];
  int row_line [GROUPS];

  function logic [47:0] sent_beat(int s, int number, int index);
    return {pixel_value(seed, s, number, 4 * index + 3), pixel_value(seed, s, number, 4 * index + 2),
            pixel_value(seed, s, number, 4 * index + 1), pixel_value(seed, s, number, 4 * index)};
  endfunction

  function void clear_left();
    for (int s = 0; s < GROUPS; s++) begin
      for (int n = 0; n < 1024; n++) left_intact[s][n] = 0;
      pin_line[s] = -1;
    end
    left_rows.delete();
  endfunction

  always @(posedge clk_core) begin
    int ends;
    bit same;
    if (started) begin
      ends = 0;
      for (int s = 0; s < GROUPS; s++) begin
        if (isp_valid[s] !== 1'b1) continue;
        if (isp_sol[s] === 1'b1) begin
          pin_beat[s] = 0;
          pin_wrong[s] = 0;
          pin_line[s] = -1;
          for (int n = 0; n < 1024 && pin_line[s] < 0; n++) if (isp_data[s] === sent_beat(s, n, 0)) pin_line[s] = n;
        end
        if (isp_eol[s] === 1'b1) begin
          ends++;
          row_line[s] = -1;
        end
        if (pin_line[s] < 0) continue;
        if (isp_data[s] !== sent_beat(s, pin_line[s], pin_beat[s])) pin_wrong[s]++;
        pin_beat[s]++;
        if (isp_eol[s] === 1'b1) begin
          if (pin_wrong[s] == 0 && pin_beat[s] == LINE_BEATS) begin
            left_intact[s][pin_line[s]]++;
            row_line[s] = pin_line[s];
          end
          pin_line[s] = -1;
        end
      end
      if (ends > 0) begin
        same = ends == GROUPS;
        for (int s = 1; s < GROUPS; s++) if (row_line[s] != row_line[0]) same = 1'b0;
        left_rows.push_back(same ? row_line[0] : -1);
        if (!same) $display("NOTE at cycle %0d: a row left with lines %0d %0d %0d %0d", core_cycle,
                            row_line[0], row_line[1], row_line[2], row_line[3]);
      end
    end
  end

  // Every listed line must have left once on every stripe, and no other line
  task automatic expect_left(int numbers [$], string what);
    int listed [1024];
    int others;
    for (int n = 0; n < 1024; n++) listed[n] = 0;
    foreach (numbers[k]) listed[numbers[k]] = 1;
    others = 0;
    for (int n = 0; n < 1024; n++) begin
      for (int s = 0; s < GROUPS; s++) begin
        if (listed[n] != 0 && left_intact[s][n] != 1)
          fail($sformatf("%s: line %0d left stripe %0d intact %0d times, expected once", what, n, s, left_intact[s][n]));
        if (listed[n] == 0) others += left_intact[s][n];
      end
    end
    if (others != 0) fail($sformatf("%s: %0d other lines left", what, others));
  endtask

  // The rows that left must be exactly these lines, in this order, each on all four stripes
  task automatic expect_rows(int numbers [$], string what);
    string seen;
    string listed;
    bit same;
    seen = "";
    listed = "";
    foreach (left_rows[k]) seen = {seen, $sformatf(" %0d", left_rows[k])};
    foreach (numbers[k]) listed = {listed, $sformatf(" %0d", numbers[k])};
    same = left_rows.size() == numbers.size();
    foreach (numbers[k]) if (same && left_rows[k] != numbers[k]) same = 1'b0;
    if (!same) fail($sformatf("%s: rows left%s, expected%s", what, seen, listed));
  endtask

  // ---------------------------------------------------------------- stale lines after wrong numbers

  // Frames of lines 103 to 116 in which the first headers of one stripe carry the number plus 500
  // on every lane. With gaps of six idle words between lines, each wrong line is dropped against
  // the three that agree once it has ended its run or its next header has been taken, and they
  // then drop their own line as a lag. Only the wrong lines are lost, and from the first right
  // header on every line leaves.
  task automatic stale_frame(int stripe, int wrong, int gap = 6, int first_left = -1);
    entry_t entry;
    int numbers [$];
    clear_left();
    push_all(idle_entry(12));
    for (int k = 0; k < 14; k++) begin
      for (int g = 0; g < GROUPS; g++) begin
        entry = line_entry((k == 0) ? 2'd1 : (k == 13) ? 2'd2 : 2'd0, 103 + k);
        if (g == stripe && k < wrong) begin
          entry.header_lanes = 24'hFFFFFF;
          entry.header_value = {entry.kind, 10'(103 + k + 500)};
        end
        sensor[g].push(entry);
      end
      if (gap > 0) push_all(idle_entry(gap));
    end
    push_all(idle_entry(100));
    drain();
    check_status();
    if (first_left < 0) first_left = 103 + wrong;
    for (int n = first_left; n <= 116; n++) numbers.push_back(n);
    expect_left(numbers, $sformatf("stripe %0d with %0d wrong headers", stripe, wrong));
  endtask

  // The same frame with lines back to back on all four groups, stripe 3's first six headers
  // wrong. Where a decision falls next to a status edge that the model cannot time, it still
  // predicts the lines released, their CRCs and every other counter, and leaves open only how the
  // drops split between LINES_MISMATCH, LINES_TIMEOUT and DROP_RELEASE. That split is checked
  // against the other counters here instead: every dropped line is counted once by the top and
  // once by its partition, and every line written was released or dropped.
  // With no gaps the three drop their lines as lags with no time-out between, and stripe 3 falls
  // one more place behind in each round of three wrong lines. Its 605 is trusted by confirmation
  // and so lacks 105, and step 2 then drops it against the others' 106, which it then lacks too.
  // By the end of the wrong headers its right 109 stands after a kept 110 and is outvoted, and its
  // 110 is trusted by confirmation and lacks 112. Stripe 3 then drops its 110 to 112 as lags
  // behind the others' 113, so 109 to 112 are lost and 113 to 116 leave.
  task automatic test_stale_packed();
    logic [31:0] data;
    int released;
    int mismatch;
    int timeout;
    int dropped;
    int written [GROUPS];
    int drops [GROUPS];
    power_on();
    for (int g = 0; g < GROUPS; g++) set_skew(g, 24 + 5 * g, 24);
    bring_up_plain();
    for (int g = 0; g < GROUPS; g++) write_reg(partition_address(g, P_IRQ_ENABLE), 32'h3F);
    write_reg(REG_IRQ_ENABLE, 32'hFF1F);
    model.realign_tolerated = 1'b1;
    stale_frame(3, 6, 0, 113);
    if (isp.lines_seen != 4) fail($sformatf("%0d lines released, expected 4", isp.lines_seen));

    read_reg(REG_LINES_RELEASED, data);
    released = int'(data);
    read_reg(REG_LINES_MISMATCH, data);
    mismatch = int'(data);
    read_reg(REG_LINES_TIMEOUT, data);
    timeout = int'(data);
    dropped = 0;
    for (int g = 0; g < GROUPS; g++) begin
      read_reg(partition_address(g, P_LINES), data);
      written[g] = int'(data);
      read_reg(partition_address(g, P_DROP_RELEASE), data);
      drops[g] = int'(data);
      dropped += drops[g];
      if (written[g] != released + drops[g])
        fail($sformatf("stripe %0d wrote %0d lines, released %0d and dropped %0d", g, written[g], released, drops[g]));
    end
    if (mismatch + timeout != dropped)
      fail($sformatf("LINES_MISMATCH %0d and LINES_TIMEOUT %0d against %0d lines dropped in the partitions", mismatch, timeout, dropped));
    if (mismatch < 6) fail($sformatf("LINES_MISMATCH %0d, below stripe 3's six wrong lines", mismatch));
    $display("stale_packed: LINES_MISMATCH %0d, LINES_TIMEOUT %0d, DROP_RELEASE %0d %0d %0d %0d (model %0d, %0d, %0d %0d %0d %0d), %0d allowed realignment cases",
             mismatch, timeout, drops[0], drops[1], drops[2], drops[3], model.lines_mismatch, model.lines_timeout,
             model.drop_release[0], model.drop_release[1], model.drop_release[2], model.drop_release[3], model.realign_unsure);
  endtask

  task automatic test_stale_lines();
    power_on();
    for (int g = 0; g < GROUPS; g++) set_skew(g, 24 + 5 * g, 24);
    bring_up_plain();
    for (int g = 0; g < GROUPS; g++) write_reg(partition_address(g, P_IRQ_ENABLE), 32'h3F);
    write_reg(REG_IRQ_ENABLE, 32'hFF1F);
    // An open line is outvoted only at its own next header or run end, which the model cannot time
    model.realign_tolerated = 1'b1;
    stale_frame(3, 6);
    stale_frame(1, 4);
    stale_frame(0, 5);
  endtask

  // ---------------------------------------------------------------- a header 3 ahead

  // Stripe 0's header of line 302 carries 305, which does not follow its backed kept 301, so the
  // line is open. Once the header of 303 has been taken the other three outvote it with 302, and
  // in the next decision they drop 302 as a lag, since stripe 0 then lacks it. Every other line
  // leaves with no buffer full.
  task automatic test_header_ahead();
    entry_t entry;
    logic [31:0] data;
    int numbers [$];
    power_on();
    for (int g = 0; g < GROUPS; g++) set_skew(g, 24 + 5 * g, 24);
    bring_up_plain();
    for (int g = 0; g < GROUPS; g++) write_reg(partition_address(g, P_IRQ_ENABLE), 32'h3F);
    write_reg(REG_IRQ_ENABLE, 32'hFF1F);
    clear_left();
    push_all(idle_entry(12));
    for (int k = 0; k < 10; k++) begin
      for (int g = 0; g < GROUPS; g++) begin
        entry = line_entry((k == 0) ? 2'd1 : (k == 9) ? 2'd2 : 2'd0, 300 + k);
        if (g == 0 && k == 2) begin
          entry.header_lanes = 24'hFFFFFF;
          entry.header_value = {entry.kind, 10'd305};
        end
        sensor[g].push(entry);
      end
    end
    push_all(idle_entry(12));
    drain();
    check_status();

    numbers = '{300, 301, 303, 304, 305, 306, 307, 308, 309};
    expect_left(numbers, "header ahead");
    if (isp.lines_seen != 9) fail($sformatf("%0d lines released, expected 9", isp.lines_seen));
    for (int g = 0; g < GROUPS; g++) begin
      read_reg(partition_address(g, P_DROP_FULL), data);
      if (data != 0) fail($sformatf("DROP_FULL of stripe %0d is %0d", g, data));
    end
    read_reg(REG_LINES_MISMATCH, data);
    if (data != 4) fail($sformatf("LINES_MISMATCH is %0d, expected 4", data));
  endtask

  // ---------------------------------------------------------------- a header behind

  // Stripe 1's header of line 322 carries 320 on every lane, so the line is open and is outvoted
  // by the others' 322 once the header of 323 has been taken. Stripe 1 then lacks 322, which the
  // others drop as a lag, and every other line leaves.
  task automatic test_header_behind();
    entry_t entry;
    logic [31:0] data;
    int numbers [$];
    power_on();
    for (int g = 0; g < GROUPS; g++) set_skew(g, 24 + 5 * g, 24);
    bring_up_plain();
    for (int g = 0; g < GROUPS; g++) write_reg(partition_address(g, P_IRQ_ENABLE), 32'h3F);
    write_reg(REG_IRQ_ENABLE, 32'hFF1F);
    clear_left();
    push_all(idle_entry(12));
    for (int k = 0; k < 10; k++) begin
      for (int g = 0; g < GROUPS; g++) begin
        entry = line_entry((k == 0) ? 2'd1 : (k == 9) ? 2'd2 : 2'd0, 320 + k);
        if (g == 1 && k == 2) begin
          entry.header_lanes = 24'hFFFFFF;
          entry.header_value = {entry.kind, 10'd320};
        end
        sensor[g].push(entry);
      end
    end
    push_all(idle_entry(12));
    drain();
    check_status();

    numbers = '{320, 321, 323, 324, 325, 326, 327, 328, 329};
    expect_left(numbers, "header behind");
    if (isp.lines_seen != 9) fail($sformatf("%0d lines released, expected 9", isp.lines_seen));
    for (int g = 0; g < GROUPS; g++) begin
      read_reg(partition_address(g, P_DROP_FULL), data);
      if (data != 0) fail($sformatf("DROP_FULL of stripe %0d is %0d", g, data));
    end
    read_reg(REG_LINES_MISMATCH, data);
    if (data != 4) fail($sformatf("LINES_MISMATCH is %0d, expected 4", data));
    read_reg(REG_LINES_TIMEOUT, data);
    if (data != 0) fail($sformatf("LINES_TIMEOUT is %0d, expected 0", data));
  endtask

  // ---------------------------------------------------------------- groups far apart

  // Extra idle words before each frame: groups 1 to 3 start about 342, 384 and 426 cycles after
  // group 0. When a line starts on group 0, stripe 0 still reads the line three before it and holds
  // the two between, so the line takes the last free SRAM and none is lost.
  localparam int FRAME_DELAY_WORDS [GROUPS] = '{0, 57, 64, 71};

  // A frame of lines first to first + 13, in which the headers of lines first + split and
  // first + split + 1 on group 0 have no majority (none for split < 0)
  task automatic skew_frame(int first, int split, string what);
    entry_t entry;
    int numbers [$];
    clear_left();
    for (int g = 0; g < GROUPS; g++) sensor[g].push(idle_entry(12 + FRAME_DELAY_WORDS[g]));
    for (int k = 0; k < 14; k++) begin
      for (int g = 0; g < GROUPS; g++) begin
        entry = line_entry((k == 0) ? 2'd1 : (k == 13) ? 2'd2 : 2'd0, first + k);
        if (g == 0 && split >= 0 && (k == split || k == split + 1)) begin
          entry.header_lanes = 24'hFFF000;
          entry.header_value = {entry.kind, entry.number ^ 10'h010};
        end
        sensor[g].push(entry);
      end
    end
    push_all(idle_entry(12));
    drain();
    check_status();
    for (int k = 0; k < 14; k++) if (split < 0 || (k != split && k != split + 1)) numbers.push_back(first + k);
    expect_left(numbers, what);
  endtask

  // Stripe 0 runs ahead and loses lines 444 and 445 at the header vote while it still holds 443,
  // so the two go together as one lost place after 443. Once 443 has been released, the others'
  // 444 and then their 445 fill that place as lags, and stripe 0's 446 follows in sequence. No
  // time-out comes near, since each lag drop starts its count again.
  task automatic test_skew_header();
    logic [31:0] data;
    power_on();
    for (int g = 0; g < GROUPS; g++) set_skew(g, 24 + 5 * g, 24);
    bring_up_plain();
    for (int g = 0; g < GROUPS; g++) write_reg(partition_address(g, P_IRQ_ENABLE), 32'h3F);
    write_reg(REG_IRQ_ENABLE, 32'hFF1F);
    skew_frame(420, -1, "groups far apart");
    if (isp.lines_seen != 14) fail($sformatf("%0d lines released, expected 14", isp.lines_seen));
    read_reg(REG_LINES_MISMATCH, data);
    if (data != 0) fail($sformatf("LINES_MISMATCH is %0d, expected 0", data));

    skew_frame(440, 4, "groups far apart, two headers split");
    if (isp.lines_seen != 26) fail($sformatf("%0d lines released, expected 26", isp.lines_seen));
    for (int g = 0; g < GROUPS; g++) begin
      read_reg(partition_address(g, P_DROP_FULL), data);
      if (data != 0) fail($sformatf("DROP_FULL of stripe %0d is %0d", g, data));
      read_reg(partition_address(g, P_DROP_HEADER), data);
      if (data != ((g == 0) ? 2 : 0)) fail($sformatf("DROP_HEADER of stripe %0d is %0d", g, data));
    end
    read_reg(REG_LINES_MISMATCH, data);
    if (data != 6) fail($sformatf("LINES_MISMATCH is %0d, expected 6", data));
    read_reg(REG_LINES_TIMEOUT, data);
    if (data != 0) fail($sformatf("LINES_TIMEOUT is %0d, expected 0", data));
  endtask

  // ---------------------------------------------------------------- wrong numbers near the right one

  // A frame of lines first to first + 9, modulo 1024, in which the header of line first + 2 on
  // group wrong carries first + 2 + ahead on every lane. Group wrong sends the frame late cycles
  // after the others. The line itself is lost and every other line leaves on all four stripes.
  // The wrong line does not follow its backed kept number, so it is open, and once the header of
  // first + 3 has been taken the other three outvote it with first + 2. Stripe wrong then lacks
  // first + 2, which the others drop as a lag, so LINES_MISMATCH counts 4.
  task automatic near_frame(int first, int wrong, int ahead, int late, string what);
    logic [31:0] data;
    int numbers [$];
    power_on();
    for (int g = 0; g < GROUPS; g++) set_skew(g, 24 + 5 * g, 24);
    bring_up_plain();
    for (int g = 0; g < GROUPS; g++) write_reg(partition_address(g, P_IRQ_ENABLE), 32'h3F);
    write_reg(REG_IRQ_ENABLE, 32'hFF1F);
    $display("%s: stripe %0d, lines %0d to %0d, header of line %0d carries %0d, group %0d %0d cycles late", what,
             wrong, first, (first + 9) % 1024, (first + 2) % 1024, (first + 2 + ahead) % 1024, wrong, late);
    clear_left();
    for (int g = 0; g < GROUPS; g++) sensor[g].push(idle_entry(12 + ((g == wrong) ? late / 6 : 0)));
    faulty_frame(first, -1, 0, 0, wrong, 2, (first + 2 + ahead) % 1024);
    push_all(idle_entry(12));
    drain();
    check_status();
    frame_numbers(first, 10, 2, 1, numbers);
    expect_left(numbers, what);
    expect_rows(numbers, what);
    if (isp.lines_seen != 9) fail($sformatf("%s: %0d lines released, expected 9", what, isp.lines_seen));
    read_reg(REG_LINES_RELEASED, data);
    if (data != 9) fail($sformatf("%s: LINES_RELEASED is %0d, expected 9", what, data));
    read_reg(REG_LINES_MISMATCH, data);
    if (data != 4) fail($sformatf("%s: LINES_MISMATCH is %0d, expected 4", what, data));
    read_reg(REG_LINES_TIMEOUT, data);
    if (data != 0) fail($sformatf("%s: LINES_TIMEOUT is %0d, expected 0", what, data));
    for (int g = 0; g < GROUPS; g++) begin
      read_reg(REG_CRC_GOOD + 4 * g, data);
      if (data != 9) fail($sformatf("%s: CRC_GOOD_%0d is %0d, expected 9", what, g, data));
      read_reg(REG_CRC_BAD + 4 * g, data);
      if (data != 0) fail($sformatf("%s: CRC_BAD_%0d is %0d, expected 0", what, g, data));
      read_reg(partition_address(g, P_DROP_FULL), data);
      if (data != 0) fail($sformatf("%s: DROP_FULL of stripe %0d is %0d", what, g, data));
    end
  endtask

  // Stripe, first line and lateness drawn from the run's seed
  function int seeded(int which, int range);
    return int'(pixel_value(seed, GROUPS + 8, which, 0)) % range;
  endfunction

  // The groups within a few tens of cycles of each other
  task automatic test_header_two_high();
    near_frame(seeded(1, 1024), seeded(2, GROUPS), 2, 0, "header two high");
  endtask

  task automatic test_header_one_high();
    near_frame(seeded(3, 1024), seeded(4, GROUPS), 1, 0, "header one high");
  endtask

  // The wrong header on a group 330 to 450 cycles behind the others, which then hold two lines
  // and write a third when it completes its line
  task automatic test_skew_three_high();
    near_frame(seeded(5, 1024), seeded(6, GROUPS), 3, 330 + 6 * seeded(7, 21), "skew three high");
  endtask

  // ---------------------------------------------------------------- lost lines and frame starts on a group out of step

  // Group moved starts offset cycles after the others, or before them for a negative offset, in
  // idle words and in the delay of the lanes of the groups that wait, and keeps that distance for
  // the rest of the test. A schedule pushed just after one group's word boundary and before
  // another's starts a word apart on the two, so in_slot pushes in the middle of a word.
  task automatic offset_start(int moved, int offset, bit in_slot = 1'b0);
    int wait_cycles;
    wait_cycles = (offset < 0) ? -offset : offset;
    power_on();
    for (int g = 0; g < GROUPS; g++) set_skew(g, 24 + (((g == moved) == (offset > 0)) ? 2 * (wait_cycles % 6) : 0), 24);
    bring_up_plain();
    for (int g = 0; g < GROUPS; g++) write_reg(partition_address(g, P_IRQ_ENABLE), 32'h3F);
    write_reg(REG_IRQ_ENABLE, 32'hFF1F);
    if (in_slot) mid_word();
    for (int g = 0; g < GROUPS; g++) sensor[g].push(idle_entry(12 + (((g == moved) == (offset > 0)) ? wait_cycles / 6 : 0)));
  endtask

  localparam int ALL_GROUPS = GROUPS;

  // A frame of count lines from first on every group, modulo 1024. On group losing (or on all of
  // them for ALL_GROUPS) the headers of lines first + lost to first + lost + lost_count - 1 have no
  // majority (no two of the 24 copies agree), and on group wrong_group the headers of wrong_count
  // lines from the one at wrong carry wrong_number and the numbers after it on every lane. On group
  // idle_group the line at idle_line is sent as idle words of the same length.
  task automatic faulty_frame(int first, int losing, int lost, int lost_count, int wrong_group, int wrong,
                              int wrong_number, int count = 10, int wrong_count = 1, int idle_group = -1,
                              int idle_line = 0);
    entry_t entry;
    for (int k = 0; k < count; k++) begin
      for (int g = 0; g < GROUPS; g++) begin
        entry = frame_line(k, count, (first + k) % 1024);
        if ((g == losing || losing == ALL_GROUPS) && k >= lost && k < lost + lost_count) entry = lost_header(entry);
        if (g == wrong_group && k >= wrong && k < wrong + wrong_count) entry = wrong_header(entry, wrong_number + k - wrong);
        if (g == idle_group && k == idle_line) entry = idle_entry(LINE_WORDS);
        sensor[g].push(entry);
      end
    end
  endtask

  // Rows, top counters and the partitions' drops after the lines sent have drained. The top's
  // counters and DROP_HEADER are totals since the last power-on, and seen_before is the count of
  // lines that the ISP checker had seen by then.
  task automatic expect_lines(int numbers [$], int released, int mismatch, int header_drops [GROUPS], string what,
                              int seen_before = 0);
    logic [31:0] data;
    expect_left(numbers, what);
    expect_rows(numbers, what);
    if (isp.lines_seen - seen_before != released)
      fail($sformatf("%s: %0d lines released, expected %0d", what, isp.lines_seen - seen_before, released));
    read_reg(REG_LINES_RELEASED, data);
    if (data != released) fail($sformatf("%s: LINES_RELEASED is %0d, expected %0d", what, data, released));
    read_reg(REG_LINES_MISMATCH, data);
    if (data != mismatch) fail($sformatf("%s: LINES_MISMATCH is %0d, expected %0d", what, data, mismatch));
    read_reg(REG_LINES_TIMEOUT, data);
    if (data != 0) fail($sformatf("%s: LINES_TIMEOUT is %0d, expected 0", what, data));
    for (int g = 0; g < GROUPS; g++) begin
      read_reg(REG_CRC_GOOD + 4 * g, data);
      if (data != released) fail($sformatf("%s: CRC_GOOD_%0d is %0d, expected %0d", what, g, data, released));
      read_reg(REG_CRC_BAD + 4 * g, data);
      if (data != 0) fail($sformatf("%s: CRC_BAD_%0d is %0d, expected 0", what, g, data));
      read_reg(partition_address(g, P_DROP_FULL), data);
      if (data != 0) fail($sformatf("%s: DROP_FULL of stripe %0d is %0d", what, g, data));
      read_reg(partition_address(g, P_DROP_HEADER), data);
      if (data != header_drops[g]) fail($sformatf("%s: DROP_HEADER of stripe %0d is %0d, expected %0d", what, g, data, header_drops[g]));
    end
  endtask

  // Line numbers first to first + count - 1 modulo 1024, but skip_count of them from place skip_from
  function automatic void frame_numbers(int first, int count, int skip_from, int skip_count, ref int numbers [$]);
    for (int k = 0; k < count; k++)
      if (k < skip_from || k >= skip_from + skip_count) numbers.push_back((first + k) % 1024);
  endfunction

  // A group 330 to 450 cycles behind the others loses line first + 2 to its header. It holds no
  // line then, since the others have waited for its first + 1, so it has a lost place after
  // first + 1 at once, which the others' first + 2 fills as a lag once the release of first + 1
  // has ended. Then another group, two words behind the others but otherwise in step, loses two
  // lines in a row, each while it holds none, and the others' copy fills each lost place in turn.
  // Only the lost lines are missing, and the time-out never comes near.
  task automatic test_late_lost_line();
    int first;
    int faulty;
    int late;
    int numbers [$];
    int header_drops [GROUPS];
    first = seeded(8, 1024);
    faulty = seeded(9, GROUPS);
    late = 330 + seeded(10, 121);
    for (int g = 0; g < GROUPS; g++) header_drops[g] = (g == faulty) ? 1 : 0;
    $display("late_lost_line: stripe %0d %0d cycles late loses line %0d", faulty, late, (first + 2) % 1024);
    offset_start(faulty, late);
    clear_left();
    faulty_frame(first, faulty, 2, 1, -1, 0, 0);
    push_all(idle_entry(12));
    drain();
    check_status();
    frame_numbers(first, 10, 2, 1, numbers);
    expect_lines(numbers, 9, 3, header_drops, "late group loses a line");

    faulty = (faulty + 1 + seeded(11, GROUPS - 1)) % GROUPS;
    first = (first + 10 + seeded(12, 500)) % 1024;
    header_drops[faulty] = 2;
    $display("late_lost_line: stripe %0d in step loses lines %0d and %0d", faulty, (first + 2) % 1024, (first + 3) % 1024);
    clear_left();
    for (int g = 0; g < GROUPS; g++) sensor[g].push(idle_entry((g == faulty) ? 14 : 12));
    faulty_frame(first, faulty, 2, 2, -1, 0, 0);
    push_all(idle_entry(12));
    drain();
    check_status();
    numbers.delete();
    frame_numbers(first, 10, 2, 2, numbers);
    expect_lines(numbers, 17, 9, header_drops, "group in step loses two lines");
  endtask

  // A frame of lines first to first + 9, then after idle words a frame whose numbers start again
  // at 0, with both frames 330 to 450 cycles late on one group, whose copy of line 0 carries 7.
  // Line 0 does not follow the backed kept number first + 9, so it is open on every stripe. Once
  // the late group's next header, 1, has been taken, the other three outvote its 7 with 0, and it
  // lacks 0, which they drop as a lag. Its 1 is then in sequence, and only line 0 is lost.
  task automatic test_late_first_line();
    int first;
    int faulty;
    int late;
    int numbers [$];
    int header_drops [GROUPS];
    first = 100 + seeded(13, 800);
    faulty = seeded(14, GROUPS);
    late = 330 + seeded(15, 121);
    for (int g = 0; g < GROUPS; g++) header_drops[g] = 0;
    $display("late_first_line: lines %0d to %0d, then 0 to 9 with stripe %0d's line 0 carrying 7, %0d cycles late",
             first, first + 9, faulty, late);
    offset_start(faulty, late);
    clear_left();
    faulty_frame(first, -1, 0, 0, -1, 0, 0);
    push_all(idle_entry(12));
    faulty_frame(0, -1, 0, 0, faulty, 0, 7);
    push_all(idle_entry(12));
    drain();
    check_status();
    frame_numbers(first, 10, 0, 0, numbers);
    frame_numbers(0, 10, 0, 1, numbers);
    expect_lines(numbers, 19, 4, header_drops, "late group's first line of a frame carries 7");
  endtask

  // Frames whose numbers start again, with no fault, on a group 526 to 535 cycles behind the
  // others. The blanking between the frames is long enough that the others' line 0 starts the
  // time-out's count, so the late group's line 0 completes with the count at about its lateness.
  // Line 0 follows a backed kept number on every stripe, so it is open and the four agree on it at
  // once, a few cycles before the count reaches 540, which is closer than the model can time. Every
  // line leaves.
  task automatic test_skew_frame_start();
    int first;
    int late;
    int late_group;
    int numbers [$];
    int header_drops [GROUPS];
    first = 100 + seeded(16, 800);
    late_group = seeded(17, GROUPS);
    late = 526 + seeded(18, 10);
    for (int g = 0; g < GROUPS; g++) header_drops[g] = 0;
    $display("skew_frame_start: lines %0d to %0d, then 0 to 9, stripe %0d %0d cycles late",
             first, first + 9, late_group, late);
    offset_start(late_group, late);
    model.realign_tolerated = 1'b1;
    clear_left();
    faulty_frame(first, -1, 0, 0, -1, 0, 0);
    push_all(idle_entry(60));
    faulty_frame(0, -1, 0, 0, -1, 0, 0);
    push_all(idle_entry(12));
    drain();
    check_status();
    frame_numbers(first, 10, 0, 0, numbers);
    frame_numbers(0, 10, 0, 0, numbers);
    expect_lines(numbers, 20, 0, header_drops, "late group at a new frame start");
  endtask

  // Group 3 runs 330 to 450 cycles ahead of the others and loses line first + 2 to its header
  // while it still holds first + 1, so once first + 1 has been released stripe 3 has a lost place
  // there. On group 2 the header of first + 2 carries another number. That line follows a backed
  // kept number, so it is open, and like the first + 2 of stripes 0 and 1 it can fill the lost
  // place. All three drop their line as a lag, together when they fill the place in one decision
  // (stripe 3 then keeps the trusted first + 2), or one after the other, the later ones standing
  // at the place that stripe 3 then lacks. Only first + 2 is lost, and LINES_MISMATCH counts 3.
  // The lines complete within a cycle or two of each other, and the kept numbers after the fill
  // differ with the order, which the model cannot tell.
  task automatic test_early_lost_line();
    int first;
    int wrong_number;
    int early;
    int numbers [$];
    int header_drops [GROUPS];
    first = seeded(19, 1024);
    wrong_number = (first + 3 + seeded(20, 1023)) % 1024;
    early = 330 + seeded(21, 121);
    for (int g = 0; g < GROUPS; g++) header_drops[g] = (g == 3) ? 1 : 0;
    $display("early_lost_line: stripe 3 %0d cycles early loses line %0d, whose header on stripe 2 carries %0d",
             early, (first + 2) % 1024, wrong_number);
    offset_start(3, -early);
    model.realign_tolerated = 1'b1;
    clear_left();
    faulty_frame(first, 3, 2, 1, 2, 2, wrong_number);
    push_all(idle_entry(12));
    drain();
    check_status();
    frame_numbers(first, 10, 2, 1, numbers);
    expect_lines(numbers, 9, 3, header_drops, "early group loses a line that another carries with a wrong number");
  endtask

  // ---------------------------------------------------------------- header faults at frame ends and starts

  // Three frames of six lines from first, gap idle words apart, with group 1 late by late_words.
  // Group 1's header of the last line of frame faulty carries wrong_number, and only that line is
  // lost.
  task automatic late_frame_end(int first, int gap, int late_words, int faulty, int wrong_number, string what);
    int seen;
    int numbers [$];
    int header_drops [GROUPS];
    for (int g = 0; g < GROUPS; g++) header_drops[g] = 0;
    $display("%s: frames of 6 lines from %0d, %0d idle words apart, group 1 %0d words late, its line %0d carries %0d",
             what, first, gap, late_words, first + 6 * faulty + 5, wrong_number);
    offset_start(1, 6 * late_words, 1'b1);
    seen = isp.lines_seen;
    clear_left();
    for (int f = 0; f < 3; f++) begin
      if (f > 0) push_all(idle_entry(gap));
      faulty_frame(first + 6 * f, -1, 0, 0, (f == faulty) ? 1 : -1, 5, wrong_number, 6);
    end
    push_all(idle_entry(12));
    drain();
    check_status();
    frame_numbers(first, 18, 6 * faulty + 5, 1, numbers);
    expect_lines(numbers, 17, 4, header_drops, what, seen);
  endtask

  task automatic test_realign_late_frame_end();
    late_frame_end(621, 46, 59, 0, 627, "one high at a frame end");
    late_frame_end(738, 65, 70, 1, 751, "two high at a frame end");
  endtask

  // Group 0 in step with the others. Its header of line 910 carries 911, and that of 911 has no
  // majority.
  task automatic test_realign_wrong_then_lost();
    int numbers [$];
    int header_drops [GROUPS];
    header_drops = '{1, 0, 0, 0};
    offset_start(0, 0, 1'b1);
    clear_left();
    faulty_frame(908, 0, 3, 1, 0, 2, 911);
    push_all(idle_entry(12));
    drain();
    check_status();
    frame_numbers(908, 10, 2, 2, numbers);
    expect_lines(numbers, 8, 7, header_drops, "line 910 carries 911 and 911 is lost");
  endtask

  // Group 2 runs 18 words ahead of the others. Its header of line 733 has no majority, and that of
  // 734 carries 733.
  task automatic test_realign_lost_then_wrong();
    int numbers [$];
    int header_drops [GROUPS];
    header_drops = '{0, 0, 1, 0};
    offset_start(2, -108, 1'b1);
    clear_left();
    faulty_frame(731, 2, 2, 1, 2, 3, 733);
    push_all(idle_entry(12));
    drain();
    check_status();
    frame_numbers(731, 10, 2, 2, numbers);
    expect_lines(numbers, 8, 7, header_drops, "line 733 is lost and 734 carries 733");
  endtask

  // Frames of count lines from each of firsts, gap idle words apart. Group late_group runs late by
  // late_words and loses the first line of frame faulty to its header while it holds no line.
  task automatic late_frame_start(int firsts [$], int count, int gap, int late_group, int late_words, int faulty,
                                  string what);
    int seen;
    int numbers [$];
    int header_drops [GROUPS];
    for (int g = 0; g < GROUPS; g++) header_drops[g] = (g == late_group) ? 1 : 0;
    $display("%s: group %0d %0d words late loses line %0d", what, late_group, late_words, firsts[faulty]);
    offset_start(late_group, 6 * late_words, 1'b1);
    seen = isp.lines_seen;
    clear_left();
    foreach (firsts[f]) begin
      if (f > 0) push_all(idle_entry(gap));
      faulty_frame(firsts[f], (f == faulty) ? late_group : -1, 0, 1, -1, 0, 0, count);
    end
    push_all(idle_entry(12));
    drain();
    check_status();
    foreach (firsts[f]) frame_numbers(firsts[f], count, 0, (f == faulty) ? 1 : 0, numbers);
    expect_lines(numbers, firsts.size() * count - 1, 3, header_drops, what, seen);
  endtask

  task automatic test_realign_late_frame_start();
    int firsts [$];
    firsts = '{618, 262};
    late_frame_start(firsts, 8, 100, 1, 58, 1, "frame numbers start again");
    firsts = '{411, 417, 423};
    late_frame_start(firsts, 6, 14, 1, 67, 0, "first frame after a reset");
    firsts = '{892, 0, 268};
    late_frame_start(firsts, 6, 7, 2, 57, 1, "frame numbers start again at 0");
  endtask

  // Group 1 runs 57 words ahead and loses line 4 to its header while it still holds 2 and 3. The
  // next frame's numbers start again, and it must leave whole.
  task automatic test_realign_early_lost_before_restart();
    int numbers [$];
    int header_drops [GROUPS];
    header_drops = '{0, 1, 0, 0};
    offset_start(1, -342, 1'b1);
    clear_left();
    faulty_frame(351, -1, 0, 0, -1, 0, 0, 6);
    push_all(idle_entry(35));
    faulty_frame(0, 1, 4, 1, -1, 0, 0, 6);
    push_all(idle_entry(35));
    faulty_frame(285, -1, 0, 0, -1, 0, 0, 6);
    push_all(idle_entry(12));
    drain();
    check_status();
    frame_numbers(351, 6, 0, 0, numbers);
    frame_numbers(0, 6, 4, 1, numbers);
    frame_numbers(285, 6, 0, 0, numbers);
    expect_lines(numbers, 17, 3, header_drops, "early group loses line 4 before a frame start");
  endtask

  // ---------------------------------------------------------------- two wrong numbers at a frame start

  // Frames of six lines from each of firsts, gaps[f] idle words before frame f, with group faulty
  // offset_words behind the others (ahead for a negative count). In frame f that group's headers of
  // the first two lines carry the true numbers plus steps[f]. The first frame must be clean, so
  // that every stripe keeps a backed number at the first faulty line.
  task automatic start_pair(int faulty, int offset_words, int firsts [$], int gaps [$], int steps [$], string what);
    int seen;
    int pairs;
    int numbers [$];
    int header_drops [GROUPS];
    for (int g = 0; g < GROUPS; g++) header_drops[g] = 0;
    $display("%s: group %0d %0d words %s", what, faulty, (offset_words < 0) ? -offset_words : offset_words,
             (offset_words < 0) ? "early" : "late");
    offset_start(faulty, 6 * offset_words, 1'b1);
    seen = isp.lines_seen;
    clear_left();
    pairs = 0;
    foreach (firsts[f]) begin
      if (gaps[f] > 0) push_all(idle_entry(gaps[f]));
      if (steps[f] != 0) begin
        $display("%s: lines %0d and %0d carry %0d and %0d", what, firsts[f], (firsts[f] + 1) % 1024,
                 (firsts[f] + steps[f] + 1024) % 1024, (firsts[f] + steps[f] + 1025) % 1024);
        pairs++;
      end
      faulty_frame(firsts[f], -1, 0, 0, (steps[f] != 0) ? faulty : -1, 0, firsts[f] + steps[f], 6, 2);
      frame_numbers(firsts[f], 6, 0, (steps[f] != 0) ? 2 : 0, numbers);
    end
    push_all(idle_entry(12));
    drain();
    check_status();
    expect_lines(numbers, numbers.size(), 8 * pairs, header_drops, what, seen);
  endtask

  // Each faulty first line is open, since its kept number is backed, although the next line
  // confirms it. The other three outvote it at its place (1 in LINES_MISMATCH), and it lacks their
  // number, which they drop as a lag (3). The second line then breaks the sequence, by its next
  // header or the others' vote, and costs 4 the same way. A pair adds 8 whatever the timing.
  task automatic test_realign_start_pair();
    int firsts [$];
    int gaps [$];
    int steps [$];
    int late_group;
    firsts = '{351, 357, 1022, 4, 620, 626, 200};
    gaps = '{0, 0, 40, 3, 60, 12, 0};
    steps = '{0, 1, 2, -1, 1, 2, -1};
    late_group = seeded(32, GROUPS);
    start_pair(late_group, 20 + seeded(30, 69), firsts, gaps, steps, "start pair, late group");
    start_pair((late_group + 1 + seeded(33, GROUPS - 1)) % GROUPS, -20 - seeded(31, 69), firsts, gaps, steps,
               "start pair, early group");
  endtask

  // ---------------------------------------------------------------- a line that vanishes without lb_lost

  // Frames of lines 500 to 507, 508 to 515 and 516 to 521, 20 idle words apart, with group faulty
  // offset_words behind the others (ahead for a negative count). On that group line 510 is sent as
  // idle words of the same length, so its start code is never seen, no lb_lost is pulsed and the
  // group's later lines keep their timing.
  task automatic vanished_line(int faulty, int offset_words, string what);
    int seen;
    int numbers [$];
    int header_drops [GROUPS];
    for (int g = 0; g < GROUPS; g++) header_drops[g] = 0;
    $display("%s: group %0d %0d words %s, its line 510 vanishes", what, faulty,
             (offset_words < 0) ? -offset_words : offset_words, (offset_words < 0) ? "early" : "late");
    offset_start(faulty, 6 * offset_words, 1'b1);
    seen = isp.lines_seen;
    clear_left();
    faulty_frame(500, -1, 0, 0, -1, 0, 0, 8);
    push_all(idle_entry(20));
    faulty_frame(508, -1, 0, 0, -1, 0, 0, 8, 1, faulty, 2);
    push_all(idle_entry(20));
    faulty_frame(516, -1, 0, 0, -1, 0, 0, 6);
    push_all(idle_entry(12));
    drain();
    check_status();
    frame_numbers(500, 22, 10, 2, numbers);
    expect_lines(numbers, 20, 7, header_drops, what, seen);
  endtask

  // The faulty stripe's 511 starts a run on a backed kept number, so it is open, and the other
  // three outvote it with 510 (1 in LINES_MISMATCH). It carries their number plus one, so the kept
  // 510 it takes is not backed, and the others drop 510 as a lag (3). Its 512 is then trusted by
  // confirmation alone, and the stripe lacks 511, which the others drop as a lag (3). That makes 7
  // in every case.
  task automatic test_realign_vanished_line();
    // One decision comes with lines held for 535 cycles, too close to the 540-cycle time-out to order
    model.realign_tolerated = 1'b1;
    vanished_line(1, 40, "vanished line, late group");
    vanished_line(1, 0, "vanished line, group in step");
    vanished_line(1, -40, "vanished line, early group");
  endtask

  // ---------------------------------------------------------------- the lacked place

  // Lines 600 to 609 leave, so every stripe keeps a backed 609. After 12 idle words a frame starts
  // again at 0, and group 2's copy of line 0 carries 7. All four lines 0 are open, and once its
  // next header has been taken stripe 2 is outvoted with 0 (1 in LINES_MISMATCH). It lacks 0 at
  // the place after 609, so the others drop their 0 there as a lag (3) and keep 0 as well. Their 1
  // then stands after 0, not at the lacked place, and lines 1 to 9 leave on all four in sequence.
  task automatic test_realign_restart_place();
    int numbers [$];
    int header_drops [GROUPS];
    for (int g = 0; g < GROUPS; g++) header_drops[g] = 0;
    offset_start(2, 0, 1'b1);
    clear_left();
    faulty_frame(600, -1, 0, 0, -1, 0, 0);
    push_all(idle_entry(12));
    faulty_frame(0, -1, 0, 0, 2, 0, 7);
    push_all(idle_entry(12));
    drain();
    check_status();
    frame_numbers(600, 10, 0, 0, numbers);
    frame_numbers(0, 10, 0, 1, numbers);
    expect_lines(numbers, 19, 4, header_drops, "stripe 2 lacks line 0 after 609");
  endtask

  // ---------------------------------------------------------------- a contradicted line with no kept number

  // Right after the power-on no stripe keeps a number. Group 3 runs 20 words behind the others.
  // The header of 1022, the first line of a three-line frame, has no majority on any group, so all
  // four stripes have a lost place after no kept number, and they give it up together. Stripe 3's
  // 1023 carries 500, and its next header 0 contradicts it, since the line follows 1022's trailer
  // and does not start a run. The stripe drops it (1 in LINES_MISMATCH) and has a lost place again,
  // which the others fill with their trusted 1023 as a lag (3). All four then keep 1023, so line 0
  // is in sequence and leaves before it ends its run. After 40 idle words a frame of lines 1 to 6
  // follows in sequence.
  task automatic test_realign_first_line_lost();
    logic [31:0] data;
    int numbers [$];
    int header_drops [GROUPS];
    for (int g = 0; g < GROUPS; g++) header_drops[g] = 1;
    offset_start(3, 120, 1'b1);
    clear_left();
    faulty_frame(1022, ALL_GROUPS, 0, 1, 3, 1, 500, 3);
    push_all(idle_entry(40));
    faulty_frame(1, -1, 0, 0, -1, 0, 0, 6);
    push_all(idle_entry(12));
    drain();
    check_status();
    frame_numbers(0, 7, 0, 0, numbers);
    expect_lines(numbers, 7, 4, header_drops, "first line lost on every group, stripe 3's next carries 500");
    for (int g = 0; g < GROUPS; g++) begin
      read_reg(partition_address(g, P_DROP_RELEASE), data);
      if (data != 1) fail($sformatf("DROP_RELEASE of stripe %0d is %0d, expected 1", g, data));
    end
  endtask

  // ---------------------------------------------------------------- seeded header faults on one group

  localparam int SWEEP_CASES = 3;

  typedef enum int {FAULT_LOST, FAULT_ONE_HIGH, FAULT_TWO_HIGH, FAULT_ONE_LOW, FAULT_FAR} fault_e;

  function int case_draw(int index, int which, int range);
    return seeded(100 + 40 * index + which, range);
  endfunction

  function automatic bit near_any(int number, int numbers [$], int distance);
    int d;
    foreach (numbers[k]) begin
      d = line_difference(number, numbers[k]);
      if (d <= distance && d >= -distance) return 1'b1;
    end
    return 1'b0;
  endfunction

  // A group early or late by up to 88 words, three frames of 4 to 8 lines, and one header fault or
  // two in consecutive lines of that group. The first case of a run starts with a power-on and has
  // its faults in the first frame, and the others follow without a reset and have them in the
  // second. A frame's numbers go on from the line before or start again far from it, and frames are
  // 0 to 4 or 5 to 100 idle words apart. Every line but the faulty ones must leave, and the
  // time-out must not fire. LINES_MISMATCH is left to the model.
  task automatic sweep_case(int index, inout int last);
    int group;
    int offset_words;
    int count [3];
    int gap [3];
    int first [3];
    int numbers [$];
    int used [$];
    int expected [$];
    int frame;
    int position;
    int faulty;
    int fault_count;
    fault_e kind [2];
    int header [2];
    int n;
    bit clash;
    int released_before;
    int timeouts_before;
    logic [31:0] data;
    entry_t entry;
    string what;
    string side;
    string plan;

    // Frames and their numbers
    if (index > 0) used.push_back(last);
    for (int f = 0; f < 3; f++) begin
      count[f] = 4 + case_draw(index, f, 5);
      gap[f] = case_draw(index, 3 + f, 2) ? case_draw(index, 6 + f, 5) : 5 + case_draw(index, 9 + f, 96);
      if (index == 0 && f == 0) begin
        first[f] = case_draw(index, 12, 1024);
      end else if (case_draw(index, 13 + f, 2)) begin
        first[f] = (last + 1) % 1024;
      end else begin
        first[f] = (case_draw(index, 16 + f, 3) == 0) ? 0 : case_draw(index, 19 + f, 1024);
        do begin
          clash = 1'b0;
          for (int k = 0; k < count[f]; k++) if (near_any((first[f] + k) % 1024, used, 16)) clash = 1'b1;
          if (clash) first[f] = (first[f] + 97) % 1024;
        end while (clash);
      end
      for (int k = 0; k < count[f]; k++) begin
        numbers.push_back((first[f] + k) % 1024);
        used.push_back((first[f] + k) % 1024);
      end
      last = (first[f] + count[f] - 1) % 1024;
    end

    // Faults
    group = case_draw(index, 22, GROUPS);
    offset_words = case_draw(index, 23, 177) - 88;
    fault_count = 1 + case_draw(index, 24, 2);
    kind[0] = fault_e'(case_draw(index, 25, 5));
    kind[1] = fault_e'(case_draw(index, 26, 5));
    position = case_draw(index, 27, 5);
    frame = (index == 0) ? 0 : 1;
    case (position)
      0:       faulty = 0;
      1:       faulty = 1;
      2:       faulty = count[frame] / 2;
      3:       faulty = count[frame] - 2;
      default: faulty = count[frame] - 1;
    endcase

    // In the first two lines after a power-on no backed number is kept, and two numbers off by the
    // same small step look exactly like a group that holds one line more or fewer than the others.
    // The second of such a pair is lost instead.
    if (fault_count == 2 && frame == 0 && faulty == 0 && kind[0] == kind[1] && kind[0] != FAULT_LOST
        && kind[0] != FAULT_FAR)
      kind[1] = FAULT_LOST;
    if (frame > 0) faulty += count[0];

    plan = "";
    for (int i = 0; i < fault_count; i++) begin
      n = numbers[faulty + i];
      case (kind[i])
        FAULT_LOST:     header[i] = -1;
        FAULT_ONE_HIGH: header[i] = (n + 1) % 1024;
        FAULT_TWO_HIGH: header[i] = (n + 2) % 1024;
        FAULT_ONE_LOW:  header[i] = (n + 1023) % 1024;
        default: begin
          header[i] = (n + 512) % 1024;
          while (near_any(header[i], used, 16) || (i == 1 && near_any(header[i], '{header[0]}, 2)))
            header[i] = (header[i] + 37) % 1024;
        end
      endcase
      if (header[i] < 0) plan = {plan, $sformatf(", line %0d lost", n)};
      else plan = {plan, $sformatf(", line %0d carries %0d", n, header[i])};
    end
    what = $sformatf("fault sweep case %0d", index);
    side = (offset_words < 0) ? "early" : "late";
    $display("%s: group %0d %0d words %s, frames %0d to %0d, %0d idle words, %0d to %0d, %0d idle words, %0d to %0d%s",
             what, group, (offset_words < 0) ? -offset_words : offset_words, side,
             first[0], (first[0] + count[0] - 1) % 1024, gap[1], first[1], (first[1] + count[1] - 1) % 1024, gap[2],
             first[2], (first[2] + count[2] - 1) % 1024, plan);

    // Schedules
    if (index == 0) begin
      offset_start(group, 6 * offset_words, 1'b1);
      model.realign_tolerated = 1'b1;
    end
    read_reg(REG_LINES_RELEASED, data);
    released_before = int'(data);
    read_reg(REG_LINES_TIMEOUT, data);
    timeouts_before = int'(data);
    clear_left();
    if (index > 0) begin
      mid_word();
      for (int g = 0; g < GROUPS; g++)
        sensor[g].push(idle_entry(12 + (((g == group) == (offset_words > 0)) ? ((offset_words < 0) ? -offset_words : offset_words) : 0)));
    end
    n = 0;
    for (int f = 0; f < 3; f++) begin
      if (f > 0 && gap[f] > 0) push_all(idle_entry(gap[f]));
      for (int k = 0; k < count[f]; k++) begin
        for (int g = 0; g < GROUPS; g++) begin
          entry = frame_line(k, count[f], numbers[n]);
          if (g == group && n >= faulty && n < faulty + fault_count)
            entry = (header[n - faulty] < 0) ? lost_header(entry) : wrong_header(entry, header[n - faulty]);
          sensor[g].push(entry);
        end
        n++;
      end
    end
    push_all(idle_entry(12));
    drain();
    check_status();

    // Pins and counters
    foreach (numbers[k]) if (k < faulty || k >= faulty + fault_count) expected.push_back(numbers[k]);
    expect_left(expected, what);
    expect_rows(expected, what);
    read_reg(REG_LINES_RELEASED, data);
    if (int'(data) - released_before != expected.size())
      fail($sformatf("%s: LINES_RELEASED went up by %0d, expected %0d", what, int'(data) - released_before, expected.size()));
    read_reg(REG_LINES_TIMEOUT, data);
    if (int'(data) != timeouts_before)
      fail($sformatf("%s: LINES_TIMEOUT went up by %0d, expected 0", what, int'(data) - timeouts_before));
    for (int g = 0; g < GROUPS; g++) begin
      read_reg(partition_address(g, P_DROP_FULL), data);
      if (data != 0) fail($sformatf("%s: DROP_FULL of stripe %0d is %0d", what, g, data));
    end
  endtask

  task automatic test_realign_fault_sweep();
    int last;
    last = 0;
    for (int c = 0; c < SWEEP_CASES; c++) sweep_case(c, last);
  endtask

  // ---------------------------------------------------------------- register walk

  task automatic test_apb_walk();
    int listed [$];

    power_on();

    // Top window: every listed offset, a stride through the rest, and bits 1:0 of the address ignored
    for (int offset_in = 0; offset_in < 'h64; offset_in += 4) check_reg(offset_in);
    for (int offset_in = 'h64; offset_in < 'h400; offset_in += 'h24) check_reg(offset_in);
    check_reg('h3FC);
    for (int k = 1; k < 4; k++) check_reg(REG_ID + k);

    // Read-only and write-1 registers keep their values, read-write ones take them
    write_reg(REG_ID, 32'hFFFF_FFFF);
    write_reg(REG_TRAIN_STATUS, 32'hFFFF_FFFF);
    write_reg(REG_REPAIR_MAP, 32'hFFFF_FFFF);
    write_reg(REG_LATENCY, 32'hFFFF_FFFF);
    write_reg(REG_TRAIN_CFG, 32'hFFFF_FFFF);
    write_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    write_reg(REG_CTRL, 32'hFFFF_FFFC);
    write_reg('h0FC, 32'h1);
    write_reg('h060, 32'h1);
    for (int offset_in = 0; offset_in < 'h60; offset_in += 4) check_reg(offset_in);
    write_reg(REG_TRAIN_CFG, 32'h0ABC_0A05);
    write_reg(REG_IRQ_ENABLE, 32'h0000_5A15);
    check_reg(REG_TRAIN_CFG);
    check_reg(REG_IRQ_ENABLE + 2);

    // Pass map: a sample written and read back, and a stride through the other words
    for (int n = 0; n < 256; n += 23) write_reg(PASS_MAP + 4 * n, 32'hA5A5_0000 + n);
    for (int n = 154; n < 160; n++) write_reg(PASS_MAP + 4 * n, 32'h1234_0000 + n);
    for (int n = 0; n < 256; n += 23) check_reg(PASS_MAP + 4 * n);
    for (int n = 154; n < 160; n++) check_reg(PASS_MAP + 4 * n);
    for (int n = 1; n < 256; n += 27) check_reg(PASS_MAP + 4 * n);

    // Partition windows: every listed register, a sample of the others, the read-write registers
    listed = '{P_CTRL, P_STATUS, P_REPAIR, P_LOCKED_LO, P_LOCKED_HI, P_LOST_LO, P_LOST_HI, P_MISSING_LO, P_MISSING_HI,
               P_LINES, P_DROP_FULL, P_DROP_HEADER, P_FLUSHES, P_DROP_RELEASE, P_IRQ_STATUS, P_IRQ_ENABLE, P_SWEEP_TAP,
               P_CLOCK_STOPS, P_LINE_TIMEOUTS, P_DROP_PARTIAL};
    for (int g = 0; g < GROUPS; g++) begin
      foreach (listed[k]) check_partition(g, listed[k]);
      for (int p = 0; p < PHYSICAL_LANES; p++) begin
        if (p % 6 != g && p % 12 != g + 6) continue;
        check_partition(g, P_PRBS_ERRORS + p);
        check_partition(g, P_EYE + p);
        check_partition(g, P_ALIGN + p);
      end
      for (int r = 'h11 + g; r < 'h100; r += 29) begin
        write_reg(partition_address(g, r), 32'hFFFF);
        check_partition(g, r);
      end
      check_partition(g, 'hFF);
      check_partition(g, 'h3A);
      write_reg(partition_address(g, P_IRQ_ENABLE), 32'hFFFF);
      write_reg(partition_address(g, P_REPAIR), 32'hFFFF);
      write_reg(partition_address(g, P_LOCKED_LO), 32'hFFFF);
      write_reg(partition_address(g, P_LINES), 32'hFFFF);
      write_reg(partition_address(g, P_STATUS), 32'hFFFF);
      write_reg(partition_address(g, P_SWEEP_TAP), 32'hFFFF);
      check_partition(g, P_IRQ_ENABLE);
      check_partition(g, P_REPAIR);
      check_partition(g, P_LOCKED_LO);
      check_partition(g, P_LINES);
      check_partition(g, P_STATUS);
      check_partition(g, P_SWEEP_TAP);
      write_reg(partition_address(g, P_REPAIR), 32'h0);
      write_reg(partition_address(g, P_IRQ_ENABLE), 32'h0);
    end

    // Nothing mapped from 0x1800 on
    for (int address = 'h1800; address < 'h4000; address += 'h2A4) begin
      check_reg(address);
      write_reg(address, 32'hFFFF_FFFF);
    end
    check_reg('h3FFC);
    check_reg(REG_ID);
  endtask

  // ---------------------------------------------------------------- retraining with a moved word phase

  task automatic test_retrain();
    logic [31:0] data;
    int dut_offset [GROUPS][PHYSICAL_LANES];
    int model_offset [GROUPS][PHYSICAL_LANES];
    bit model_locked [GROUPS][PHYSICAL_LANES];
    int dut_step;
    int model_step;

    // Alignment found through the register path first
    power_on();
    write_reg(REG_TRAIN_CFG, {16'd4096, 8'd10, 3'd0, 5'd6});
    for (int g = 0; g < GROUPS; g++) set_skew(g, 30 + 3 * g, 30);
    bring_up_plain();
    traffic(10, 2);
    for (int g = 0; g < GROUPS; g++) begin
      for (int p = 0; p < PHYSICAL_LANES; p += 5) begin
        read_reg(partition_address(g, P_ALIGN + p), data);
        dut_offset[g][p] = int'(data[3:0]);
        model_offset[g][p] = model.offset[g][p];
        model_locked[g][p] = model.locked[g][p];
      end
    end

    // A REPAIR write outside the datapath reset is refused, COUNT_CLEAR clears the flag and the counters
    for (int g = 0; g < GROUPS; g++) begin
      write_reg(partition_address(g, P_REPAIR), 32'h0003 + 32'h0100 * g);
      check_partition(g, P_STATUS);
      check_partition(g, P_REPAIR);
      write_reg(partition_address(g, P_CTRL), 32'h4);
      check_partition(g, P_STATUS);
      check_partition(g, P_LINES);
    end

    // The sensor restarts with its words 5 bits later, the eyes move and a lane fails.
    // Every eye now opens at taps 8 to 15, so bit 3 of each rise tap is set.
    for (int g = 0; g < GROUPS; g++) begin
      random_eyes(g, 8, 7);
      for (int p = 0; p < PHYSICAL_LANES; p++) sensor[g].delay[p] += 5;
    end
    phy[1].set_stuck(9, 1);
    phy[3].set_eye(14, 6, 9);
    train(1'b0);
    for (int g = 0; g < GROUPS; g++) begin
      for (int p = 0; p < PHYSICAL_LANES; p++) check_partition(g, P_EYE + p);
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int p = 0; p < PHYSICAL_LANES; p += 5) begin
        if (!model.locked[g][p] || !model_locked[g][p]) continue;
        read_reg(partition_address(g, P_ALIGN + p), data);
        dut_step = (int'(data[3:0]) - dut_offset[g][p] + 12) % 12;
        model_step = (model.offset[g][p] - model_offset[g][p] + 12) % 12;
        if (dut_step != model_step && dut_step != (12 - model_step) % 12)
          fail($sformatf("group %0d lane %0d: offset moved by %0d, the words by %0d bits", g, p, dut_step, model_step));
      end
    end
    traffic(20, 2);
    if (isp.lines_seen != 4) fail($sformatf("%0d lines released, expected 4", isp.lines_seen));
    check_status();
  endtask

  // ---------------------------------------------------------------- false lock during the sweep

  // Lanes lock on alignment words at a wrong offset during the sweep. CONFIRM restarts every
  // aligner, so they lock again at the words' real boundary and mission traffic gets through.
  task automatic test_false_lock();
    logic [31:0] data;
    int moved;
    power_on();
    for (int g = 0; g < GROUPS; g++) begin
      random_eyes(g);
      set_skew(g, 24 + 6 * g, 30);
    end
    phy[1].set_stuck(25, 0);

    fork
      train(1'b1);
      begin
        false_words(0, 3, 0, 6);
        false_words(1, 17, 0, 3);
        false_words(2, 0, 0, 5);
        false_words(2, 20, 0, 6);
        false_words(3, 12, TAPS - 1, 9);
      end
    join
    if (false_offset.size() != 5) fail($sformatf("%0d false locks checked before CONFIRM, expected 5", false_offset.size()));

    // Each lane now holds the offset of the real word boundary
    foreach (false_offset[k]) begin
      read_reg(partition_address(false_group[k], P_ALIGN + false_lane[k]), data);
      moved = (int'(data[3:0]) - false_offset[k] + 12) % 12;
      if (!data[4] || (moved != false_shift[k] && moved != 12 - false_shift[k]))
        fail($sformatf("group %0d lane %0d: ALIGN %h after CONFIRM, false offset %0d, words %0d bits off",
                       false_group[k], false_lane[k], data, false_offset[k], false_shift[k]));
    end

    traffic(60, 3);
    if (isp.lines_seen != 3) fail($sformatf("%0d lines released, expected 3", isp.lines_seen));
    check_counters();
  endtask

  // ---------------------------------------------------------------- forwarded clock stops

  // Group 1's forwarded clock stops for 150 cycles after the latest lane's trailer of line 341, and
  // later for 60 cycles inside line 345. Each stop clears the group's datapath and is counted, the
  // second also drops the line being written. The sensor stops with the clock, so an idle gap
  // after line 341 keeps the next start codes clear of the restart.
  task automatic test_clock_stop();
    int late;
    logic [31:0] data;
    power_on();
    for (int g = 0; g < GROUPS; g++) set_skew(g, 24 + 9 * g, SKEW_WORDS * 12 - 24);
    bring_up_plain();
    for (int g = 0; g < GROUPS; g++) write_reg(partition_address(g, P_IRQ_ENABLE), 32'h3F);
    write_reg(REG_IRQ_ENABLE, 32'hFF1F);
    late = 0;
    for (int p = 0; p < PHYSICAL_LANES; p++) if (sensor[1].delay[p] > sensor[1].delay[late]) late = p;
    // The other groups wait out each stop in an idle gap, 25 and 10 words, so all four stay in step
    push_all(idle_entry(12));
    push_frame(340, 2);
    for (int g = 0; g < GROUPS; g++) sensor[g].push(idle_entry((g == 1) ? 30 : 55));
    push_frame(342, 4);
    for (int g = 0; g < GROUPS; g++) sensor[g].push(idle_entry((g == 1) ? 12 : 22));
    push_frame(346, 2);
    push_all(idle_entry(12));

    // Between lines: the forwarded domain does not answer, the core domain does
    hold_after_trailer(1, late, 341, 20);
    repeat (STOP_CYCLES + 4) @(posedge clk_core);
    check_partition(1, P_LOCKED_LO);
    check_partition(1, P_STATUS);
    read_reg(partition_address(1, P_STATUS), data);
    if (!data[3]) fail($sformatf("STATUS %h of group 1 with its clock stopped", data));
    while (model.now - model.last_edge[1] < 150) @(posedge clk_core);
    phy_hold[1] = 1'b0;
    repeat (40) @(posedge clk_core);
    check_partition(1, P_STATUS);
    check_partition(1, P_LOCKED_LO);

    // Inside a line
    wait_line_word(1, 345, 30);
    phy_hold[1] = 1'b1;
    repeat (60) @(posedge clk_core);
    phy_hold[1] = 1'b0;
    drain();
    check_counters();
    check_partition(1, P_MISSING_LO);
    read_reg(partition_address(1, P_CLOCK_STOPS), data);
    if (data != 2) fail($sformatf("CLOCK_STOPS of group 1 is %0d after two stops", data));
    read_reg(partition_address(1, P_DROP_PARTIAL), data);
    if (data != 1) fail($sformatf("DROP_PARTIAL of group 1 is %0d after a stop inside a line", data));
    if (isp.lines_seen != 7) fail($sformatf("%0d lines released, expected all but line 345", isp.lines_seen));
  endtask

  // One trial a group, in an order drawn from the seed. Each sends a frame of three lines back to
  // back, and inside the middle line the group's forwarded clock stops for 20 to 60 cycles, gives
  // exactly two rising edges, pauses for 4 to 12 cycles and runs on. The stop is counted and
  // drops the cut line, the words of the two edges are lost, and the group realigns on the last
  // line, so the first and last lines leave. The stops come early in the line, while its start
  // codes are still in the FIFOs, where a clear released before the write pointers are cleared
  // would let them be read again.
  task automatic test_stop_blip();
    int order [GROUPS];
    int pick;
    int swap;
    int g;
    int stop;
    int pause;
    int word;
    int first;
    int numbers [$];
    longint edges;
    logic [31:0] data;
    power_on();
    for (int k = 0; k < GROUPS; k++) set_skew(k, 24 + 5 * k, 24);
    bring_up_plain();
    for (int k = 0; k < GROUPS; k++) write_reg(partition_address(k, P_IRQ_ENABLE), 32'h3F);
    write_reg(REG_IRQ_ENABLE, 32'hFF1F);
    clear_left();
    for (int k = 0; k < GROUPS; k++) order[k] = k;
    for (int k = GROUPS - 1; k > 0; k--) begin
      pick = $urandom_range(k);
      swap = order[k];
      order[k] = order[pick];
      order[pick] = swap;
    end

    for (int trial = 0; trial < GROUPS; trial++) begin
      g = order[trial];
      stop = $urandom_range(60, 20);
      pause = $urandom_range(12, 4);
      word = $urandom_range(16, 11);
      first = 400 + 4 * trial;
      $display("stop_blip: group %0d stops at word %0d of line %0d for %0d cycles, then two edges and a pause of %0d cycles",
               g, word, first + 1, stop, pause);
      push_all(idle_entry(12));
      push_frame(first, 3);
      push_all(idle_entry(12));

      // The held clock stops low, so releasing it until the second rising edge lets exactly two through
      wait_line_word(g, first + 1, word);
      phy_hold[g] = 1'b1;
      repeat (stop) @(posedge clk_core);
      edges = fwd_edges[g];
      phy_hold[g] = 1'b0;
      repeat (2) @(posedge phy_clk[g]);
      phy_hold[g] = 1'b1;
      repeat (pause) @(posedge clk_core);
      if (fwd_edges[g] != edges + 2) fail($sformatf("group %0d gave %0d edges between its stops (bench fault)", g, fwd_edges[g] - edges));
      phy_hold[g] = 1'b0;

      drain();
      read_reg(partition_address(g, P_CLOCK_STOPS), data);
      if (data != 1) fail($sformatf("CLOCK_STOPS of group %0d is %0d after one stop", g, data));
      read_reg(partition_address(g, P_DROP_PARTIAL), data);
      if (data != 1) fail($sformatf("DROP_PARTIAL of group %0d is %0d after a stop inside a line", g, data));
      numbers.push_back(first);
      numbers.push_back(first + 2);
    end

    check_status();
    expect_left(numbers, "stop_blip");
    if (isp.lines_seen != 2 * GROUPS) fail($sformatf("%0d lines released, expected %0d", isp.lines_seen, 2 * GROUPS));
  endtask

  // Group 2's forwarded clock stops while the sequencer waits for CONFIRM. The lock poll reads 0
  // there, so LOCK_TIMEOUT fails the group, and reads of its forwarded domain end with pslverr.
  task automatic test_dead_clock();
    logic [31:0] data;
    bit error;
    int cycles;
    power_on();
    write_reg(REG_TRAIN_CFG, {16'd1024, 8'd16, 3'd0, 5'd6});
    for (int g = 0; g < GROUPS; g++) set_skew(g, 24 + 6 * g, 24);
    fork
      train(1'b0);
      begin
        while (model.train_state != 3) @(posedge clk_core);
        phy_hold[2] = 1'b1;
      end
    join
    read_reg(REG_TRAIN_STATUS, data);
    if (data[2:0] != 3'd5 || data[7:4] != 4'b0100) fail($sformatf("TRAIN_STATUS %h, expected done with group 2 failed", data));
    check_reg(REG_TRAIN_STATUS);
    check_reg(REG_IRQ_STATUS);

    // A forwarded read ends in the partition's 51st cycle, well inside the bridge's 128
    apb_access(1'b0, partition_address(2, P_LOCKED_LO), 0, data, error);
    cycles = u_apb.last_cycles;
    $display("dead_clock: read of a stopped group's LOCKED_LO: pslverr %0d, data %h, %0d APB cycles", error, data, cycles);
    if (!error || data != 0) fail($sformatf("read of a stopped group's LOCKED_LO: pslverr %0d, data %h", error, data));
    if (cycles < 48 * 6.666 / (2.0 * APB_HALF_NS) || cycles > 100 * 6.666 / (2.0 * APB_HALF_NS))
      fail($sformatf("read of a stopped group's LOCKED_LO took %0d APB cycles", cycles));
    check_partition(2, P_LOCKED_HI);
    check_partition(2, P_ALIGN + 7);
    check_partition(2, P_EYE + 3);
    check_partition(2, P_PRBS_ERRORS + 11);
    check_partition(2, P_CTRL);
    check_partition(2, P_REPAIR);
    check_status();

    // The clock comes back while a read of EYE waits in the partition. The read first waits for
    // the late answer of the last LOCKED read that timed out, and must then return its own value.
    fork
      check_partition(2, P_EYE + 5);
      begin
        repeat (24) @(posedge clk_core);
        phy_hold[2] = 1'b0;
      end
    join
    repeat (100) @(posedge clk_core);
    check_partition(2, P_LOCKED_LO);
    check_partition(2, P_ALIGN + 7);
    check_partition(2, P_STATUS);
    check_counters();
  endtask

  // ---------------------------------------------------------------- forwarded clock stop in the sweep

  // Group g's forwarded clock stops inside the check window of a tap and stays stopped. The
  // sequencer fails the group once the window's time-out has passed, sweeps on with the other
  // three and completes the training with them.
  task automatic sweep_stop(int g, int tap);
    logic [31:0] data;
    logic [3:0] failed;
    power_on();
    write_reg(REG_TRAIN_CFG, {16'd4096, 8'd1, 3'd0, 5'd6});
    for (int k = 0; k < GROUPS; k++) set_skew(k, 24 + 6 * k, 24);
    failed = 4'b0001 << g;
    fork
      train(1'b0);
      begin
        do @(posedge clk_core); while (tap_ctrl[g] !== {1'b1, 5'd31, 5'(tap)});
        repeat (40) @(posedge clk_core);
        phy_hold[g] = 1'b1;

        // The sweep goes on without the group, which TRAIN_STATUS already shows failed
        if (tap < TAPS - 1) begin
          repeat (300) @(posedge clk_core);
          read_reg(REG_TRAIN_STATUS, data);
          if (data[2:0] != 3'd1 || data[7:4] != failed)
            fail($sformatf("TRAIN_STATUS %h 300 cycles after group %0d stopped at tap %0d", data, g, tap));
        end
      end
    join
    read_reg(REG_TRAIN_STATUS, data);
    if (data[2:0] != 3'd5 || data[7:4] != failed || data[11:8] != ~failed)
      fail($sformatf("TRAIN_STATUS %h, expected done with group %0d failed", data, g));
    check_reg(REG_TRAIN_STATUS);
    check_reg(REG_IRQ_STATUS);

    // The stopped tap reads 0, and the centring took the taps before it
    check_reg(PASS_MAP + 4 * (4 * tap + g));
    check_reg(PASS_MAP + 4 * (128 + 32 * g + 5));
    check_partition(g, P_CLOCK_STOPS);
    check_partition(g, P_STATUS);
    check_partition(g, P_REPAIR);
  endtask

  // ---------------------------------------------------------------- forwarded clock stop and STATUS[0]

  // STATUS of group g against its expected bits 0 and 3, and against the model
  task automatic expect_status(int g, bit in_effect, bit stopped, string when);
    logic [31:0] data;
    read_reg(partition_address(g, P_STATUS), data);
    if (data[0] != in_effect || data[3] != stopped)
      fail($sformatf("STATUS %h of group %0d %s, expected bit 0 %0d and bit 3 %0d", data, g, when, in_effect, stopped));
    check_partition(g, P_STATUS);
  endtask

  // A REPAIR write to group g, carried out or refused as STATUS[0] says
  task automatic try_repair(int g, logic [13:0] value);
    write_reg(partition_address(g, P_REPAIR), {18'd0, value});
    check_partition(g, P_REPAIR);
    check_partition(g, P_STATUS);
  endtask

  // Group 1's forwarded clock stops while its datapath reset is in effect: STATUS[0] stays 1 for
  // the whole stop, also once DP_RESET is cleared, and REPAIR writes are carried out. It falls
  // once the clock is back. A stop with the datapath running leaves STATUS[0] at 0, and a
  // DP_RESET set during it takes effect once the clock is back.
  task automatic test_stop_in_reset();
    power_on();
    wait_read(partition_address(1, P_STATUS), 32'h1, 32'h1, 20, "datapath reset in effect");

    // Stop in reset
    phy_hold[1] = 1'b1;
    repeat (STOP_CYCLES + 40) @(posedge clk_core);
    expect_status(1, 1'b1, 1'b1, "stopped in reset");
    try_repair(1, repair_value(3, -1));
    write_reg(partition_address(1, P_CTRL), 32'h0);
    repeat (50) @(posedge clk_core);
    expect_status(1, 1'b1, 1'b1, "with DP_RESET cleared during the stop");
    try_repair(1, repair_value(3, 20));
    phy_hold[1] = 1'b0;
    repeat (50) @(posedge clk_core);
    expect_status(1, 1'b0, 1'b0, "after the stop");
    try_repair(1, repair_value(-1, 7));

    // Stop with the datapath running
    phy_hold[1] = 1'b1;
    repeat (STOP_CYCLES + 40) @(posedge clk_core);
    expect_status(1, 1'b0, 1'b1, "stopped while running");
    write_reg(partition_address(1, P_CTRL), 32'h1);
    repeat (50) @(posedge clk_core);
    expect_status(1, 1'b0, 1'b1, "with DP_RESET set during the stop");
    phy_hold[1] = 1'b0;
    repeat (50) @(posedge clk_core);
    expect_status(1, 1'b1, 1'b0, "after the stop with DP_RESET set");
    try_repair(1, repair_value(9, -1));
    check_partition(1, P_CLOCK_STOPS);
    check_partition(1, P_CTRL);
  endtask

  // ---------------------------------------------------------------- line time-out

  // Inside line 402, ALIGN_RESTART stops every word of group 1. Six lanes run one word behind the
  // others, so when the aligner gives the line up they, and only they, have no word.
  task automatic test_lane_stop();
    logic [31:0] data;
    int behind [6] = '{3, 7, 8, 15, 16, 22};
    logic [23:0] expected;
    power_on();
    for (int g = 0; g < GROUPS; g++) set_skew(g, 24 + 5 * g, 24);
    for (int p = 0; p < PHYSICAL_LANES; p++) sensor[1].delay[p] = 30;
    expected = '0;
    foreach (behind[k]) begin
      sensor[1].delay[behind[k]] = 42;
      expected[behind[k]] = 1'b1;
    end
    bring_up_plain();
    for (int g = 0; g < GROUPS; g++) write_reg(partition_address(g, P_IRQ_ENABLE), 32'h3F);
    write_reg(REG_IRQ_ENABLE, 32'hFF1F);
    // Group 1 loses line 402 at the line time-out while it holds no line, so the others' 402 fills
    // its lost place after 401 as a lag. It receives no 403 while its lanes lock again. Its 410
    // follows a backed kept number, so it is open, and once the header of 411 is taken the others'
    // 403 outvotes it. It was confirmed, so its new kept number 403 is not backed, and the others
    // drop 403 as a lag. Their 410 then follows a backed 403 and is open, while group 1's 411 is
    // trusted by confirmation, so no single number stands against their 410 and the four wait for
    // the realignment time-out, which takes 410 to 412. 400, 401 and 413 leave.
    // The outvote comes with the time-out's count at about 530 and the time-out as 412 completes,
    // both closer than the model can time, so these realignment cases are allowed.
    model.realign_tolerated = 1'b1;
    push_all(idle_entry(12));
    push_frame(400, 4);
    push_all(idle_entry(40));
    push_frame(410, 4);
    push_all(idle_entry(12));

    wait_line_word(1, 402, 20);
    write_reg(partition_address(1, P_CTRL), 32'h2);
    repeat (LINE_TIMEOUT_CYCLES + 30) @(posedge clk_core);
    read_reg(partition_address(1, P_MISSING_LO), data);
    if (data[15:0] != expected[15:0]) fail($sformatf("MISSING_LO %h at the line time-out, expected %h", data, expected[15:0]));
    read_reg(partition_address(1, P_MISSING_HI), data);
    if (data[7:0] != expected[23:16]) fail($sformatf("MISSING_HI %h at the line time-out, expected %h", data, expected[23:16]));
    read_reg(partition_address(1, P_LINE_TIMEOUTS), data);
    if (data != 1) fail($sformatf("LINE_TIMEOUTS %0d", data));

    // Alignment words until the aligners lock again, then the group rejoins at the next frame
    sensor[1].align_hold();
    repeat (120) @(posedge clk_core);
    sensor[1].align_release();
    check_partition(1, P_LINE_TIMEOUTS);
    check_partition(1, P_DROP_PARTIAL);
    check_partition(1, P_FLUSHES);
    check_partition(1, P_MISSING_LO);
    check_partition(1, P_MISSING_HI);
    check_partition(1, P_IRQ_STATUS);
    drain();
    check_status();
    if (isp.lines_seen != 3) fail($sformatf("%0d lines released around the line time-out, expected 3", isp.lines_seen));
  endtask

  // ---------------------------------------------------------------- buffer full

  // Stripe 1's lines carry numbers 500 ahead. Its first line is dropped against the other three's
  // 600 once it has ended its run or its next header has been taken, so it lacks 600, which they
  // drop as a lag. Each later line of stripe 1 does not follow its kept number and goes the same
  // way against the other three's line. Every line is lost on all four, each lag drop starts the
  // realignment time-out again, and no buffer fills.
  task automatic test_drop_full();
    logic [31:0] data;
    entry_t entry;
    power_on();
    for (int g = 0; g < GROUPS; g++) set_skew(g, 24 + 5 * g, 24);
    bring_up_plain();
    for (int g = 0; g < GROUPS; g++) write_reg(partition_address(g, P_IRQ_ENABLE), 32'h3F);
    write_reg(REG_IRQ_ENABLE, 32'hF01F);
    // Stripe 1's open lines are outvoted only at their own next header or run end, which the model
    // cannot place against its header timing
    model.realign_tolerated = 1'b1;
    push_all(idle_entry(12));
    for (int k = 0; k < 8; k++) begin
      for (int g = 0; g < GROUPS; g++) begin
        entry = line_entry((k == 0) ? 2'd1 : (k == 7) ? 2'd2 : 2'd0, 600 + k + ((g == 1) ? 500 : 0));
        sensor[g].push(entry);
      end
      push_all(idle_entry(6));
    end
    push_all(idle_entry(12));
    drain();
    check_status();
    for (int g = 0; g < GROUPS; g++) begin
      read_reg(partition_address(g, P_DROP_FULL), data);
      if (data != 0) fail($sformatf("DROP_FULL of stripe %0d is %0d", g, data));
    end
    read_reg(REG_LINES_MISMATCH, data);
    if (data != 32) fail($sformatf("LINES_MISMATCH is %0d, expected 32", data));
    read_reg(REG_LINES_TIMEOUT, data);
    if (data != 0) fail($sformatf("LINES_TIMEOUT is %0d, expected 0", data));
    if (isp.lines_seen != 0) fail($sformatf("%0d lines released, expected none", isp.lines_seen));
  endtask

  // Frames of two lines, 700 to 711, with one idle word between frames on group 0 and 36 on the
  // others, so group 0 leads by 210 cycles more from frame to frame. Releases come at most 480
  // cycles apart, so the realignment time-out never ends a line. In the fourth frame group 0 leads
  // by about 630 cycles: when the others complete line 706, stripe 0 holds 706, 707 and 708 and
  // writes 709. The release of 706 reads its SRAM for 252 cycles, so stripe 0's line 710 finds no
  // SRAM free and is dropped, with lb_lost. Once 709 has been released, stripe 0 has a lost place
  // there, which the others' 710 fills as a lag, and 711 leaves.
  task automatic test_buffer_full();
    logic [31:0] data;
    int numbers [$];
    power_on();
    for (int g = 0; g < GROUPS; g++) set_skew(g, 24 + 5 * g, 24);
    bring_up_plain();
    for (int g = 0; g < GROUPS; g++) write_reg(partition_address(g, P_IRQ_ENABLE), 32'h3F);
    write_reg(REG_IRQ_ENABLE, 32'hF000);
    clear_left();
    push_all(idle_entry(12));
    for (int k = 0; k < 6; k++) begin
      push_all(line_entry(2'd1, 700 + 2 * k));
      push_all(line_entry(2'd2, 701 + 2 * k));
      for (int g = 0; g < GROUPS; g++) sensor[g].push(idle_entry((g == 0) ? 1 : 36));
    end
    push_all(idle_entry(12));
    drain();
    check_status();

    numbers = '{700, 701, 702, 703, 704, 705, 706, 707, 708, 709, 711};
    expect_left(numbers, "group 0 leading");
    for (int g = 0; g < GROUPS; g++) begin
      read_reg(partition_address(g, P_DROP_FULL), data);
      if (data != ((g == 0) ? 1 : 0)) fail($sformatf("DROP_FULL of stripe %0d is %0d", g, data));
      read_reg(partition_address(g, P_IRQ_STATUS), data);
      if (data[PIRQ_FULL] != (g == 0)) fail($sformatf("IRQ_STATUS of stripe %0d is %h", g, data));
    end
    read_reg(REG_IRQ_STATUS, data);
    if (data[15:12] != 4'b0001) fail($sformatf("top IRQ_STATUS %h, expected partition 0 only", data));
    if (irq !== 1'b1) fail("irq low with a buffer-full drop pending");

    // The interrupt falls with the partition's bit
    write_reg(partition_address(0, P_IRQ_STATUS), 32'h1 << PIRQ_FULL);
    check_partition(0, P_IRQ_STATUS);
    check_reg(REG_IRQ_STATUS);
    check_irq();
    if (irq !== 1'b0) fail("irq high after the buffer-full drop was cleared");
  endtask

  // ---------------------------------------------------------------- core clock stopped

  // With clk_core held, APB transfers end with pslverr in their 128th access cycle. Once the clock
  // runs again, the late answers are dropped and transfers complete normally.
  task automatic test_core_stop();
    logic [31:0] data;
    bit error;
    power_on();
    write_reg(REG_TRAIN_CFG, 32'h1000_0A06);
    @(negedge clk_core);
    core_hold = 1'b1;
    u_apb.transfer(1'b0, REG_ID, 32'h0, data, error);
    if (!error || data != 0 || u_apb.last_cycles != 128)
      fail($sformatf("read with clk_core held: pslverr %0d, data %h, %0d access cycles", error, data, u_apb.last_cycles));
    u_apb.transfer(1'b1, REG_TRAIN_CFG, 32'h0800_0C05, data, error);
    if (!error || u_apb.last_cycles != 128)
      fail($sformatf("write with clk_core held: pslverr %0d, %0d access cycles", error, u_apb.last_cycles));
    u_apb.transfer(1'b0, partition_address(1, P_CTRL), 32'h0, data, error);
    if (!error || data != 0 || u_apb.last_cycles != 128)
      fail($sformatf("partition read with clk_core held: pslverr %0d, data %h, %0d access cycles", error, data, u_apb.last_cycles));
    core_hold = 1'b0;
    repeat (20) @(posedge clk_core);

    // The write may or may not have been carried out
    check_reg(REG_ID);
    read_reg(REG_TRAIN_CFG, data);
    if (data != 32'h1000_0A06 && data != 32'h0800_0C05) fail($sformatf("TRAIN_CFG %h after a write that timed out", data));
    model.train_cfg = data;
    check_partition(1, P_CTRL);
    write_reg(REG_IRQ_ENABLE, 32'h5);
    check_reg(REG_IRQ_ENABLE);
    check_status();
  endtask

  // ---------------------------------------------------------------- REPAIR write against the sequencer's

  localparam logic [13:0] APB_REPAIR = 14'h2923;
  localparam int RACE_GROUP = 0;

  // Tap loads on the pins, taken on falling edges, where the pins and core_cycle are settled:
  // every sweep load of the raced group, and the first and last centre load of group 3, which
  // the sequencer centres last
  longint sweep_loads [$];
  longint centre_first;
  longint centre_last;

  always @(negedge clk_core) begin
    if (tap_ctrl[RACE_GROUP][10] === 1'b1 && tap_ctrl[RACE_GROUP][9:5] === 5'd31) sweep_loads.push_back(core_cycle);
    if (tap_ctrl[GROUPS - 1][10] === 1'b1 && tap_ctrl[GROUPS - 1][9:5] === 5'd0) centre_first = core_cycle;
    if (tap_ctrl[GROUPS - 1][10] === 1'b1 && tap_ctrl[GROUPS - 1][9:5] === 5'(PHYSICAL_LANES - 1)) centre_last = core_cycle;
  end

  // A transfer started on the falling edge of cycle n goes out on the next rising edge
  task automatic write_at(longint n, int address, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    if (core_cycle >= n) fail($sformatf("write to %h asked for in cycle %0d, now %0d", address, n, core_cycle));
    while (core_cycle < n) @(negedge clk_core);
    apb_access(1'b1, address, data, rdata, error);
    if (error) fail($sformatf("write %h to %h ended with pslverr", data, address));
  endtask

  // How many cycles before a sweep load shows on the pins a TRAIN_CFG write must start to change
  // the SETTLE loaded with it. Each probe toggles SETTLE between 1 and 2 with a write started a
  // trial number of cycles ahead, and the length of the dwell that follows tells whether it was in
  // time; probes take every other dwell, so each starts from a known SETTLE.
  task automatic find_lead(output int lead);
    int base;
    int settle;
    int used;
    int low;
    int high;
    int ahead;
    int next;
    int k;
    wait (sweep_loads.size() >= 2);
    base = int'(sweep_loads[1] - sweep_loads[0]) - 1;
    settle = 1;
    low = 0;
    high = 64;
    k = 1;
    while (high - low > 1) begin
      ahead = (low + high) / 2;
      next = int'(sweep_loads[k]) + base + settle;
      write_at(next - ahead, REG_TRAIN_CFG, {16'd4096, 8'(3 - settle), 3'd0, 5'd6});
      wait (sweep_loads.size() >= k + 3);
      if (sweep_loads[k + 1] != next) fail($sformatf("sweep load in cycle %0d, expected %0d", sweep_loads[k + 1], next));
      used = int'(sweep_loads[k + 2] - sweep_loads[k + 1]) - base;
      if (used == 3 - settle) high = ahead;
      else if (used == settle) low = ahead;
      else fail($sformatf("dwell of %0d cycles after SETTLE %0d or %0d", used + base, settle, 3 - settle));
      settle = 3 - settle;
      k += 2;
    end
    lead = high;
    $display("repair_race: a TRAIN_CFG write starts %0d cycles before the sweep load it changes, dwells of %0d cycles plus SETTLE",
             lead, base);
  endtask

  // One training from a core reset, with an APB write to the raced group's REPAIR started side
  // cycles after the one that meets the sequencer's REPAIR write. The sequencer takes SETTLE in the
  // cycle it sends a sweep tap and starts its REPAIR write one cycle after the last centre tap,
  // while the bridge starts a partition request one cycle after it writes a top register. So the
  // two requests meet when the APB write starts lead - 2 cycles before the last centre load of
  // group 3 shows on the pins, and that load follows the group's first by 25 cycles.
  task automatic repair_trial(int side, inout int lead, output bit apb_stays);
    logic [31:0] data;
    logic [31:0] map;
    longint last;
    core_reset_pulse();
    repeat (6) @(posedge apb_pclk);
    sweep_loads.delete();
    centre_first = -1;
    centre_last = -1;
    write_reg(REG_TRAIN_CFG, {16'd4096, 8'd1, 3'd0, 5'd6});
    write_reg(REG_CTRL, 32'h1);
    if (lead < 0) find_lead(lead);
    wait (centre_first >= 0);
    last = centre_first + PHYSICAL_LANES - 1;
    write_at(last - lead + 2 + side, partition_address(RACE_GROUP, P_REPAIR), {18'd0, APB_REPAIR});
    wait_read(REG_TRAIN_STATUS, 32'h7, 32'h3, 100, "maps ready");
    if (centre_last != last) fail($sformatf("last centre load of group 3 in cycle %0d, expected %0d", centre_last, last));
    model.maps_ready();
    read_reg(REG_REPAIR_MAP + 4 * RACE_GROUP, map);
    read_reg(partition_address(RACE_GROUP, P_REPAIR), data);
    apb_stays = data[13:0] == APB_REPAIR;
    $display("repair_race: APB write %0d cycle(s) after the sequencer's, REPAIR %h, map %h", side, data, map);
    if (map[16] || map[13:0] == APB_REPAIR) fail($sformatf("map %h of group %0d does not tell the two writes apart", map, RACE_GROUP));
    if (data[13:0] != APB_REPAIR && data[13:0] != map[13:0]) fail($sformatf("REPAIR %h is neither the APB value nor the map %h", data, map));
  endtask

  // In scan mode every domain runs on clk_core, so a write started on a chosen cycle lands on a
  // cycle that stays the same from one training to the next. The APB write meets the sequencer's
  // in the first training, then comes one cycle earlier and one cycle later. Requests that meet
  // are carried out in the sequencer's order, so the APB value stays from the meeting cycle on.
  task automatic test_repair_race();
    int lead;
    bit apb_stays;
    scan_mode = 1'b1;
    power_on();
    send_mode(SEND_PRBS);
    lead = -1;
    repair_trial(0, lead, apb_stays);
    if (!apb_stays) fail("the sequencer's value stays after an APB write that met it");
    repair_trial(-1, lead, apb_stays);
    if (apb_stays) fail("the APB value stays after an APB write one cycle ahead of the sequencer's");
    repair_trial(1, lead, apb_stays);
    if (!apb_stays) fail("the sequencer's value stays after an APB write one cycle behind it");
    scan_mode = 1'b0;
  endtask

  // ---------------------------------------------------------------- phase drift

  // One group's forwarded clock runs slightly fast, so its phase against clk_core slips through
  // whole periods while two frames of back-to-back lines are received and checked
  task automatic test_drift();
    longint core_start;
    longint forwarded_start;
    longint slips;
    power_on();
    for (int g = 0; g < GROUPS; g++) set_skew(g, 24 + 5 * g, 36);
    bring_up_plain();
    write_reg(REG_IRQ_ENABLE, 32'hFF1F);
    core_start = core_cycle;
    forwarded_start = fwd_edges[DRIFT_GROUP];
    push_all(idle_entry(12));
    push_frame(100, 14);
    push_frame(114, 14);
    push_all(idle_entry(12));
    drain();
    slips = (fwd_edges[DRIFT_GROUP] - forwarded_start) - (core_cycle - core_start);
    $display("drift: group %0d slipped %0d periods against clk_core in %0d core cycles", DRIFT_GROUP, slips, core_cycle - core_start);
    if (slips < 5) fail($sformatf("group %0d slipped only %0d periods", DRIFT_GROUP, slips));
    if (isp.lines_seen != 28) fail($sformatf("%0d lines released, expected 28", isp.lines_seen));
    check_status();
  endtask

  // ---------------------------------------------------------------- reset in scan mode

  // Every domain runs on clk_core and the reset pin acts on every flop directly. Run with
  // +fwd_step_ns=0, so the sensor changes its bits away from the capturing edge.
  task automatic test_scan_reset();
    scan_mode = 1'b1;
    power_on();

    // Aligners of every lane lock, then hold while the lanes send idle words
    send_mode(SEND_ALIGN);
    repeat (80) @(posedge clk_core);
    send_mode(SEND_IDLE);
    repeat (40) @(posedge clk_core);
    for (int g = 0; g < GROUPS; g++) begin
      if (model.locked[g][0] !== 1'b1) fail($sformatf("group %0d: model lane 0 not locked", g));
      check_partition(g, P_LOCKED_LO);
      check_partition(g, P_LOCKED_HI);
    end

    // The core reset clears the lock of every lane in every domain
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (10) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (10) @(posedge clk_core);
    for (int g = 0; g < GROUPS; g++) begin
      check_partition(g, P_CTRL);
      check_partition(g, P_LOCKED_LO);
      check_partition(g, P_LOCKED_HI);
      check_partition(g, P_ALIGN + 5 * g);
    end
    check_status();
  endtask

  // ---------------------------------------------------------------- aligner restart inside a line

  // In scan mode every domain runs on clk_core, so a register write lands on a cycle the bench
  // chooses. ALIGN_RESTART goes to every group inside a line, in six trials each one cycle later
  // against the word boundaries, so that once it comes in the cycle in which the lanes deliver a
  // word. Every lane has the same delay and stops with the others, so at the line time-out all 24
  // logical lanes have no word, whichever cycle the restart came in.
  task automatic test_scan_restart();
    scan_mode = 1'b1;
    power_on();

    // Lanes lock on alignment words and the datapath resets are released
    send_mode(SEND_ALIGN);
    repeat (60) @(posedge clk_core);
    for (int g = 0; g < GROUPS; g++) write_reg(partition_address(g, P_CTRL), 32'h0);

    // Mission words wait out the model's margin after the last release. Without the wait the first
    // start code came exactly at that limit, and whether the model saw it inside depended on the
    // order of the core and forwarded edges of one time step, which differs between simulators.
    repeat (model.margin) @(posedge clk_core);
    send_mode(SEND_MISSION);

    for (int trial = 0; trial < 6; trial++) begin
      push_all(idle_entry(2));
      push_all(line_entry(2'd1, 20 + trial));
      wait_line_word(0, 20 + trial, 6);

      // Stepping on falling edges keeps the call clear of the rising edge that starts the transfer
      repeat (trial + 1) @(negedge clk_core);
      for (int g = 0; g < GROUPS; g++) write_reg(partition_address(g, P_CTRL), 32'h2);
      repeat (LINE_TIMEOUT_CYCLES + 8) @(posedge clk_core);
      for (int g = 0; g < GROUPS; g++) begin
        check_partition(g, P_MISSING_LO);
        check_partition(g, P_MISSING_HI);
      end

      // The rest of the line is not sent, and alignment words lock the lanes again
      for (int g = 0; g < GROUPS; g++) begin
        sensor[g].abandon();
        sensor[g].align_hold();
      end
      repeat (48) @(posedge clk_core);
      for (int g = 0; g < GROUPS; g++) sensor[g].align_release();
    end
    for (int g = 0; g < GROUPS; g++) check_partition(g, P_LINE_TIMEOUTS);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":     test_workload();
      "train_repair": test_train_repair();
      "skew":         test_skew();
      "reset_bridge": test_reset_bridge();
      "reset_dp":     test_reset_dp();
      "fail_slip":    test_fail_slip();
      "header":       test_header();
      "lagging":      test_lagging();
      "apb_walk":     test_apb_walk();
      "retrain":      test_retrain();
      "false_lock":   test_false_lock();
      "clock_stop":   test_clock_stop();
      "stop_blip":    test_stop_blip();
      "dead_clock":   test_dead_clock();
      "scan_reset":   test_scan_reset();
      "scan_restart": test_scan_restart();
      "drift":        test_drift();
      "repair_race":  test_repair_race();
      "stop_in_reset": test_stop_in_reset();
      "sweep_stop_first":  sweep_stop(1, 0);
      "sweep_stop_middle": sweep_stop(2, TAPS / 2);
      "sweep_stop_last":   sweep_stop(3, TAPS - 1);
      "lane_stop":    test_lane_stop();
      "drop_full":    test_drop_full();
      "stale_lines":  test_stale_lines();
      "stale_packed": test_stale_packed();
      "buffer_full":  test_buffer_full();
      "header_ahead": test_header_ahead();
      "header_behind": test_header_behind();
      "skew_header":  test_skew_header();
      "header_two_high": test_header_two_high();
      "header_one_high": test_header_one_high();
      "skew_three_high": test_skew_three_high();
      "late_lost_line": test_late_lost_line();
      "late_first_line": test_late_first_line();
      "skew_frame_start": test_skew_frame_start();
      "early_lost_line": test_early_lost_line();
      "realign_late_frame_end": test_realign_late_frame_end();
      "realign_wrong_then_lost": test_realign_wrong_then_lost();
      "realign_lost_then_wrong": test_realign_lost_then_wrong();
      "realign_late_frame_start": test_realign_late_frame_start();
      "realign_early_lost_before_restart": test_realign_early_lost_before_restart();
      "realign_start_pair": test_realign_start_pair();
      "realign_vanished_line": test_realign_vanished_line();
      "realign_fault_sweep": test_realign_fault_sweep();
      "realign_restart_place": test_realign_restart_place();
      "realign_first_line_lost": test_realign_first_line_lost();
      "core_stop":    test_core_stop();
      "hosted":       wait (hosted_done);
      default:        fail($sformatf("no test named %s", name));
    endcase
  endtask

  // Fresh models for each test of a run
  function void new_bench();
    started = 1'b0;
    model = new(SKEW_WORDS);
    model.verbose = $test$plusargs("verbose");
    isp = new(model, seed);
    for (int g = 0; g < GROUPS; g++) begin
      sensor[g] = new(g, seed);
      phy[g] = new(g);
      phy_hold[g] = 1'b0;
    end
    core_hold = 1'b0;
    clear_left();
    false_group.delete();
    false_lane.delete();
    false_shift.delete();
    false_offset.delete();
  endfunction

  // A run holds one test or several, as +test=header,lagging
  function void split_tests(string list, ref string names [$]);
    int from;
    from = 0;
    for (int k = 0; k <= list.len(); k++) begin
      if (k == list.len() || list[k] == ",") begin
        if (k > from) names.push_back(list.substr(from, k - 1));
        from = k + 1;
      end
    end
  endfunction

  function bit listed_test(string names [$], string name);
    foreach (names[k]) if (names[k] == name) return 1'b1;
    return 1'b0;
  endfunction

  // Seeded phases: an offset anywhere in the period, and each group on its own quarter of the
  // period after it, in an order drawn from the seed. The four clocks then share four edge times,
  // against eight for independent phases, which halves the simulation time of these runs.
  function real seeded_phase_ns(int g);
    int slot [GROUPS];
    int pick;
    int swap;
    for (int k = 0; k < GROUPS; k++) slot[k] = k;
    for (int k = GROUPS - 1; k > 0; k--) begin
      pick = pixel_value(seed, GROUPS + 1 + k, 0, 0) % (k + 1);
      swap = slot[k];
      slot[k] = slot[pick];
      slot[pick] = swap;
    end
    return real'(pixel_value(seed, GROUPS, 0, 0)) / 4096.0 * FORWARDED_NS + slot[g] * FORWARDED_NS / 4.0;
  endfunction

  function void set_clocks(string names [$]);
    real first_edge;
    real step;
    bit fixed;
    bit seeded;
    fixed = 1'b1;
    if (!$value$plusargs("fwd_first_ns=%f", first_edge)) first_edge = 0.0;
    else fixed = 1'b0;
    if (!$value$plusargs("fwd_step_ns=%f", step)) step = core_ns / 2.0;
    else fixed = 1'b0;
    seeded = fixed && (listed_test(names, "workload") || listed_test(names, "skew") || listed_test(names, "reset_bridge")
                       || listed_test(names, "reset_dp") || listed_test(names, "drift"));
    for (int g = 0; g < GROUPS; g++) begin
      fwd_offset_ns[g] = seeded ? seeded_phase_ns(g) : first_edge + step * g;
      fwd_period_ns[g] = FORWARDED_NS;
    end
    if (listed_test(names, "drift")) fwd_period_ns[DRIFT_GROUP] = FORWARDED_NS * (1.0 - DRIFT);
    $display("forwarded clocks: first edges %0.3f %0.3f %0.3f %0.3f ns, periods %0.5f %0.5f %0.5f %0.5f ns",
             fwd_offset_ns[0], fwd_offset_ns[1], fwd_offset_ns[2], fwd_offset_ns[3],
             fwd_period_ns[0], fwd_period_ns[1], fwd_period_ns[2], fwd_period_ns[3]);
    clocks_set = 1'b1;
  endfunction

  initial begin
    string names [$];
    errors = 0;
    started = 1'b0;
    scan_mode = 1'b0;
    core_cycle = 0;
    rst_core_n = 1'b1;
    apb_presetn = 1'b1;
    hosted_done = 1'b0;
    if (HOSTED) test = "hosted";
    else if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    split_tests(test, names);
    if (names.size() == 0) fail("no test given");
    new_bench();
    wait (unit_ns > 0.0);
    set_clocks(names);
    foreach (names[k]) begin
      if (k > 0) new_bench();
      run_test(names[k]);
      end_test(names[k]);
    end
    finish_run();
  end

endmodule
