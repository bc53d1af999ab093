// Partition outputs after the shortest core reset, in four states
`timescale 1ns/1ps

module reset_tb_stripe;

  localparam int RESET_CYCLES = 10;
  localparam int RUN_CYCLES = 48;

  logic clk_core = 1'b0;
  logic phy_rx_clk = 1'b0;
  logic rst_core_n = 1'b1;

  logic [10:0] phy_tap_ctrl;
  logic [47:0] out_data;
  logic out_valid;
  logic out_sol;
  logic out_eol;
  logic out_sof;
  logic out_eof;
  logic [15:0] out_crc;
  logic [2:0] lb_count;
  logic [9:0] lb_line;
  logic lb_busy;
  logic [25:0] trn_pass;
  logic trn_done;
  logic [15:0] cfg_rdata;
  logic cfg_ready;
  logic cfg_irq;
  logic [7:0] scan_out;

  // forwarded clock slightly off the core clock, as a mesochronous one is
  always #3.333 clk_core = ~clk_core;
  initial begin
    #1.1;
    forever #3.29 phy_rx_clk = ~phy_rx_clk;
  end

  d2d_stripe dut (
    .phy_rx_clk   (phy_rx_clk),
    .phy_rx_data  (52'd0),
    .phy_tap_ctrl (phy_tap_ctrl),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_sol      (out_sol),
    .out_eol      (out_eol),
    .out_sof      (out_sof),
    .out_eof      (out_eof),
    .out_crc      (out_crc),
    .lb_release   (1'b0),
    .lb_drop      (1'b0),
    .lb_count     (lb_count),
    .lb_line      (lb_line),
    .lb_busy      (lb_busy),
    .trn_tap_cmd  (11'd0),
    .trn_check    (1'b0),
    .trn_pass     (trn_pass),
    .trn_done     (trn_done),
    .cfg_sel      (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     (8'd0),
    .cfg_wdata    (16'd0),
    .cfg_rdata    (cfg_rdata),
    .cfg_ready    (cfg_ready),
    .cfg_irq      (cfg_irq),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  int checks = 0;
  int unknown = 0;
  bit checking = 1'b0;

  task automatic expect_known(string name, logic [15:0] value);
    checks++;
    if ($isunknown(value)) begin
      unknown++;
      $error("%s is %b at %0t", name, value, $time);
    end
  endtask

  // control outputs
  always @(negedge clk_core) begin
    if (checking) begin
      expect_known("lb_busy", lb_busy);
      expect_known("lb_count", lb_count);
      expect_known("out_valid", out_valid);
      expect_known("out_sol", out_sol);
      expect_known("out_eol", out_eol);
      expect_known("out_sof", out_sof);
      expect_known("out_eof", out_eof);
      expect_known("trn_done", trn_done);
      expect_known("cfg_ready", cfg_ready);
      expect_known("cfg_irq", cfg_irq);
      expect_known("phy_tap_ctrl[10]", phy_tap_ctrl[10]);
    end
  end

  initial begin
    #1 rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk_core);
    checking = 1'b0;
    $display("reset check: %0d output samples after release, %0d unknown", checks, unknown);
    if (checks == 0 || unknown != 0) begin
      $fatal(1, "reset check failed");
    end
    $display("reset check: pass");
    $finish;
  end

endmodule
