// Partition register block on the cfg bus
//
// A request is registered at the port, taken into the request registers in the next
// cycle and carried out in the one after. Core-domain registers answer at once. Lane status lives in the forwarded domain and is read
// through a toggle handshake: the request address stays in its port register, the
// forwarded side registers the selected value and toggles an acknowledge back, and
// the core side then takes that value, which no longer changes. A read that the forwarded
// side does not answer in time ends with 0, and its late acknowledge is awaited before
// the next forwarded read is sent, so that it can never answer that one.
module d2d_stripe_regs (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          cfg_sel,
  input  logic          cfg_write,
  input  logic [7:0]    cfg_addr,
  input  logic [15:0]   cfg_wdata,
  output logic [15:0]   cfg_rdata,
  output logic          cfg_ready,
  output logic          cfg_irq,
  output logic          dp_reset_request,
  input  logic          dp_reset_in_effect,
  output logic [13:0]   repair_map,
  input  logic [4:0]    sweep_tap,
  input  logic          aligner_holding,
  input  logic          clock_stopped,
  input  logic          event_clock_stop,
  input  logic          event_drop_partial,
  input  logic          event_line_written,
  input  logic          event_drop_full,
  input  logic          event_drop_header,
  input  logic          event_flush,
  input  logic          event_line_timeout,
  input  logic [23:0]   flush_missing,
  input  logic          event_drop_release,
  input  logic [23:0]   event_lost_lock,
  input  logic          clk_fwd,
  input  logic          rst_fwd_n,
  input  logic [207:0]  prbs_errors,
  input  logic [389:0]  eye,
  input  logic [103:0]  align_offset,
  input  logic [25:0]   align_locked,
  output logic          align_restart,
  output logic          count_clear_fwd
);

  localparam logic [7:0] AddrCtrl        = 8'h00;
  localparam logic [7:0] AddrStatus      = 8'h01;
  localparam logic [7:0] AddrRepair      = 8'h02;
  localparam logic [7:0] AddrLockedLow   = 8'h03;
  localparam logic [7:0] AddrLockedHigh  = 8'h04;
  localparam logic [7:0] AddrLostLow     = 8'h05;
  localparam logic [7:0] AddrLostHigh    = 8'h06;
  localparam logic [7:0] AddrMissingLow  = 8'h07;
  localparam logic [7:0] AddrMissingHigh = 8'h08;
  localparam logic [7:0] AddrLines       = 8'h09;
  localparam logic [7:0] AddrDropFull    = 8'h0A;
  localparam logic [7:0] AddrDropHeader  = 8'h0B;
  localparam logic [7:0] AddrFlushes     = 8'h0C;
  localparam logic [7:0] AddrDropRelease = 8'h0D;
  localparam logic [7:0] AddrIrqStatus   = 8'h0E;
  localparam logic [7:0] AddrIrqEnable   = 8'h0F;
  localparam logic [7:0] AddrSweepTap    = 8'h10;
  localparam logic [7:0] AddrClockStops  = 8'h11;
  localparam logic [7:0] AddrTimeouts    = 8'h12;
  localparam logic [7:0] AddrDropPartial = 8'h13;

  // Cycles a forwarded read may take, the wait for an earlier late acknowledge included
  localparam logic [5:0] ReadTimeout = 6'd47;

  // port registers
  // These take the cfg inputs with no gate in front, as every partition input must.
  // The request registers behind them hold the address during a lane status read.
  logic        port_sel;
  logic        port_write;
  logic [7:0]  port_addr;
  logic [15:0] port_wdata;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      port_sel   <= 1'b0;
      port_write <= 1'b0;
      port_addr  <= 8'd0;
      port_wdata <= 16'd0;
    end else begin
      port_sel   <= cfg_sel;
      port_write <= cfg_write;
      port_addr  <= cfg_addr;
      port_wdata <= cfg_wdata;
    end
  end

  // request registers
  logic        request;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [15:0] request_wdata;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request       <= 1'b0;
      request_write <= 1'b0;
      request_addr  <= 8'd0;
      request_wdata <= 16'd0;
    end else begin
      request <= port_sel;
      if (port_sel) begin
        request_write <= port_write;
        request_addr  <= port_addr;
        request_wdata <= port_wdata;
      end
    end
  end

  // decode
  logic write_access;
  logic write_ctrl;
  logic write_repair;
  logic write_lost_low;
  logic write_lost_high;
  logic write_irq_status;
  logic write_irq_enable;
  logic count_clear;
  logic lane_address;
  logic fwd_address;
  logic fwd_read_start;

  assign write_access     = request && request_write;
  assign write_ctrl       = write_access && (request_addr == AddrCtrl);
  assign write_repair     = write_access && (request_addr == AddrRepair);
  assign write_lost_low   = write_access && (request_addr == AddrLostLow);
  assign write_lost_high  = write_access && (request_addr == AddrLostHigh);
  assign write_irq_status = write_access && (request_addr == AddrIrqStatus);
  assign write_irq_enable = write_access && (request_addr == AddrIrqEnable);
  assign count_clear      = write_ctrl && request_wdata[2];

  // PRBS_ERRORS, EYE and ALIGN of lanes 0 to 25, plus LOCKED_LO and LOCKED_HI
  assign lane_address   = !request_addr[7] && (request_addr[6:5] != 2'b00) && (request_addr[4:0] < 5'd26);
  assign fwd_address    = lane_address || (request_addr == AddrLockedLow) || (request_addr == AddrLockedHigh);
  assign fwd_read_start = request && !request_write && fwd_address;

  // control
  logic align_restart_toggle;
  logic count_clear_toggle;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dp_reset_request     <= 1'b1;
      align_restart_toggle <= 1'b0;
      count_clear_toggle   <= 1'b0;
    end else if (write_ctrl) begin
      dp_reset_request <= request_wdata[0];
      if (request_wdata[1]) begin
        align_restart_toggle <= !align_restart_toggle;
      end
      if (request_wdata[2]) begin
        count_clear_toggle <= !count_clear_toggle;
      end
    end
  end

  // repair map, written only while the datapath reset holds both domains
  logic [4:0] repair_lane_a;
  logic       repair_valid_a;
  logic [4:0] repair_lane_b;
  logic       repair_valid_b;
  logic       repair_refused;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      repair_lane_a  <= 5'd0;
      repair_valid_a <= 1'b0;
      repair_lane_b  <= 5'd0;
      repair_valid_b <= 1'b0;
      repair_refused <= 1'b0;
    end else begin
      if (write_repair && dp_reset_in_effect) begin
        repair_lane_a  <= request_wdata[4:0];
        repair_valid_a <= request_wdata[5];
        repair_lane_b  <= request_wdata[12:8];
        repair_valid_b <= request_wdata[13];
      end
      if (write_repair && !dp_reset_in_effect) begin
        repair_refused <= 1'b1;
      end else if (count_clear) begin
        repair_refused <= 1'b0;
      end
    end
  end

  assign repair_map = {repair_valid_b, repair_lane_b, 2'b00, repair_valid_a, repair_lane_a};

  // Loss of lock, flush log and interrupts. A hardware set wins over a W1C clear.
  logic [23:0] lost_lock;
  logic [23:0] lost_clear;
  logic [23:0] missing;
  logic [5:0]  irq_status;
  logic [5:0]  irq_enable;
  logic [5:0]  irq_set;

  assign lost_clear = {write_lost_high ? request_wdata[7:0] : 8'd0,
                       write_lost_low ? request_wdata : 16'd0};
  assign irq_set    = {event_line_timeout, event_clock_stop, event_drop_full, event_drop_header, event_flush, |event_lost_lock};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lost_lock  <= 24'd0;
      missing    <= 24'd0;
      irq_status <= 6'd0;
      irq_enable <= 6'd0;
      cfg_irq    <= 1'b0;
    end else begin
      lost_lock <= (lost_lock & ~lost_clear) | event_lost_lock;
      if (event_flush || event_line_timeout) begin
        missing <= flush_missing;
      end
      irq_status <= (irq_status & ~(write_irq_status ? request_wdata[5:0] : 6'd0)) | irq_set;
      if (write_irq_enable) begin
        irq_enable <= request_wdata[5:0];
      end
      cfg_irq <= |(irq_status & irq_enable);
    end
  end

  // counters
  logic [15:0] lines;
  logic [15:0] drop_full;
  logic [15:0] drop_header;
  logic [15:0] flushes;
  logic [15:0] drop_release;
  logic [15:0] clock_stops;
  logic [15:0] line_timeouts;
  logic [15:0] drop_partial;

  d2d_event_counter u_count_lines (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .clear       (count_clear),
    .event_pulse (event_line_written),
    .count       (lines)
  );

  d2d_event_counter u_count_drop_full (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .clear       (count_clear),
    .event_pulse (event_drop_full),
    .count       (drop_full)
  );

  d2d_event_counter u_count_drop_header (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .clear       (count_clear),
    .event_pulse (event_drop_header),
    .count       (drop_header)
  );

  d2d_event_counter u_count_flushes (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .clear       (count_clear),
    .event_pulse (event_flush),
    .count       (flushes)
  );

  d2d_event_counter u_count_drop_release (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .clear       (count_clear),
    .event_pulse (event_drop_release),
    .count       (drop_release)
  );

  d2d_event_counter u_count_clock_stops (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .clear       (count_clear),
    .event_pulse (event_clock_stop),
    .count       (clock_stops)
  );

  d2d_event_counter u_count_line_timeouts (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .clear       (count_clear),
    .event_pulse (event_line_timeout),
    .count       (line_timeouts)
  );

  d2d_event_counter u_count_drop_partial (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .clear       (count_clear),
    .event_pulse (event_drop_partial),
    .count       (drop_partial)
  );

  // core-domain read data
  logic [15:0] core_rdata;

  always_comb begin
    case (request_addr)
      AddrCtrl:        core_rdata = {15'd0, dp_reset_request};
      AddrStatus:      core_rdata = {12'd0, clock_stopped, aligner_holding, repair_refused, dp_reset_in_effect};
      AddrRepair:      core_rdata = {2'b00, repair_map};
      AddrLostLow:     core_rdata = lost_lock[15:0];
      AddrLostHigh:    core_rdata = {8'd0, lost_lock[23:16]};
      AddrMissingLow:  core_rdata = missing[15:0];
      AddrMissingHigh: core_rdata = {8'd0, missing[23:16]};
      AddrLines:       core_rdata = lines;
      AddrDropFull:    core_rdata = drop_full;
      AddrDropHeader:  core_rdata = drop_header;
      AddrFlushes:     core_rdata = flushes;
      AddrDropRelease: core_rdata = drop_release;
      AddrIrqStatus:   core_rdata = {10'd0, irq_status};
      AddrIrqEnable:   core_rdata = {10'd0, irq_enable};
      AddrSweepTap:    core_rdata = {11'd0, sweep_tap};
      AddrClockStops:  core_rdata = clock_stops;
      AddrTimeouts:    core_rdata = line_timeouts;
      AddrDropPartial: core_rdata = drop_partial;
      default:         core_rdata = 16'd0;
    endcase
  end

  // response
  // A read waits in read_stale while an acknowledge from a read that timed out is still
  // on its way, and toggles its own request once that has arrived.
  logic        read_toggle;
  logic        read_pending;
  logic        read_stale;
  logic [5:0]  read_timer;
  logic        read_acknowledge;
  logic        read_answered;
  logic [15:0] fwd_rdata;

  assign read_answered = read_acknowledge == read_toggle;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_toggle  <= 1'b0;
      read_pending <= 1'b0;
      read_stale   <= 1'b0;
      read_timer   <= 6'd0;
      cfg_ready    <= 1'b0;
      cfg_rdata    <= 16'd0;
    end else begin
      cfg_ready <= 1'b0;
      if (read_pending) begin
        read_timer <= read_timer + 6'd1;
      end else begin
        read_timer <= 6'd0;
      end

      if (fwd_read_start) begin
        read_pending <= 1'b1;
        if (read_answered) begin
          read_toggle <= !read_toggle;
        end else begin
          read_stale <= 1'b1;
        end
      end else if (request) begin
        cfg_ready <= 1'b1;
        cfg_rdata <= request_write ? 16'd0 : core_rdata;
      end else if (read_pending && read_timer == ReadTimeout) begin
        read_pending <= 1'b0;
        read_stale   <= 1'b0;
        cfg_ready    <= 1'b1;
        cfg_rdata    <= 16'd0;
      end else if (read_pending && read_stale && read_answered) begin
        read_stale  <= 1'b0;
        read_toggle <= !read_toggle;
      end else if (read_pending && !read_stale && read_answered) begin
        read_pending <= 1'b0;
        cfg_ready    <= 1'b1;
        cfg_rdata    <= fwd_rdata;
      end
    end
  end

  // The linter takes the reset in disable iff for a synchronous use, which it is not.
  /* verilator lint_off SYNCASYNCNET */
  a_one_request : assert property (@(posedge clk_core) disable iff (!rst_core_n) request |-> !read_pending);
  /* verilator lint_on SYNCASYNCNET */

  // forwarded half: commands and lane status reads
  logic read_sync;
  logic restart_sync;
  logic clear_sync;
  logic read_seen;
  logic restart_seen;
  logic clear_seen;

  d2d_sync #(
    .WIDTH (3)
  ) u_sync_commands (
    .clk   (clk_fwd),
    .rst_n (rst_fwd_n),
    .d     ({read_toggle, align_restart_toggle, count_clear_toggle}),
    .q     ({read_sync, restart_sync, clear_sync})
  );

  // lane status selected by the held request address
  logic [15:0] fwd_value;

  always_comb begin
    fwd_value = 16'd0;
    if (request_addr == AddrLockedLow) begin
      fwd_value = align_locked[15:0];
    end else if (request_addr == AddrLockedHigh) begin
      fwd_value = {6'd0, align_locked[25:16]};
    end else begin
      for (int lane = 0; lane < 26; lane++) begin
        if (request_addr[4:0] == 5'(lane)) begin
          case (request_addr[6:5])
            2'b01:   fwd_value = {8'd0, prbs_errors[8*lane +: 8]};
            2'b10:   fwd_value = {1'b0, eye[15*lane +: 15]};
            2'b11:   fwd_value = {11'd0, align_locked[lane], align_offset[4*lane +: 4]};
            default: fwd_value = 16'd0;
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk_fwd or negedge rst_fwd_n) begin
    if (!rst_fwd_n) begin
      read_seen       <= 1'b0;
      restart_seen    <= 1'b0;
      clear_seen      <= 1'b0;
      align_restart   <= 1'b0;
      count_clear_fwd <= 1'b0;
      fwd_rdata       <= 16'd0;
    end else begin
      read_seen       <= read_sync;
      restart_seen    <= restart_sync;
      clear_seen      <= clear_sync;
      align_restart   <= (restart_sync != restart_seen);
      count_clear_fwd <= (clear_sync != clear_seen);
      if (read_sync != read_seen) begin
        fwd_rdata <= fwd_value;
      end
    end
  end

  d2d_sync u_sync_read_acknowledge (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (read_seen),
    .q     (read_acknowledge)
  );

endmodule
