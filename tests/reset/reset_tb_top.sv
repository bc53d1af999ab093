// Top outputs after the shortest core and APB resets, in four states
`timescale 1ns/1ps

module reset_tb_top;

  localparam int RESET_CYCLES = 10;
  localparam int APB_RESET_CYCLES = 2;
  localparam int RUN_CYCLES = 48;

  logic clk_core = 1'b0;
  logic apb_pclk = 1'b0;
  logic [3:0] phy_rx_clk = '0;
  logic rst_core_n = 1'b1;
  logic apb_presetn = 1'b1;

  logic [10:0] phy_tap_ctrl [4];
  logic [47:0] isp_data [4];
  logic [3:0] isp_valid;
  logic [3:0] isp_sol;
  logic [3:0] isp_eol;
  logic [3:0] isp_sof;
  logic [3:0] isp_eof;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic [39:0] scan_out;

  // forwarded clocks each slightly off the core clock, APB at 50 MHz
  always #3.333 clk_core = ~clk_core;
  always #10 apb_pclk = ~apb_pclk;
  for (genvar group = 0; group < 4; group++) begin : g_phy_clock
    initial begin
      #(0.7 + 0.9 * group);
      forever #(3.25 + 0.03 * group) phy_rx_clk[group] = ~phy_rx_clk[group];
    end
  end

  d2d_rx dut (
    .phy0_rx_clk   (phy_rx_clk[0]),
    .phy0_rx_data  (52'd0),
    .phy0_tap_ctrl (phy_tap_ctrl[0]),
    .phy1_rx_clk   (phy_rx_clk[1]),
    .phy1_rx_data  (52'd0),
    .phy1_tap_ctrl (phy_tap_ctrl[1]),
    .phy2_rx_clk   (phy_rx_clk[2]),
    .phy2_rx_data  (52'd0),
    .phy2_tap_ctrl (phy_tap_ctrl[2]),
    .phy3_rx_clk   (phy_rx_clk[3]),
    .phy3_rx_data  (52'd0),
    .phy3_tap_ctrl (phy_tap_ctrl[3]),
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
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (14'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (40'd0),
    .scan_out      (scan_out)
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

  // control outputs of the core
  always @(negedge clk_core) begin
    if (checking) begin
      for (int stripe = 0; stripe < 4; stripe++) begin
        expect_known($sformatf("isp%0d_valid", stripe), isp_valid[stripe]);
        expect_known($sformatf("isp%0d_sol", stripe), isp_sol[stripe]);
        expect_known($sformatf("isp%0d_eol", stripe), isp_eol[stripe]);
        expect_known($sformatf("isp%0d_sof", stripe), isp_sof[stripe]);
        expect_known($sformatf("isp%0d_eof", stripe), isp_eof[stripe]);
        expect_known($sformatf("phy%0d_tap_ctrl[10]", stripe), phy_tap_ctrl[stripe][10]);
      end
    end
  end

  // control outputs of the APB side
  always @(negedge apb_pclk) begin
    if (checking) begin
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
      expect_known("irq", irq);
    end
  end

  initial begin
    #1;
    rst_core_n = 1'b0;
    apb_presetn = 1'b0;
    fork
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
        @(negedge apb_pclk);
        apb_presetn = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
    join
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
