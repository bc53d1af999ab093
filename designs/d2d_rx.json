{
 "top": "d2d_rx",
 "files": [
  "rtl/common/d2d_sync.sv",
  "rtl/common/d2d_reset_sync.sv",
  "rtl/common/d2d_clock_gate.sv",
  "rtl/common/d2d_clock_mux.sv",
  "rtl/common/d2d_sram_256x48.sv",
  "rtl/common/d2d_sram_256x32.sv",
  "rtl/stripe/d2d_clock_monitor.sv",
  "rtl/stripe/d2d_deskew_fifo.sv",
  "rtl/stripe/d2d_dp_reset.sv",
  "rtl/stripe/d2d_event_counter.sv",
  "rtl/stripe/d2d_eye_log.sv",
  "rtl/stripe/d2d_gray_pointer.sv",
  "rtl/stripe/d2d_header_vote.sv",
  "rtl/stripe/d2d_lane_aligner.sv",
  "rtl/stripe/d2d_lane_front.sv",
  "rtl/stripe/d2d_lane_repair.sv",
  "rtl/stripe/d2d_line_buffer.sv",
  "rtl/stripe/d2d_prbs_check.sv",
  "rtl/stripe/d2d_stripe_datapath.sv",
  "rtl/stripe/d2d_stripe_regs.sv",
  "rtl/stripe/d2d_train_window.sv",
  "rtl/stripe/d2d_word_align.sv",
  "rtl/stripe/d2d_word_assembler.sv",
  "rtl/stripe/d2d_stripe.sv",
  "rtl/top/d2d_apb_slave.sv",
  "rtl/top/d2d_cfg_master.sv",
  "rtl/top/d2d_crc16.sv",
  "rtl/top/d2d_latency_mon.sv",
  "rtl/top/d2d_realign.sv",
  "rtl/top/d2d_reg_bank.sv",
  "rtl/top/d2d_stripe_pipe.sv",
  "rtl/top/d2d_sum_counter.sv",
  "rtl/top/d2d_train_seq.sv",
  "rtl/top/d2d_rx.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 6.666,
   "target_ns": 6.666
  },
  {
   "port": "phy0_rx_clk",
   "period_ns": 6.666,
   "target_ns": 6.666
  },
  {
   "port": "phy1_rx_clk",
   "period_ns": 6.666,
   "target_ns": 6.666
  },
  {
   "port": "phy2_rx_clk",
   "period_ns": 6.666,
   "target_ns": 6.666
  },
  {
   "port": "phy3_rx_clk",
   "period_ns": 6.666,
   "target_ns": 6.666
  },
  {
   "port": "apb_pclk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "apb_presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "d2d_tb",
  "files": [
   "tb/d2d_tb_pkg.sv",
   "tb/d2d_tb_line.sv",
   "tb/d2d_tb_line_fifo.sv",
   "tb/d2d_tb_sensor.sv",
   "tb/d2d_tb_phy.sv",
   "tb/d2d_tb_model.sv",
   "tb/d2d_tb_isp_check.sv",
   "tb/d2d_tb_apb.sv",
   "tb/d2d_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=train_repair,dead_clock,skew_three_high,realign_wrong_then_lost,realign_late_frame_end,realign_lost_then_wrong,realign_early_lost_before_restart",
   "+test=skew,sweep_stop_first,early_lost_line",
   "+test=reset_bridge,realign_restart_place,realign_first_line_lost +verilator+rand+reset+2 +verilator+seed+7",
   "+test=reset_dp,stop_in_reset,sweep_stop_middle",
   "+test=fail_slip,lane_stop,header_two_high,late_lost_line",
   "+test=header,lagging,header_ahead +fwd_step_ns=0 +fwd_jitter_ps=20",
   "+test=apb_walk,core_stop,drop_full,buffer_full,late_first_line",
   "+test=retrain,false_lock,clock_stop,stop_blip,realign_late_frame_start,realign_vanished_line",
   "+test=scan_reset,scan_restart,stale_lines,header_behind,skew_header +fwd_step_ns=0",
   "+test=drift,realign_fault_sweep,realign_start_pair",
   "+test=repair_race,sweep_stop_last,stale_packed,header_one_high,skew_frame_start"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "tb/d2d_tb_model.sv",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x48_c2_bm_bist",
  "d2d_stripe"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/d2d_rx/config.mk",
  "sdc": [
   "constraints/d2d_rx.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_line_pixels_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}