// Top of the die-to-die receiver: four stripe partitions, the APB register bank with its
// bridge into clk_core, the training sequencer, the realignment controller, one CRC checker
// a stripe and the three top stages of every stripe up to the ISP pins.
module d2d_rx (
  input  logic        phy0_rx_clk,
  input  logic [51:0] phy0_rx_data,
  output logic [10:0] phy0_tap_ctrl,
  input  logic        phy1_rx_clk,
  input  logic [51:0] phy1_rx_data,
  output logic [10:0] phy1_tap_ctrl,
  input  logic        phy2_rx_clk,
  input  logic [51:0] phy2_rx_data,
  output logic [10:0] phy2_tap_ctrl,
  input  logic        phy3_rx_clk,
  input  logic [51:0] phy3_rx_data,
  output logic [10:0] phy3_tap_ctrl,

  output logic [47:0] isp0_data,
  output logic        isp0_valid,
  output logic        isp0_sol,
  output logic        isp0_eol,
  output logic        isp0_sof,
  output logic        isp0_eof,
  output logic [47:0] isp1_data,
  output logic        isp1_valid,
  output logic        isp1_sol,
  output logic        isp1_eol,
  output logic        isp1_sof,
  output logic        isp1_eof,
  output logic [47:0] isp2_data,
  output logic        isp2_valid,
  output logic        isp2_sol,
  output logic        isp2_eol,
  output logic        isp2_sof,
  output logic        isp2_eof,
  output logic [47:0] isp3_data,
  output logic        isp3_valid,
  output logic        isp3_sol,
  output logic        isp3_eol,
  output logic        isp3_sof,
  output logic        isp3_eof,

  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // Byte address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        scan_mode,
  input  logic        scan_en,
  // Chains 32 to 39 are stitched through the top by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0] scan_out
);

  logic              clk_apb;
  logic              rst_apb_n;
  logic              rst_n;

  logic [3:0]        phy_rx_clk;
  logic [3:0][51:0]  phy_rx_data;
  logic [3:0][10:0]  phy_tap_ctrl;

  logic [3:0][47:0]  out_data;
  logic [3:0]        out_valid;
  logic [3:0]        out_sol;
  logic [3:0]        out_eol;
  logic [3:0]        out_sof;
  logic [3:0]        out_eof;
  logic [3:0][15:0]  out_crc;

  logic              lb_release;
  logic [3:0]        lb_drop;
  logic [3:0][2:0]   lb_count;
  logic [3:0][9:0]   lb_line;
  logic [3:0]        lb_busy;
  logic [3:0]        lb_next_valid;
  logic [3:0]        lb_next_follows;
  logic [3:0]        lb_run_start;
  logic [3:0]        lb_lost;

  logic [3:0][10:0]  trn_tap_cmd;
  logic              trn_check;
  logic [3:0][25:0]  trn_pass;
  logic [3:0]        trn_done;

  logic [3:0]        cfg_sel;
  logic [3:0]        cfg_write;
  logic [3:0][7:0]   cfg_addr;
  logic [3:0][15:0]  cfg_wdata;
  logic [3:0][15:0]  cfg_rdata;
  logic [3:0]        cfg_ready;
  logic [3:0]        cfg_irq;

  logic [3:0][47:0]  isp_data;
  logic [3:0]        isp_valid;
  logic [3:0]        isp_sol;
  logic [3:0]        isp_eol;
  logic [3:0]        isp_sof;
  logic [3:0]        isp_eof;

  logic [3:0][47:0]  side_data;
  logic [3:0]        side_valid;
  logic [3:0]        side_sol;
  logic [3:0]        side_eol;
  logic [3:0][15:0]  side_crc;
  logic [3:0]        crc_good;
  logic [3:0]        crc_bad;

  logic              bridge_req;
  logic              bridge_write;
  logic [11:0]       bridge_addr;
  logic [31:0]       bridge_wdata;
  logic              bridge_ack;
  logic              bridge_busy;
  logic [31:0]       bridge_rdata;
  logic              bridge_error;
  logic              irq_level;

  logic              train_start;
  logic              confirm;
  logic [4:0]        min_width;
  logic [7:0]        settle;
  logic [15:0]       lock_timeout;
  logic [2:0]        phase;
  logic [3:0]        group_failed;
  logic [3:0]        group_running;
  logic [3:0][21:0]  repair_map;
  logic              maps_ready_event;
  logic              group_failed_event;
  logic              complete_event;

  logic              sram_owned;
  logic              apb_sram_enable;
  logic              apb_sram_write;
  logic [7:0]        apb_sram_address;
  logic [31:0]       apb_sram_wdata;
  logic [31:0]       sram_rdata;

  logic              seq_cfg_start;
  logic [3:0]        seq_cfg_mask;
  logic              seq_cfg_write;
  logic [7:0]        seq_cfg_addr;
  logic [3:0][15:0]  seq_cfg_wdata;
  logic              seq_cfg_done;
  logic [3:0][15:0]  seq_cfg_rdata;

  logic              apb_cfg_start;
  logic [1:0]        apb_cfg_group;
  logic              apb_cfg_write;
  logic [7:0]        apb_cfg_addr;
  logic [15:0]       apb_cfg_wdata;
  logic              apb_cfg_done;
  logic [15:0]       apb_cfg_rdata;
  logic              apb_cfg_error;

  logic              mismatch_event;
  logic [2:0]        mismatch_lines;
  logic              timeout_event;
  logic [2:0]        timeout_lines;
  logic [3:0]        latency_last;
  logic [3:0]        latency_max;

  // Clocks and resets
  d2d_clock_mux u_apb_clock_mux (
    .clk_func  (apb_pclk),
    .clk_test  (clk_core),
    .scan_mode (scan_mode),
    .clk_out   (clk_apb)
  );

  d2d_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  d2d_reset_sync u_apb_reset_sync (
    .clk       (clk_apb),
    .rst_n_in  (apb_presetn),
    .scan_mode (scan_mode),
    .rst_n_out (rst_apb_n)
  );

  // Pins
  assign phy_rx_clk[0]  = phy0_rx_clk;
  assign phy_rx_data[0] = phy0_rx_data;
  assign phy0_tap_ctrl   = phy_tap_ctrl[0];
  assign phy_rx_clk[1]  = phy1_rx_clk;
  assign phy_rx_data[1] = phy1_rx_data;
  assign phy1_tap_ctrl   = phy_tap_ctrl[1];
  assign phy_rx_clk[2]  = phy2_rx_clk;
  assign phy_rx_data[2] = phy2_rx_data;
  assign phy2_tap_ctrl   = phy_tap_ctrl[2];
  assign phy_rx_clk[3]  = phy3_rx_clk;
  assign phy_rx_data[3] = phy3_rx_data;
  assign phy3_tap_ctrl   = phy_tap_ctrl[3];

  assign isp0_data  = isp_data[0];
  assign isp0_valid = isp_valid[0];
  assign isp0_sol   = isp_sol[0];
  assign isp0_eol   = isp_eol[0];
  assign isp0_sof   = isp_sof[0];
  assign isp0_eof   = isp_eof[0];
  assign isp1_data  = isp_data[1];
  assign isp1_valid = isp_valid[1];
  assign isp1_sol   = isp_sol[1];
  assign isp1_eol   = isp_eol[1];
  assign isp1_sof   = isp_sof[1];
  assign isp1_eof   = isp_eof[1];
  assign isp2_data  = isp_data[2];
  assign isp2_valid = isp_valid[2];
  assign isp2_sol   = isp_sol[2];
  assign isp2_eol   = isp_eol[2];
  assign isp2_sof   = isp_sof[2];
  assign isp2_eof   = isp_eof[2];
  assign isp3_data  = isp_data[3];
  assign isp3_valid = isp_valid[3];
  assign isp3_sol   = isp_sol[3];
  assign isp3_eol   = isp_eol[3];
  assign isp3_sof   = isp_sof[3];
  assign isp3_eof   = isp_eof[3];

  // Top scan chains are stitched by the flow
  assign scan_out[39:32] = 8'd0;

  // Partitions
  d2d_stripe u_stripe0 (
    .phy_rx_clk   (phy_rx_clk[0]),
    .phy_rx_data  (phy_rx_data[0]),
    .phy_tap_ctrl (phy_tap_ctrl[0]),
    .out_data     (out_data[0]),
    .out_valid    (out_valid[0]),
    .out_sol      (out_sol[0]),
    .out_eol      (out_eol[0]),
    .out_sof      (out_sof[0]),
    .out_eof      (out_eof[0]),
    .out_crc      (out_crc[0]),
    .lb_release   (lb_release),
    .lb_drop      (lb_drop[0]),
    .lb_count     (lb_count[0]),
    .lb_line      (lb_line[0]),
    .lb_busy      (lb_busy[0]),
    .lb_next_valid (lb_next_valid[0]),
    .lb_next_follows (lb_next_follows[0]),
    .lb_run_start (lb_run_start[0]),
    .lb_lost      (lb_lost[0]),
    .trn_tap_cmd  (trn_tap_cmd[0]),
    .trn_check    (trn_check),
    .trn_pass     (trn_pass[0]),
    .trn_done     (trn_done[0]),
    .cfg_sel      (cfg_sel[0]),
    .cfg_write    (cfg_write[0]),
    .cfg_addr     (cfg_addr[0]),
    .cfg_wdata    (cfg_wdata[0]),
    .cfg_rdata    (cfg_rdata[0]),
    .cfg_ready    (cfg_ready[0]),
    .cfg_irq      (cfg_irq[0]),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0])
  );

  d2d_stripe u_stripe1 (
    .phy_rx_clk   (phy_rx_clk[1]),
    .phy_rx_data  (phy_rx_data[1]),
    .phy_tap_ctrl (phy_tap_ctrl[1]),
    .out_data     (out_data[1]),
    .out_valid    (out_valid[1]),
    .out_sol      (out_sol[1]),
    .out_eol      (out_eol[1]),
    .out_sof      (out_sof[1]),
    .out_eof      (out_eof[1]),
    .out_crc      (out_crc[1]),
    .lb_release   (lb_release),
    .lb_drop      (lb_drop[1]),
    .lb_count     (lb_count[1]),
    .lb_line      (lb_line[1]),
    .lb_busy      (lb_busy[1]),
    .lb_next_valid (lb_next_valid[1]),
    .lb_next_follows (lb_next_follows[1]),
    .lb_run_start (lb_run_start[1]),
    .lb_lost      (lb_lost[1]),
    .trn_tap_cmd  (trn_tap_cmd[1]),
    .trn_check    (trn_check),
    .trn_pass     (trn_pass[1]),
    .trn_done     (trn_done[1]),
    .cfg_sel      (cfg_sel[1]),
    .cfg_write    (cfg_write[1]),
    .cfg_addr     (cfg_addr[1]),
    .cfg_wdata    (cfg_wdata[1]),
    .cfg_rdata    (cfg_rdata[1]),
    .cfg_ready    (cfg_ready[1]),
    .cfg_irq      (cfg_irq[1]),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8])
  );

  d2d_stripe u_stripe2 (
    .phy_rx_clk   (phy_rx_clk[2]),
    .phy_rx_data  (phy_rx_data[2]),
    .phy_tap_ctrl (phy_tap_ctrl[2]),
    .out_data     (out_data[2]),
    .out_valid    (out_valid[2]),
    .out_sol      (out_sol[2]),
    .out_eol      (out_eol[2]),
    .out_sof      (out_sof[2]),
    .out_eof      (out_eof[2]),
    .out_crc      (out_crc[2]),
    .lb_release   (lb_release),
    .lb_drop      (lb_drop[2]),
    .lb_count     (lb_count[2]),
    .lb_line      (lb_line[2]),
    .lb_busy      (lb_busy[2]),
    .lb_next_valid (lb_next_valid[2]),
    .lb_next_follows (lb_next_follows[2]),
    .lb_run_start (lb_run_start[2]),
    .lb_lost      (lb_lost[2]),
    .trn_tap_cmd  (trn_tap_cmd[2]),
    .trn_check    (trn_check),
    .trn_pass     (trn_pass[2]),
    .trn_done     (trn_done[2]),
    .cfg_sel      (cfg_sel[2]),
    .cfg_write    (cfg_write[2]),
    .cfg_addr     (cfg_addr[2]),
    .cfg_wdata    (cfg_wdata[2]),
    .cfg_rdata    (cfg_rdata[2]),
    .cfg_ready    (cfg_ready[2]),
    .cfg_irq      (cfg_irq[2]),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16])
  );

  d2d_stripe u_stripe3 (
    .phy_rx_clk   (phy_rx_clk[3]),
    .phy_rx_data  (phy_rx_data[3]),
    .phy_tap_ctrl (phy_tap_ctrl[3]),
    .out_data     (out_data[3]),
    .out_valid    (out_valid[3]),
    .out_sol      (out_sol[3]),
    .out_eol      (out_eol[3]),
    .out_sof      (out_sof[3]),
    .out_eof      (out_eof[3]),
    .out_crc      (out_crc[3]),
    .lb_release   (lb_release),
    .lb_drop      (lb_drop[3]),
    .lb_count     (lb_count[3]),
    .lb_line      (lb_line[3]),
    .lb_busy      (lb_busy[3]),
    .lb_next_valid (lb_next_valid[3]),
    .lb_next_follows (lb_next_follows[3]),
    .lb_run_start (lb_run_start[3]),
    .lb_lost      (lb_lost[3]),
    .trn_tap_cmd  (trn_tap_cmd[3]),
    .trn_check    (trn_check),
    .trn_pass     (trn_pass[3]),
    .trn_done     (trn_done[3]),
    .cfg_sel      (cfg_sel[3]),
    .cfg_write    (cfg_write[3]),
    .cfg_addr     (cfg_addr[3]),
    .cfg_wdata    (cfg_wdata[3]),
    .cfg_rdata    (cfg_rdata[3]),
    .cfg_ready    (cfg_ready[3]),
    .cfg_irq      (cfg_irq[3]),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24])
  );

  // APB slave and bridge
  d2d_apb_slave u_apb_slave (
    .clk          (clk_apb),
    .rst_n        (rst_apb_n),
    .scan_mode    (scan_mode),
    .rst_core_n   (rst_core_n),
    .psel         (apb_psel),
    .penable      (apb_penable),
    .pwrite       (apb_pwrite),
    .paddr        (apb_paddr[13:2]),
    .pwdata       (apb_pwdata),
    .prdata       (apb_prdata),
    .pready       (apb_pready),
    .pslverr      (apb_pslverr),
    .bridge_req   (bridge_req),
    .bridge_write (bridge_write),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack),
    .bridge_busy  (bridge_busy),
    .bridge_rdata (bridge_rdata),
    .bridge_error (bridge_error)
  );

  d2d_sync #(
    .WIDTH (1)
  ) u_irq_sync (
    .clk   (clk_apb),
    .rst_n (rst_apb_n),
    .d     (irq_level),
    .q     (irq)
  );

  // Registers
  d2d_reg_bank u_reg_bank (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .bridge_req         (bridge_req),
    .bridge_write       (bridge_write),
    .bridge_addr        (bridge_addr),
    .bridge_wdata       (bridge_wdata),
    .bridge_ack         (bridge_ack),
    .bridge_busy        (bridge_busy),
    .bridge_rdata       (bridge_rdata),
    .bridge_error       (bridge_error),
    .train_start        (train_start),
    .confirm            (confirm),
    .min_width          (min_width),
    .settle             (settle),
    .lock_timeout       (lock_timeout),
    .phase              (phase),
    .group_failed       (group_failed),
    .group_running      (group_running),
    .repair_map         (repair_map),
    .maps_ready_event   (maps_ready_event),
    .group_failed_event (group_failed_event),
    .complete_event     (complete_event),
    .sram_owned         (sram_owned),
    .sram_enable        (apb_sram_enable),
    .sram_write         (apb_sram_write),
    .sram_address       (apb_sram_address),
    .sram_wdata         (apb_sram_wdata),
    .sram_rdata         (sram_rdata),
    .cfg_start          (apb_cfg_start),
    .cfg_group          (apb_cfg_group),
    .cfg_write          (apb_cfg_write),
    .cfg_addr           (apb_cfg_addr),
    .cfg_wdata          (apb_cfg_wdata),
    .cfg_done           (apb_cfg_done),
    .cfg_rdata          (apb_cfg_rdata),
    .cfg_error          (apb_cfg_error),
    .release_event      (lb_release),
    .mismatch_event     (mismatch_event),
    .mismatch_lines     (mismatch_lines),
    .timeout_event      (timeout_event),
    .timeout_lines      (timeout_lines),
    .crc_good           (crc_good),
    .crc_bad            (crc_bad),
    .partition_irq      (cfg_irq),
    .latency_last       (latency_last),
    .latency_max        (latency_max),
    .irq_level          (irq_level)
  );

  d2d_cfg_master u_cfg_master (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .seq_start (seq_cfg_start),
    .seq_mask  (seq_cfg_mask),
    .seq_write (seq_cfg_write),
    .seq_addr  (seq_cfg_addr),
    .seq_wdata (seq_cfg_wdata),
    .seq_done  (seq_cfg_done),
    .seq_rdata (seq_cfg_rdata),
    .apb_start (apb_cfg_start),
    .apb_group (apb_cfg_group),
    .apb_write (apb_cfg_write),
    .apb_addr  (apb_cfg_addr),
    .apb_wdata (apb_cfg_wdata),
    .apb_done  (apb_cfg_done),
    .apb_rdata (apb_cfg_rdata),
    .apb_error (apb_cfg_error),
    .cfg_sel   (cfg_sel),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata),
    .cfg_ready (cfg_ready)
  );

  // Training
  d2d_train_seq u_train_seq (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .train_start        (train_start),
    .confirm            (confirm),
    .min_width          (min_width),
    .settle             (settle),
    .lock_timeout       (lock_timeout),
    .phase              (phase),
    .group_failed       (group_failed),
    .group_running      (group_running),
    .repair_map         (repair_map),
    .maps_ready_event   (maps_ready_event),
    .group_failed_event (group_failed_event),
    .complete_event     (complete_event),
    .trn_tap_cmd        (trn_tap_cmd),
    .trn_check          (trn_check),
    .trn_pass           (trn_pass),
    .trn_done           (trn_done),
    .cfg_start          (seq_cfg_start),
    .cfg_mask           (seq_cfg_mask),
    .cfg_write          (seq_cfg_write),
    .cfg_addr           (seq_cfg_addr),
    .cfg_wdata          (seq_cfg_wdata),
    .cfg_done           (seq_cfg_done),
    .cfg_rdata          (seq_cfg_rdata),
    .sram_owned         (sram_owned),
    .apb_sram_enable    (apb_sram_enable),
    .apb_sram_write     (apb_sram_write),
    .apb_sram_address   (apb_sram_address),
    .apb_sram_wdata     (apb_sram_wdata),
    .sram_rdata         (sram_rdata)
  );

  // Realignment
  d2d_realign u_realign (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .lb_count       (lb_count),
    .lb_line        (lb_line),
    .lb_busy        (lb_busy),
    .lb_next_valid  (lb_next_valid),
    .lb_next_follows (lb_next_follows),
    .lb_run_start   (lb_run_start),
    .lb_lost        (lb_lost),
    .lb_release     (lb_release),
    .lb_drop        (lb_drop),
    .mismatch_event (mismatch_event),
    .mismatch_lines (mismatch_lines),
    .timeout_event  (timeout_event),
    .timeout_lines  (timeout_lines)
  );

  // Stripe outputs and CRC
  for (genvar s = 0; s < 4; s++) begin : g_stripe
    d2d_stripe_pipe u_pipe (
      .clk        (clk_core),
      .rst_n      (rst_n),
      .out_data   (out_data[s]),
      .out_valid  (out_valid[s]),
      .out_sol    (out_sol[s]),
      .out_eol    (out_eol[s]),
      .out_sof    (out_sof[s]),
      .out_eof    (out_eof[s]),
      .out_crc    (out_crc[s]),
      .side_data  (side_data[s]),
      .side_valid (side_valid[s]),
      .side_sol   (side_sol[s]),
      .side_eol   (side_eol[s]),
      .side_crc   (side_crc[s]),
      .isp_data   (isp_data[s]),
      .isp_valid  (isp_valid[s]),
      .isp_sol    (isp_sol[s]),
      .isp_eol    (isp_eol[s]),
      .isp_sof    (isp_sof[s]),
      .isp_eof    (isp_eof[s])
    );

    d2d_crc16 u_crc (
      .clk          (clk_core),
      .rst_n        (rst_n),
      .valid        (side_valid[s]),
      .sol          (side_sol[s]),
      .eol          (side_eol[s]),
      .data         (side_data[s]),
      .received_crc (side_crc[s]),
      .crc_good     (crc_good[s]),
      .crc_bad      (crc_bad[s])
    );
  end

  d2d_latency_mon u_latency (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .release_pulse (lb_release),
    .first_beat    (isp_valid[0] & isp_sol[0]),
    .latency_last  (latency_last),
    .latency_max   (latency_max)
  );

  // The four stripes leave in lockstep
  assert property (@(posedge clk_core) (|isp_valid) |-> (&isp_valid));

endmodule
