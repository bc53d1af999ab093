// Core half of the APB bridge, window decode and the top registers.
// A request from apb_pclk is seen through a synchronizer, its address and data are taken
// while the request is held, and it is served from the top registers, the pass-map SRAM or
// a partition's cfg bus. Busy and acknowledge go back as flop outputs, with the read data
// and error held until the request falls.
module d2d_reg_bank (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             bridge_req,
  input  logic             bridge_write,
  input  logic [11:0]      bridge_addr,
  input  logic [31:0]      bridge_wdata,
  output logic             bridge_ack,
  output logic             bridge_busy,
  output logic [31:0]      bridge_rdata,
  output logic             bridge_error,

  output logic             train_start,
  output logic             confirm,
  output logic [4:0]       min_width,
  output logic [7:0]       settle,
  output logic [15:0]      lock_timeout,
  input  logic [2:0]       phase,
  input  logic [3:0]       group_failed,
  input  logic [3:0]       group_running,
  input  logic [3:0][21:0] repair_map,
  input  logic             maps_ready_event,
  input  logic             group_failed_event,
  input  logic             complete_event,

  input  logic             sram_owned,
  output logic             sram_enable,
  output logic             sram_write,
  output logic [7:0]       sram_address,
  output logic [31:0]      sram_wdata,
  input  logic [31:0]      sram_rdata,

  output logic             cfg_start,
  output logic [1:0]       cfg_group,
  output logic             cfg_write,
  output logic [7:0]       cfg_addr,
  output logic [15:0]      cfg_wdata,
  input  logic             cfg_done,
  input  logic [15:0]      cfg_rdata,
  input  logic             cfg_error,

  input  logic             release_event,
  input  logic             mismatch_event,
  input  logic [2:0]       mismatch_lines,
  input  logic             timeout_event,
  input  logic [2:0]       timeout_lines,
  input  logic [3:0]       crc_good,
  input  logic [3:0]       crc_bad,
  input  logic [3:0]       partition_irq,
  input  logic [3:0]       latency_last,
  input  logic [3:0]       latency_max,

  output logic             irq_level
);

  localparam logic [31:0] ID_VALUE = 32'hD2D0_0001;

  localparam logic [7:0] OFFSET_ID           = 8'h00;
  localparam logic [7:0] OFFSET_CTRL         = 8'h01;
  localparam logic [7:0] OFFSET_TRAIN_CFG    = 8'h02;
  localparam logic [7:0] OFFSET_TRAIN_STATUS = 8'h03;
  localparam logic [7:0] OFFSET_IRQ_STATUS   = 8'h04;
  localparam logic [7:0] OFFSET_IRQ_ENABLE   = 8'h05;
  localparam logic [7:0] OFFSET_REPAIR_MAP   = 8'h06;
  localparam logic [7:0] OFFSET_LATENCY      = 8'h0C;
  localparam logic [7:0] OFFSET_RELEASED     = 8'h0D;

  // Writable bits of IRQ_STATUS (W1C) and IRQ_ENABLE
  localparam logic [11:0] IRQ_CLEARABLE = 12'hF1F;
  localparam logic [15:0] IRQ_ENABLES   = 16'hFF1F;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SRAM_WAIT,
    CFG_WAIT,
    RESPOND
  } state_t;

  logic              req_sync;
  state_t            state;
  logic              write_q;
  logic [11:0]       addr_q;
  logic [31:0]       wdata_q;
  logic [1:0]        sram_wait;
  logic [3:0]        window;
  logic [7:0]        offset;
  logic              top_valid;
  logic [31:0]       top_read;
  logic              top_write;

  logic [15:0]       irq_status;
  logic [15:0]       irq_enable;
  logic [11:0]       irq_set;
  logic [11:0]       irq_clear;
  logic [3:0]        partition_irq_q;

  logic [10:0]       counter_clear;
  logic [10:0][2:0]  counter_increment;
  logic [10:0][15:0] counter_value;
  logic [3:0]        counter_index;
  logic [15:0][15:0] counter_read;

  d2d_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bridge_req),
    .q     (req_sync)
  );

  assign window    = addr_q[11:8];
  assign offset    = addr_q[7:0];
  assign top_write = state == DECODE && window == 4'd0 && write_q;

  // Counter read table padded to the full 4-bit index, so no index falls outside it
  assign counter_index = offset[3:0] - OFFSET_RELEASED[3:0];
  assign counter_read  = {80'd0, counter_value};

  // Top register read and offset check
  always_comb begin
    top_valid = 1'b1;
    top_read  = '0;
    case (offset)
      OFFSET_ID:           top_read = ID_VALUE;
      OFFSET_CTRL:         top_read = '0;
      OFFSET_TRAIN_CFG:    top_read = {lock_timeout, settle, 3'd0, min_width};
      OFFSET_TRAIN_STATUS: top_read = {20'd0, group_running, group_failed, 1'b0, phase};
      OFFSET_IRQ_STATUS:   top_read = {16'd0, irq_status};
      OFFSET_IRQ_ENABLE:   top_read = {16'd0, irq_enable};
      8'h06, 8'h07, 8'h08, 8'h09:
        top_read = {10'd0, repair_map[offset[1:0] - OFFSET_REPAIR_MAP[1:0]]};
      OFFSET_LATENCY:      top_read = {20'd0, latency_max, 4'd0, latency_last};
      8'h0D, 8'h0E, 8'h0F, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17:
        top_read = {16'd0, counter_read[counter_index]};
      default:             top_valid = 1'b0;
    endcase
  end

  // Bridge and decode
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      write_q      <= 1'b0;
      addr_q       <= '0;
      wdata_q      <= '0;
      sram_wait    <= '0;
      bridge_ack   <= 1'b0;
      bridge_busy  <= 1'b0;
      bridge_rdata <= '0;
      bridge_error <= 1'b0;
      sram_enable  <= 1'b0;
      sram_write   <= 1'b0;
      sram_address <= '0;
      sram_wdata   <= '0;
      cfg_start    <= 1'b0;
      cfg_group    <= '0;
      cfg_write    <= 1'b0;
      cfg_addr     <= '0;
      cfg_wdata    <= '0;
    end else begin
      sram_enable <= 1'b0;
      cfg_start   <= 1'b0;
      case (state)
        IDLE: begin
          if (req_sync) begin
            write_q     <= bridge_write;
            addr_q      <= bridge_addr;
            wdata_q     <= bridge_wdata;
            bridge_busy <= 1'b1;
            state       <= DECODE;
          end
        end

        DECODE: begin
          bridge_rdata <= '0;
          bridge_error <= 1'b0;
          state        <= RESPOND;
          case (window)
            4'd0: begin
              bridge_rdata <= write_q ? 32'd0 : top_read;
              bridge_error <= ~top_valid;
            end
            4'd1: begin
              // The sequencer owns the pass map while training runs
              if (sram_owned) begin
                bridge_error <= 1'b1;
              end else begin
                sram_enable  <= 1'b1;
                sram_write   <= write_q;
                sram_address <= offset;
                sram_wdata   <= wdata_q;
                sram_wait    <= '0;
                state        <= SRAM_WAIT;
              end
            end
            4'd2, 4'd3, 4'd4, 4'd5: begin
              cfg_start <= 1'b1;
              cfg_group <= window[1:0] - 2'd2;
              cfg_write <= write_q;
              cfg_addr  <= offset;
              cfg_wdata <= wdata_q[15:0];
              state     <= CFG_WAIT;
            end
            default: begin
              bridge_error <= 1'b1;
            end
          endcase
        end

        // Address at the SRAM, SRAM output, read data register
        SRAM_WAIT: begin
          sram_wait <= sram_wait + 2'd1;
          if (sram_wait == 2'd2) begin
            bridge_rdata <= write_q ? 32'd0 : sram_rdata;
            state        <= RESPOND;
          end
        end

        CFG_WAIT: begin
          if (cfg_done) begin
            bridge_rdata <= write_q ? 32'd0 : {16'd0, cfg_rdata};
            bridge_error <= cfg_error;
            state        <= RESPOND;
          end
        end

        default: begin
          bridge_ack <= 1'b1;
          if (!req_sync) begin
            bridge_ack  <= 1'b0;
            bridge_busy <= 1'b0;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  // Control and training settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      train_start  <= 1'b0;
      confirm      <= 1'b0;
      min_width    <= 5'd6;
      settle       <= 8'd16;
      lock_timeout <= 16'd4096;
      irq_enable   <= '0;
    end else begin
      train_start <= top_write && offset == OFFSET_CTRL && wdata_q[0];
      confirm     <= top_write && offset == OFFSET_CTRL && wdata_q[1];
      if (top_write && offset == OFFSET_TRAIN_CFG) begin
        min_width    <= wdata_q[4:0];
        settle       <= wdata_q[15:8];
        lock_timeout <= wdata_q[31:16];
      end
      if (top_write && offset == OFFSET_IRQ_ENABLE) begin
        irq_enable <= wdata_q[15:0] & IRQ_ENABLES;
      end
    end
  end

  // Interrupt status: a set in the cycle of a W1C write wins
  assign irq_set = {crc_bad, 3'd0, mismatch_event, timeout_event,
                    complete_event, group_failed_event, maps_ready_event};
  assign irq_clear = (top_write && offset == OFFSET_IRQ_STATUS) ? (wdata_q[11:0] & IRQ_CLEARABLE) : 12'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status      <= '0;
      partition_irq_q <= '0;
      irq_level       <= 1'b0;
    end else begin
      partition_irq_q <= partition_irq;
      irq_status      <= {partition_irq_q, (irq_status[11:0] & ~irq_clear) | irq_set};
      irq_level       <= |(irq_status & irq_enable);
    end
  end

  // Counters: released, mismatch, time-out, CRC good 0..3, CRC bad 0..3
  always_comb begin
    counter_increment[0] = {2'd0, release_event};
    counter_increment[1] = mismatch_lines;
    counter_increment[2] = timeout_lines;
    for (int s = 0; s < 4; s++) begin
      counter_increment[3 + s] = {2'd0, crc_good[s]};
      counter_increment[7 + s] = {2'd0, crc_bad[s]};
    end
    for (int c = 0; c < 11; c++) begin
      counter_clear[c] = top_write && offset == OFFSET_RELEASED + 8'(c);
    end
  end

  for (genvar c = 0; c < 11; c++) begin : g_counter
    d2d_sum_counter u_counter (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (counter_clear[c]),
      .increment (counter_increment[c]),
      .count     (counter_value[c])
    );
  end

endmodule
