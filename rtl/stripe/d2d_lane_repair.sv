// Column-shift repair from 26 physical to 24 logical lanes
//
// Logical lane i takes the i-th physical lane that is not in the repair map, so it
// reads physical lane i, i+1 or i+2. We decode the map into two select bits a lane in
// the core domain. The map only changes while the datapath reset holds this stage, so
// the selects cross without a synchronizer and are timed as a static path, and the
// forwarded side is a plain 3:1 mux.
module d2d_lane_repair (
  input  logic         clk_core,
  input  logic         rst_core_n,
  // Bits 7:6 are reserved in the REPAIR register and not decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0]  repair_map,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         clk_fwd,
  input  logic         rst_fwd_n,
  input  logic         clear,
  input  logic [25:0]  phy_valid,
  input  logic [311:0] phy_word,
  output logic [23:0]  lane_valid,
  output logic [287:0] lane_word
);

  logic [4:0] failed_a;
  logic [4:0] failed_b;
  logic       valid_a;
  logic       valid_b;
  logic [4:0] low;
  logic [4:0] high;
  logic       low_valid;
  logic       high_valid;

  assign failed_a = repair_map[4:0];
  assign valid_a  = repair_map[5];
  assign failed_b = repair_map[12:8];
  assign valid_b  = repair_map[13];

  // failed lanes in ascending order, a duplicate counted once
  always_comb begin
    low        = failed_a;
    high       = failed_b;
    low_valid  = valid_a;
    high_valid = 1'b0;
    if (valid_a && valid_b && failed_a != failed_b) begin
      high_valid = 1'b1;
      if (failed_b < failed_a) begin
        low  = failed_b;
        high = failed_a;
      end
    end else if (!valid_a) begin
      low       = failed_b;
      low_valid = valid_b;
    end
  end

  // lane selects, core domain
  logic [23:0] skip_low;
  logic [23:0] skip_high;

  for (genvar lane = 0; lane < 24; lane++) begin : g_select
    // Lane numbers above 25 in the map never match, so they skip nothing.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        skip_low[lane]  <= 1'b0;
        skip_high[lane] <= 1'b0;
      end else begin
        skip_low[lane]  <= low_valid && (5'(lane) >= low);
        skip_high[lane] <= low_valid && high_valid && (5'(lane) >= low) && (5'(lane + 1) >= high);
      end
    end
  end

  // lane mux, forwarded domain
  for (genvar lane = 0; lane < 24; lane++) begin : g_lane
    logic        source_valid;
    logic [11:0] source_word;

    always_comb begin
      if (skip_high[lane]) begin
        source_valid = phy_valid[lane + 2];
        source_word  = phy_word[12*(lane + 2) +: 12];
      end else if (skip_low[lane]) begin
        source_valid = phy_valid[lane + 1];
        source_word  = phy_word[12*(lane + 1) +: 12];
      end else begin
        source_valid = phy_valid[lane];
        source_word  = phy_word[12*lane +: 12];
      end
    end

    always_ff @(posedge clk_fwd or negedge rst_fwd_n) begin
      if (!rst_fwd_n) begin
        lane_valid[lane]          <= 1'b0;
        lane_word[12*lane +: 12]  <= 12'd0;
      end else begin
        lane_valid[lane]          <= source_valid && !clear;
        lane_word[12*lane +: 12]  <= source_word;
      end
    end
  end

  // static crossing of the selects
  // The linter takes the reset in disable iff for a synchronous use, which it is not.
  /* verilator lint_off SYNCASYNCNET */
  a_select_static : assert property (@(posedge clk_fwd) disable iff (!rst_fwd_n)
    !clear |-> $stable({skip_high, skip_low}));
  /* verilator lint_on SYNCASYNCNET */

endmodule
