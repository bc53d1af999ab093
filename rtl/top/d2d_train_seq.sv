// Training sequencer and pass-map SRAM.
// The sweep loads each tap on every lane of every group, runs one PRBS check window and stores
// the pass vectors at word 4t+G. A group whose window does not end in time is failed there, and
// the sweep goes on without it. Centering then tracks the widest passing run of all 26 lanes of
// a group at once, loads each lane's center tap, stores the result at word 128+32G+p and writes
// the repair maps. After CONFIRM the aligners are restarted and polled until every lane in use
// is locked or LOCK_TIMEOUT passes, and the datapath resets of all good groups clear together.
module d2d_train_seq (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             train_start,
  input  logic             confirm,
  input  logic [4:0]       min_width,
  input  logic [7:0]       settle,
  input  logic [15:0]      lock_timeout,
  output logic [2:0]       phase,
  output logic [3:0]       group_failed,
  output logic [3:0]       group_running,
  output logic [3:0][21:0] repair_map,
  output logic             maps_ready_event,
  output logic             group_failed_event,
  output logic             complete_event,

  output logic [3:0][10:0] trn_tap_cmd,
  output logic             trn_check,
  input  logic [3:0][25:0] trn_pass,
  input  logic [3:0]       trn_done,

  output logic             cfg_start,
  output logic [3:0]       cfg_mask,
  output logic             cfg_write,
  output logic [7:0]       cfg_addr,
  output logic [3:0][15:0] cfg_wdata,
  input  logic             cfg_done,
  input  logic [3:0][15:0] cfg_rdata,

  output logic             sram_owned,
  input  logic             apb_sram_enable,
  input  logic             apb_sram_write,
  input  logic [7:0]       apb_sram_address,
  input  logic [31:0]      apb_sram_wdata,
  output logic [31:0]      sram_rdata
);

  localparam logic [2:0] PHASE_IDLE     = 3'd0;
  localparam logic [2:0] PHASE_SWEEP    = 3'd1;
  localparam logic [2:0] PHASE_CENTER   = 3'd2;
  localparam logic [2:0] PHASE_CONFIRM  = 3'd3;
  localparam logic [2:0] PHASE_ALIGN    = 3'd4;
  localparam logic [2:0] PHASE_DONE     = 3'd5;

  localparam logic [7:0] REG_CTRL       = 8'h00;
  localparam logic [7:0] REG_REPAIR     = 8'h02;
  localparam logic [7:0] REG_LOCKED_LO  = 8'h03;
  localparam logic [7:0] REG_LOCKED_HI  = 8'h04;

  // A check window takes 128 forwarded cycles and about 12 more to cross both ways
  localparam logic [15:0] CHECK_TIMEOUT = 16'd255;

  localparam logic [15:0] CTRL_DP_RESET      = 16'h0001;
  localparam logic [15:0] CTRL_ALIGN_RESTART = 16'h0002;

  typedef enum logic [4:0] {
    IDLE,
    RESET_GROUPS,
    RESET_WAIT,
    SWEEP_TAP,
    SWEEP_SETTLE,
    SWEEP_CHECK,
    SWEEP_STORE,
    CENTER_CLEAR,
    CENTER_READ,
    CENTER_DRAIN,
    CENTER_EMIT,
    CENTER_LAST,
    REPAIR_WRITE,
    REPAIR_WAIT,
    CONFIRM_WAIT,
    MAP_READ,
    MAP_WAIT,
    RESTART,
    RESTART_WAIT,
    POLL_LOW,
    POLL_LOW_WAIT,
    POLL_HIGH,
    POLL_HIGH_WAIT,
    RELEASE,
    RELEASE_WAIT
  } step_t;

  step_t            step;
  logic [4:0]       tap;
  logic [1:0]       group;
  logic [4:0]       lane;
  logic [7:0]       settle_count;
  logic [3:0]       done_seen;
  logic [15:0]      lock_timer;

  logic [3:0][25:0] pass_q;
  logic [3:0]       done_q;
  logic [3:0][25:0] pass_queue;

  logic             seq_enable;
  logic             seq_write;
  logic [7:0]       seq_address;
  logic [31:0]      seq_wdata;
  logic             sram_enable;
  logic             sram_write;
  logic [7:0]       sram_address;
  logic [31:0]      sram_wdata;
  logic [31:0]      sram_read_data;

  logic             read_stage1;
  logic [4:0]       read_tap1;
  logic             read_stage2;
  logic [4:0]       read_tap2;

  logic [25:0][5:0] run_length;
  logic [25:0][4:0] run_start;
  logic [25:0][5:0] best_width;
  logic [25:0][4:0] best_start;
  logic [31:0][5:0] width_read;
  logic [31:0][4:0] start_read;
  logic             tracker_clear;

  logic             result_valid;
  logic [4:0]       result_lane;
  logic [4:0]       result_center;
  logic [4:0]       result_start;
  logic [5:0]       result_width;
  logic             result_failed;

  logic [3:0][4:0]  fail_count;
  logic [3:0][4:0]  lane_a;
  logic [3:0]       lane_a_valid;
  logic [3:0][4:0]  lane_b;
  logic [3:0]       lane_b_valid;
  logic [3:0]       centering_failed;

  logic [3:0][25:0] lanes_in_use;
  logic [3:0][15:0] locked_low;
  logic [3:0]       group_locked;
  logic [3:0]       good_groups;
  logic [3:0]       poll_groups;
  logic [3:0]       locked_now;

  // Lanes carrying a logical lane under a repair map: the first 24 lanes not in the map
  function automatic logic [25:0] use_mask(input logic a_valid, input logic [4:0] a,
                                           input logic b_valid, input logic [4:0] b);
    logic        a_failed;
    logic        b_failed;
    logic [25:0] failed;
    logic [25:0] in_use;
    a_failed = a_valid && a < 5'd26;
    b_failed = b_valid && b < 5'd26;
    for (int p = 0; p < 26; p++) begin
      failed[p] = (a_failed && a == 5'(p)) || (b_failed && b == 5'(p));
    end
    in_use = ~failed;
    if (!a_failed && !b_failed) begin
      in_use[25:24] = 2'b00;
    end else if (!(a_failed && b_failed && a != b)) begin
      if (failed[25]) begin
        in_use[24] = 1'b0;
      end else begin
        in_use[25] = 1'b0;
      end
    end
    return in_use;
  endfunction

  // Partition status registered at the top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_q <= '0;
      done_q <= '0;
    end else begin
      pass_q <= trn_pass;
      done_q <= trn_done;
    end
  end

  // Pass vectors of one tap, followed during the check and shifted out to the SRAM a
  // group a cycle. This keeps the long wires from the partitions' status registers and
  // the group select off the SRAM write data register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_queue <= '0;
    end else if (step == SWEEP_CHECK) begin
      pass_queue <= pass_q;
    end else if (step == SWEEP_STORE) begin
      pass_queue <= {26'd0, pass_queue[3:1]};
    end
  end

  // Pass-map SRAM, read data registered at once
  assign sram_owned   = phase != PHASE_IDLE && phase != PHASE_DONE;
  assign sram_enable  = sram_owned ? seq_enable  : apb_sram_enable;
  assign sram_write   = sram_owned ? seq_write   : apb_sram_write;
  assign sram_address = sram_owned ? seq_address : apb_sram_address;
  assign sram_wdata   = sram_owned ? seq_wdata   : apb_sram_wdata;

  d2d_sram_256x32 u_pass_map (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_wdata),
    .read_data  (sram_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_rdata <= '0;
    end else begin
      sram_rdata <= sram_read_data;
    end
  end

  // Run trackers, one a lane, fed from the registered read data
  assign tracker_clear = step == CENTER_CLEAR;

  for (genvar p = 0; p < 26; p++) begin : g_tracker
    logic [5:0] length_next;
    logic [4:0] start_next;

    assign length_next = run_length[p] + 6'd1;
    assign start_next  = (run_length[p] == 6'd0) ? read_tap2 : run_start[p];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        run_length[p] <= '0;
        run_start[p]  <= '0;
        best_width[p] <= '0;
        best_start[p] <= '0;
      end else if (tracker_clear) begin
        run_length[p] <= '0;
        run_start[p]  <= '0;
        best_width[p] <= '0;
        best_start[p] <= '0;
      end else if (read_stage2) begin
        if (sram_rdata[p]) begin
          run_length[p] <= length_next;
          run_start[p]  <= start_next;
          // Strictly wider only, so the lowest run wins a tie
          if (length_next > best_width[p]) begin
            best_width[p] <= length_next;
            best_start[p] <= start_next;
          end
        end else begin
          run_length[p] <= '0;
        end
      end
    end
  end

  // Result tables padded to the full 5-bit lane index, so no index falls outside them
  assign width_read = {36'd0, best_width};
  assign start_read = {30'd0, best_start};

  assign centering_failed = {fail_count[3] > 5'd2, fail_count[2] > 5'd2,
                             fail_count[1] > 5'd2, fail_count[0] > 5'd2};
  assign good_groups      = ~group_failed;
  assign poll_groups      = good_groups & ~group_locked;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      locked_now[g] = (({cfg_rdata[g][9:0], locked_low[g]} & lanes_in_use[g]) == lanes_in_use[g]);
    end
  end

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step               <= IDLE;
      phase              <= PHASE_IDLE;
      tap                <= '0;
      group              <= '0;
      lane               <= '0;
      settle_count       <= '0;
      done_seen          <= '0;
      lock_timer         <= '0;
      group_failed       <= '0;
      group_running      <= '0;
      maps_ready_event   <= 1'b0;
      group_failed_event <= 1'b0;
      complete_event     <= 1'b0;
      trn_tap_cmd        <= '0;
      trn_check          <= 1'b0;
      cfg_start          <= 1'b0;
      cfg_mask           <= '0;
      cfg_write          <= 1'b0;
      cfg_addr           <= '0;
      cfg_wdata          <= '0;
      seq_enable         <= 1'b0;
      seq_write          <= 1'b0;
      seq_address        <= '0;
      seq_wdata          <= '0;
      read_stage1        <= 1'b0;
      read_tap1          <= '0;
      read_stage2        <= 1'b0;
      read_tap2          <= '0;
      result_valid       <= 1'b0;
      result_lane        <= '0;
      result_center      <= '0;
      result_start       <= '0;
      result_width       <= '0;
      result_failed      <= 1'b0;
      fail_count         <= '0;
      lane_a             <= '0;
      lane_a_valid       <= '0;
      lane_b             <= '0;
      lane_b_valid       <= '0;
      lanes_in_use       <= '0;
      locked_low         <= '0;
      group_locked       <= '0;
    end else begin
      maps_ready_event   <= 1'b0;
      group_failed_event <= 1'b0;
      complete_event     <= 1'b0;
      trn_check          <= 1'b0;
      cfg_start          <= 1'b0;
      seq_enable         <= 1'b0;
      result_valid       <= 1'b0;
      for (int g = 0; g < 4; g++) begin
        trn_tap_cmd[g][10] <= 1'b0;
      end

      // Read pipeline: address register, SRAM, read data register
      read_stage1 <= seq_enable & ~seq_write & (step == CENTER_READ || step == CENTER_DRAIN);
      read_tap1   <= seq_address[6:2];
      read_stage2 <= read_stage1;
      read_tap2   <= read_tap1;

      if (lock_timer != 16'hFFFF) begin
        lock_timer <= lock_timer + 16'd1;
      end

      // Center tap load and result word of one lane
      if (result_valid) begin
        trn_tap_cmd[group] <= {1'b1, result_lane, result_center};
        seq_enable         <= 1'b1;
        seq_write          <= 1'b1;
        seq_address        <= {1'b1, group, result_lane};
        seq_wdata          <= {15'd0, result_failed, result_width, result_start, result_center};
        if (result_failed) begin
          fail_count[group] <= fail_count[group] + 5'd1;
          if (fail_count[group] == 5'd0) begin
            lane_a[group]       <= result_lane;
            lane_a_valid[group] <= 1'b1;
          end else if (fail_count[group] == 5'd1) begin
            lane_b[group]       <= result_lane;
            lane_b_valid[group] <= 1'b1;
          end
        end
      end

      case (step)
        IDLE: begin
          if (train_start) begin
            step          <= RESET_GROUPS;
            phase         <= PHASE_SWEEP;
            group_failed  <= '0;
            group_running <= '0;
            fail_count    <= '0;
            lane_a        <= '0;
            lane_a_valid  <= '0;
            lane_b        <= '0;
            lane_b_valid  <= '0;
            group_locked  <= '0;
          end
        end

        // Sweep
        RESET_GROUPS: begin
          cfg_start <= 1'b1;
          cfg_mask  <= 4'b1111;
          cfg_write <= 1'b1;
          cfg_addr  <= REG_CTRL;
          cfg_wdata <= {4{CTRL_DP_RESET}};
          step      <= RESET_WAIT;
        end
        RESET_WAIT: begin
          if (cfg_done) begin
            tap  <= '0;
            step <= SWEEP_TAP;
          end
        end
        SWEEP_TAP: begin
          for (int g = 0; g < 4; g++) begin
            trn_tap_cmd[g] <= {1'b1, 5'd31, tap};
          end
          settle_count <= settle;
          step         <= SWEEP_SETTLE;
        end
        SWEEP_SETTLE: begin
          if (settle_count == 8'd0) begin
            trn_check  <= 1'b1;
            done_seen  <= '0;
            lock_timer <= '0;
            step       <= SWEEP_CHECK;
          end else begin
            settle_count <= settle_count - 8'd1;
          end
        end
        // The lock timer, idle in the sweep, bounds the wait, so a stopped forwarded clock
        // fails its group instead of holding the sequencer.
        SWEEP_CHECK: begin
          done_seen <= done_seen | done_q;
          if ((done_seen | done_q | group_failed) == 4'b1111) begin
            group <= '0;
            step  <= SWEEP_STORE;
          end else if (lock_timer == CHECK_TIMEOUT) begin
            group_failed <= group_failed | ~(done_seen | done_q);
            group        <= '0;
            step         <= SWEEP_STORE;
          end
        end
        SWEEP_STORE: begin
          seq_enable  <= 1'b1;
          seq_write   <= 1'b1;
          seq_address <= {1'b0, tap, group};
          seq_wdata   <= group_failed[group] ? 32'd0 : {6'd0, pass_queue[0]};
          group       <= group + 2'd1;
          if (group == 2'd3) begin
            tap <= tap + 5'd1;
            if (tap == 5'd31) begin
              phase <= PHASE_CENTER;
              step  <= CENTER_CLEAR;
            end else begin
              step <= SWEEP_TAP;
            end
          end
        end

        // Centering, one group at a time
        CENTER_CLEAR: begin
          tap  <= '0;
          step <= CENTER_READ;
        end
        CENTER_READ: begin
          seq_enable  <= 1'b1;
          seq_write   <= 1'b0;
          seq_address <= {1'b0, tap, group};
          tap         <= tap + 5'd1;
          if (tap == 5'd31) begin
            step <= CENTER_DRAIN;
          end
        end
        CENTER_DRAIN: begin
          if (read_stage2 && read_tap2 == 5'd31) begin
            lane <= '0;
            step <= CENTER_EMIT;
          end
        end
        CENTER_EMIT: begin
          result_valid  <= 1'b1;
          result_lane   <= lane;
          result_center <= start_read[lane] + width_read[lane][5:1];
          result_start  <= start_read[lane];
          result_width  <= width_read[lane];
          result_failed <= width_read[lane] < {1'b0, min_width};
          lane          <= lane + 5'd1;
          if (lane == 5'd25) begin
            step <= CENTER_LAST;
          end
        end
        CENTER_LAST: begin
          group <= group + 2'd1;
          if (group == 2'd3) begin
            step <= REPAIR_WRITE;
          end else begin
            step <= CENTER_CLEAR;
          end
        end

        // Repair maps
        REPAIR_WRITE: begin
          group_failed <= group_failed | centering_failed;
          cfg_start    <= 1'b1;
          cfg_mask     <= ~(group_failed | centering_failed);
          cfg_write    <= 1'b1;
          cfg_addr     <= REG_REPAIR;
          for (int g = 0; g < 4; g++) begin
            cfg_wdata[g] <= {2'b00, lane_b_valid[g], lane_b[g], 2'b00, lane_a_valid[g], lane_a[g]};
          end
          step <= REPAIR_WAIT;
        end
        REPAIR_WAIT: begin
          if (cfg_done) begin
            phase              <= PHASE_CONFIRM;
            maps_ready_event   <= 1'b1;
            group_failed_event <= |group_failed;
            step               <= CONFIRM_WAIT;
          end
        end
        CONFIRM_WAIT: begin
          if (confirm) begin
            phase <= PHASE_ALIGN;
            step  <= MAP_READ;
          end
        end

        // Word alignment restart and lock
        MAP_READ: begin
          cfg_start <= 1'b1;
          cfg_mask  <= 4'b1111;
          cfg_write <= 1'b0;
          cfg_addr  <= REG_REPAIR;
          step      <= MAP_WAIT;
        end
        MAP_WAIT: begin
          if (cfg_done) begin
            for (int g = 0; g < 4; g++) begin
              lanes_in_use[g] <= use_mask(cfg_rdata[g][5], cfg_rdata[g][4:0],
                                         cfg_rdata[g][13], cfg_rdata[g][12:8]);
            end
            step <= RESTART;
          end
        end
        RESTART: begin
          cfg_start <= 1'b1;
          cfg_mask  <= 4'b1111;
          cfg_write <= 1'b1;
          cfg_addr  <= REG_CTRL;
          cfg_wdata <= {4{CTRL_DP_RESET | CTRL_ALIGN_RESTART}};
          step      <= RESTART_WAIT;
        end
        RESTART_WAIT: begin
          if (cfg_done) begin
            lock_timer <= '0;
            step       <= POLL_LOW;
          end
        end
        POLL_LOW: begin
          cfg_start <= 1'b1;
          cfg_mask  <= poll_groups;
          cfg_write <= 1'b0;
          cfg_addr  <= REG_LOCKED_LO;
          step      <= POLL_LOW_WAIT;
        end
        POLL_LOW_WAIT: begin
          if (cfg_done) begin
            for (int g = 0; g < 4; g++) begin
              locked_low[g] <= cfg_rdata[g];
            end
            step <= POLL_HIGH;
          end
        end
        POLL_HIGH: begin
          cfg_start <= 1'b1;
          cfg_mask  <= poll_groups;
          cfg_write <= 1'b0;
          cfg_addr  <= REG_LOCKED_HI;
          step      <= POLL_HIGH_WAIT;
        end
        POLL_HIGH_WAIT: begin
          if (cfg_done) begin
            group_locked <= group_locked | (poll_groups & locked_now);
            if ((poll_groups & ~locked_now) == 4'b0000) begin
              step <= RELEASE;
            end else if (lock_timer >= lock_timeout) begin
              group_failed       <= group_failed | (poll_groups & ~locked_now);
              group_failed_event <= 1'b1;
              step               <= RELEASE;
            end else begin
              step <= POLL_LOW;
            end
          end
        end
        RELEASE: begin
          cfg_start <= 1'b1;
          cfg_mask  <= good_groups;
          cfg_write <= 1'b1;
          cfg_addr  <= REG_CTRL;
          cfg_wdata <= '0;
          step      <= RELEASE_WAIT;
        end
        RELEASE_WAIT: begin
          if (cfg_done) begin
            group_running  <= good_groups;
            phase          <= PHASE_DONE;
            complete_event <= 1'b1;
            step           <= IDLE;
          end
        end

        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      repair_map[g] = {fail_count[g], group_failed[g], 2'b00, lane_b_valid[g], lane_b[g],
                       2'b00, lane_a_valid[g], lane_a[g]};
    end
  end

endmodule
