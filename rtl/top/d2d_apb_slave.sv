// APB3 slave on apb_pclk and the requesting half of the bridge into clk_core.
// A transfer raises a 4-phase request that holds its address and data until the core
// acknowledges, and a new request waits until the core reports idle again. While the
// core is in reset, and for 3 cycles after, transfers end at once with pslverr.
// The core-in-reset flag also resets the request and the transfer state, so an
// acknowledge that crosses a core reset never completes a transfer. A transfer that the
// core does not answer ends with pslverr in its 128th access cycle. The request then
// drops, and a new one waits 4 cycles and until the core is seen idle, so that a late
// acknowledge is taken by no transfer.
module d2d_apb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        rst_core_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [13:2] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        bridge_req,
  output logic        bridge_write,
  output logic [11:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic        bridge_busy,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_error
);

  // Access cycle in which pready is registered for a time-out, the 127th
  localparam logic [6:0] TIMEOUT_CYCLE = 7'd126;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    CHECK,
    DRAIN
  } state_t;

  logic   core_out_of_reset;
  logic   core_up;
  logic   bridge_rst_n;
  logic   ack_sync;
  logic   busy_sync;
  state_t state;
  logic       access;
  logic       error_hold;
  logic [6:0] access_timer;
  logic       timeout;
  logic       handover;
  logic [1:0] drain_count;

  // Core-in-reset flag, third stage delays the release
  d2d_reset_sync u_core_flag (
    .clk       (clk),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_out_of_reset)
  );

  always_ff @(posedge clk or negedge core_out_of_reset) begin
    if (!core_out_of_reset) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  // Both inputs are outputs of reset synchronizers on this clock, so the AND is glitch free
  // and releases synchronously. In scan mode core_up is a chain flop, so the pin alone resets.
  assign bridge_rst_n = scan_mode ? rst_n : (rst_n & core_up);

  // Busy resets to 1, so that after an APB reset no request starts before the core is seen idle.
  d2d_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b10)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({bridge_busy, bridge_ack}),
    .q     ({busy_sync, ack_sync})
  );

  assign access = psel & penable & ~pready;

  // Access phase length
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_timer <= '0;
    end else if (!access) begin
      access_timer <= '0;
    end else if (access_timer != 7'h7F) begin
      access_timer <= access_timer + 7'd1;
    end
  end

  // An acknowledge seen in the last cycle still completes the transfer.
  assign timeout = access && (access_timer == TIMEOUT_CYCLE) && (state != CHECK)
                   && !(state == WAIT_ACK && ack_sync);

  assign handover = state == IDLE && access && !ack_sync && !busy_sync && !timeout;

  // Request and transfer state
  always_ff @(posedge clk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      state       <= IDLE;
      bridge_req  <= 1'b0;
      drain_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (handover) begin
            state      <= WAIT_ACK;
            bridge_req <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (ack_sync) begin
            state      <= CHECK;
            bridge_req <= 1'b0;
          end else if (timeout) begin
            state       <= DRAIN;
            bridge_req  <= 1'b0;
            drain_count <= '0;
          end
        end
        DRAIN: begin
          if (drain_count != 2'd3) begin
            drain_count <= drain_count + 2'd1;
          end else if (!ack_sync && !busy_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Request payload. It has no reset: the core's synchronizer can still show a request
  // after an APB reset, and the core then takes these registers as they stand.
  always_ff @(posedge clk) begin
    if (handover) begin
      bridge_write <= pwrite;
      bridge_addr  <= paddr[13:2];
      bridge_wdata <= pwdata;
    end
  end

  // Response. The core result is taken when the acknowledge is seen and handed out one
  // cycle later only if the core has not gone into reset in between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pready     <= 1'b0;
      pslverr    <= 1'b0;
      prdata     <= '0;
      error_hold <= 1'b0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      if (state == WAIT_ACK && ack_sync) begin
        prdata     <= bridge_rdata;
        error_hold <= bridge_error;
      end
      if (state == CHECK) begin
        pready  <= 1'b1;
        pslverr <= error_hold;
      end else if ((access && !core_up) || timeout) begin
        pready  <= 1'b1;
        pslverr <= 1'b1;
        prdata  <= '0;
      end
    end
  end

endmodule
