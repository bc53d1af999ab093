// Master of the four partition cfg buses, shared by the training sequencer and APB.
// A sequencer request names a set of buses and is issued on all of them in the same
// cycle once none of them has a request outstanding. An APB request goes to one bus and
// waits while a sequencer request for that bus is pending, so the sequencer goes first.
// Every bus carries at most one request until its cfg_ready returns. An APB request that
// takes SLOW_CYCLES or more to answer is reported as not answered, since a partition ends a
// forwarded read that got no acknowledge with 0 after its own, longer time-out.
module d2d_cfg_master (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             seq_start,
  input  logic [3:0]       seq_mask,
  input  logic             seq_write,
  input  logic [7:0]       seq_addr,
  input  logic [3:0][15:0] seq_wdata,
  output logic             seq_done,
  output logic [3:0][15:0] seq_rdata,

  input  logic             apb_start,
  input  logic [1:0]       apb_group,
  input  logic             apb_write,
  input  logic [7:0]       apb_addr,
  input  logic [15:0]      apb_wdata,
  output logic             apb_done,
  output logic [15:0]      apb_rdata,
  output logic             apb_error,

  output logic [3:0]       cfg_sel,
  output logic [3:0]       cfg_write,
  output logic [3:0][7:0]  cfg_addr,
  output logic [3:0][15:0] cfg_wdata,
  input  logic [3:0][15:0] cfg_rdata,
  input  logic [3:0]       cfg_ready
);

  localparam logic [5:0] SLOW_CYCLES = 6'd32;

  logic [3:0]       ready_q;
  logic [3:0][15:0] rdata_q;
  logic [3:0]       outstanding;
  logic [3:0]       seq_owner;
  logic             seq_pending;
  logic             seq_active;
  logic [3:0]       seq_left;
  logic             apb_pending;
  logic             seq_issue;
  logic [3:0]       apb_target;
  logic             apb_issue;
  logic [5:0]       apb_timer;

  // Return path registered beside the bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= '0;
      rdata_q <= '0;
    end else begin
      ready_q <= cfg_ready;
      rdata_q <= cfg_rdata;
    end
  end

  assign seq_issue  = seq_pending & ((outstanding & seq_mask) == 4'b0000);
  assign apb_target = 4'b0001 << apb_group;
  assign apb_issue  = apb_pending & ((outstanding & apb_target) == 4'b0000)
                      & ~(seq_pending & ((seq_mask & apb_target) != 4'b0000));

  // Issue and completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_pending <= 1'b0;
      seq_active  <= 1'b0;
      seq_left    <= '0;
      seq_done    <= 1'b0;
      seq_rdata   <= '0;
      apb_pending <= 1'b0;
      apb_done    <= 1'b0;
      apb_rdata   <= '0;
      apb_error   <= 1'b0;
      apb_timer   <= '0;
      outstanding <= '0;
      seq_owner   <= '0;
      cfg_sel     <= '0;
      cfg_write   <= '0;
      cfg_addr    <= '0;
      cfg_wdata   <= '0;
    end else begin
      seq_done <= 1'b0;
      apb_done <= 1'b0;
      cfg_sel  <= '0;

      if (seq_start) begin
        seq_pending <= 1'b1;
      end
      if (apb_start) begin
        apb_pending <= 1'b1;
      end

      if (apb_issue) begin
        apb_timer <= '0;
      end else if (apb_timer != 6'h3F) begin
        apb_timer <= apb_timer + 6'd1;
      end

      for (int g = 0; g < 4; g++) begin
        if (ready_q[g] && outstanding[g]) begin
          outstanding[g] <= 1'b0;
          if (seq_owner[g]) begin
            seq_rdata[g] <= rdata_q[g];
            seq_left[g]  <= 1'b0;
          end else begin
            apb_rdata <= (apb_timer >= SLOW_CYCLES) ? 16'd0 : rdata_q[g];
            apb_error <= apb_timer >= SLOW_CYCLES;
            apb_done  <= 1'b1;
          end
        end
      end

      if (seq_active && seq_left == 4'b0000) begin
        seq_active <= 1'b0;
        seq_done   <= 1'b1;
      end

      if (seq_issue) begin
        seq_pending <= 1'b0;
        seq_active  <= 1'b1;
        seq_left    <= seq_mask;
        for (int g = 0; g < 4; g++) begin
          if (seq_mask[g]) begin
            outstanding[g] <= 1'b1;
            seq_owner[g]   <= 1'b1;
            cfg_sel[g]     <= 1'b1;
            cfg_write[g]   <= seq_write;
            cfg_addr[g]    <= seq_addr;
            cfg_wdata[g]   <= seq_wdata[g];
          end
        end
      end

      if (apb_issue) begin
        apb_pending                <= 1'b0;
        outstanding[apb_group]     <= 1'b1;
        seq_owner[apb_group]       <= 1'b0;
        cfg_sel[apb_group]         <= 1'b1;
        cfg_write[apb_group]       <= apb_write;
        cfg_addr[apb_group]        <= apb_addr;
        cfg_wdata[apb_group]       <= apb_wdata;
      end
    end
  end

endmodule
