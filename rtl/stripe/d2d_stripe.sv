// Partition: one lane group, from the PHY pins to the stripe output
module d2d_stripe #(
  parameter int DESKEW_DEPTH = 16
) (
  input  logic        phy_rx_clk,
  input  logic [51:0] phy_rx_data,
  output logic [10:0] phy_tap_ctrl,
  output logic [47:0] out_data,
  output logic        out_valid,
  output logic        out_sol,
  output logic        out_eol,
  output logic        out_sof,
  output logic        out_eof,
  output logic [15:0] out_crc,
  input  logic        lb_release,
  input  logic        lb_drop,
  output logic [2:0]  lb_count,
  output logic [9:0]  lb_line,
  output logic        lb_busy,
  output logic        lb_next_valid,
  output logic        lb_next_follows,
  output logic        lb_run_start,
  output logic        lb_lost,
  input  logic [10:0] trn_tap_cmd,
  input  logic        trn_check,
  output logic [25:0] trn_pass,
  output logic        trn_done,
  input  logic        cfg_sel,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic [15:0] cfg_rdata,
  output logic        cfg_ready,
  output logic        cfg_irq,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chains are stitched by the layout flow, which connects scan_in and scan_out.
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int Lanes = 26;

  // clocks and resets
  logic clk_fwd;
  logic rst_core_sync_n;
  logic rst_fwd_n;

  d2d_clock_mux u_clock_mux_fwd (
    .clk_func  (phy_rx_clk),
    .clk_test  (clk_core),
    .scan_mode (scan_mode),
    .clk_out   (clk_fwd)
  );

  d2d_reset_sync u_reset_sync_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_core_sync_n)
  );

  d2d_reset_sync u_reset_sync_fwd (
    .clk       (clk_fwd),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_fwd_n)
  );

  assign scan_out = 8'd0;

  // lane capture
  logic [51:0] rx_capture;

  always_ff @(posedge clk_fwd or negedge rst_fwd_n) begin
    if (!rst_fwd_n) begin
      rx_capture <= 52'd0;
    end else begin
      rx_capture <= phy_rx_data;
    end
  end

  // Word offsets count in a 12-bit frame that starts at the forwarded reset release.
  // They give the start bit of the words that end at the first and the second bit
  // held in the lane history this cycle.
  logic [3:0] offset_first;
  logic [3:0] offset_second;
  logic       check_enable;

  always_ff @(posedge clk_fwd or negedge rst_fwd_n) begin
    if (!rst_fwd_n) begin
      offset_first  <= 4'd1;
      offset_second <= 4'd2;
      check_enable  <= 1'b0;
    end else begin
      offset_first  <= (offset_first == 4'd11) ? 4'd1 : offset_first + 4'd2;
      offset_second <= (offset_second == 4'd10) ? 4'd0 : offset_second + 4'd2;
      // history full of received bits after the first frame
      if (offset_first == 4'd11) begin
        check_enable <= 1'b1;
      end
    end
  end

  // lane front ends
  logic                 count_clear_fwd;
  logic                 align_restart;
  logic                 window_start;
  logic                 window_active;
  logic                 window_end;
  logic [4:0]           window_tap;
  logic [8*Lanes-1:0]   prbs_errors;
  logic [15*Lanes-1:0]  eye;
  logic [Lanes-1:0]     window_pass;
  logic [4*Lanes-1:0]   align_offset;
  logic [Lanes-1:0]     align_locked;
  logic [Lanes-1:0]     phy_valid;
  logic [12*Lanes-1:0]  phy_word;

  for (genvar lane = 0; lane < Lanes; lane++) begin : g_lane
    d2d_lane_front u_lane_front (
      .clk           (clk_fwd),
      .rst_n         (rst_fwd_n),
      .rx_bits       (rx_capture[2*lane +: 2]),
      .check_enable  (check_enable),
      .offset_first  (offset_first),
      .offset_second (offset_second),
      .count_clear   (count_clear_fwd),
      .align_restart (align_restart),
      .window_start  (window_start),
      .window_active (window_active),
      .window_end    (window_end),
      .window_tap    (window_tap),
      .error_count   (prbs_errors[8*lane +: 8]),
      .eye           (eye[15*lane +: 15]),
      .window_pass   (window_pass[lane]),
      .align_offset  (align_offset[4*lane +: 4]),
      .align_locked  (align_locked[lane]),
      .word_valid    (phy_valid[lane]),
      .word          (phy_word[12*lane +: 12])
    );
  end

  // forwarded clock monitor
  logic clock_stopped;
  logic clock_stop_event;
  logic clock_gap;

  d2d_clock_monitor u_clock_monitor (
    .clk_fwd    (clk_fwd),
    .rst_fwd_n  (rst_fwd_n),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_sync_n),
    .stopped    (clock_stopped),
    .stop_event (clock_stop_event),
    .gap        (clock_gap)
  );

  // datapath reset, also held while the forwarded clock is stopped
  logic dp_reset_request;
  logic dp_clear_request;
  logic dp_reset_core;
  logic dp_reset_fwd;
  logic dp_reset_in_effect;

  assign dp_clear_request = dp_reset_request | clock_stopped;

  d2d_dp_reset u_dp_reset (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_sync_n),
    .reset_request (dp_clear_request),
    .dp_reset_core (dp_reset_core),
    .in_effect     (dp_reset_in_effect),
    .clk_fwd       (clk_fwd),
    .rst_fwd_n     (rst_fwd_n),
    .dp_reset_fwd  (dp_reset_fwd)
  );

  // column-shift repair
  logic [13:0]  repair_map;
  logic [23:0]  lane_valid;
  logic [287:0] lane_word;

  d2d_lane_repair u_lane_repair (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_sync_n),
    .repair_map (repair_map),
    .clk_fwd    (clk_fwd),
    .rst_fwd_n  (rst_fwd_n),
    .clear      (dp_reset_fwd),
    .phy_valid  (phy_valid),
    .phy_word   (phy_word),
    .lane_valid (lane_valid),
    .lane_word  (lane_word)
  );

  // tap command, two register stages to the PHY
  logic [10:0] tap_command;
  logic [4:0]  sweep_tap;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      tap_command  <= 11'd0;
      phy_tap_ctrl <= 11'd0;
      sweep_tap    <= 5'd0;
    end else begin
      tap_command  <= trn_tap_cmd;
      phy_tap_ctrl <= tap_command;
      if (tap_command[10] && tap_command[9:5] == 5'd31) begin
        sweep_tap <= tap_command[4:0];
      end
    end
  end

  // check window
  d2d_train_window u_train_window (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_sync_n),
    .trn_check     (trn_check),
    .sweep_tap     (sweep_tap),
    .trn_pass      (trn_pass),
    .trn_done      (trn_done),
    .clk_fwd       (clk_fwd),
    .rst_fwd_n     (rst_fwd_n),
    .lane_pass     (window_pass),
    .window_start  (window_start),
    .window_active (window_active),
    .window_end    (window_end),
    .window_tap    (window_tap)
  );

  // datapath
  logic        aligner_holding;
  logic        event_line_written;
  logic        event_drop_full;
  logic        event_drop_header;
  logic        event_flush;
  logic        event_line_timeout;
  logic [23:0] flush_missing;
  logic        event_drop_release;
  logic [23:0] event_lost_lock;
  logic        event_drop_partial;

  d2d_stripe_datapath #(
    .DESKEW_DEPTH (DESKEW_DEPTH)
  ) u_datapath (
    .clk_fwd            (clk_fwd),
    .rst_fwd_n          (rst_fwd_n),
    .dp_reset_fwd       (dp_reset_fwd),
    .lane_valid         (lane_valid),
    .lane_word          (lane_word),
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_sync_n),
    .dp_reset_core      (dp_reset_core),
    .clock_gap          (clock_gap),
    .clock_stop         (clock_stop_event),
    .scan_en            (scan_en),
    .lb_release         (lb_release),
    .lb_drop            (lb_drop),
    .lb_count           (lb_count),
    .lb_line            (lb_line),
    .lb_busy            (lb_busy),
    .lb_next_valid      (lb_next_valid),
    .lb_next_follows    (lb_next_follows),
    .lb_run_start       (lb_run_start),
    .lb_lost            (lb_lost),
    .out_data           (out_data),
    .out_valid          (out_valid),
    .out_sol            (out_sol),
    .out_eol            (out_eol),
    .out_sof            (out_sof),
    .out_eof            (out_eof),
    .out_crc            (out_crc),
    .aligner_holding    (aligner_holding),
    .event_line_written (event_line_written),
    .event_drop_full    (event_drop_full),
    .event_drop_header  (event_drop_header),
    .event_flush        (event_flush),
    .event_line_timeout (event_line_timeout),
    .flush_missing      (flush_missing),
    .event_drop_release (event_drop_release),
    .event_lost_lock    (event_lost_lock),
    .event_drop_partial (event_drop_partial)
  );

  // registers
  d2d_stripe_regs u_regs (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_sync_n),
    .cfg_sel            (cfg_sel),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (cfg_rdata),
    .cfg_ready          (cfg_ready),
    .cfg_irq            (cfg_irq),
    .dp_reset_request   (dp_reset_request),
    .dp_reset_in_effect (dp_reset_in_effect),
    .repair_map         (repair_map),
    .sweep_tap          (sweep_tap),
    .aligner_holding    (aligner_holding),
    .clock_stopped      (clock_stopped),
    .event_clock_stop   (clock_stop_event),
    .event_drop_partial (event_drop_partial),
    .event_line_written (event_line_written),
    .event_drop_full    (event_drop_full),
    .event_drop_header  (event_drop_header),
    .event_flush        (event_flush),
    .event_line_timeout (event_line_timeout),
    .flush_missing      (flush_missing),
    .event_drop_release (event_drop_release),
    .event_lost_lock    (event_lost_lock),
    .clk_fwd            (clk_fwd),
    .rst_fwd_n          (rst_fwd_n),
    .prbs_errors        (prbs_errors),
    .eye                (eye),
    .align_offset       (align_offset),
    .align_locked       (align_locked),
    .align_restart      (align_restart),
    .count_clear_fwd    (count_clear_fwd)
  );

endmodule
