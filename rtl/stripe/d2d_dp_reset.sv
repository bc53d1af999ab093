// Datapath reset sequencing between the core and the forwarded domain
//
// The core half asserts at once and raises a request level that is synchronized into
// the forwarded domain, where it is the forwarded half of the reset. The forwarded half
// holds it for two more of its own edges before sending it back as the acknowledge:
// the clears take effect at the first of them, so the FIFOs' cleared write pointers
// reach the core no later than the acknowledge does, even when the forwarded clock
// stops again after a few edges. The core half releases only after the acknowledge
// and at least 8 cycles of its own, and drops the request in the same cycle, so the
// core side always leaves the reset before the forwarded side.
module d2d_dp_reset (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic reset_request,
  output logic dp_reset_core,
  output logic in_effect,
  input  logic clk_fwd,
  input  logic rst_fwd_n,
  output logic dp_reset_fwd
);

  logic       request_fwd;
  logic [1:0] cleared_fwd;
  logic       acknowledge;
  logic [2:0] hold_count;
  logic       release_core;

  assign release_core = dp_reset_core && !reset_request && request_fwd && acknowledge && (hold_count == 3'd7);

  // core half
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dp_reset_core <= 1'b1;
      request_fwd   <= 1'b1;
      hold_count    <= 3'd0;
    end else begin
      if (release_core) begin
        dp_reset_core <= 1'b0;
      end else if (reset_request) begin
        dp_reset_core <= 1'b1;
      end

      // A new request waits until the forwarded half has seen the last release.
      if (release_core) begin
        request_fwd <= 1'b0;
      end else if (dp_reset_core && !acknowledge) begin
        request_fwd <= 1'b1;
      end

      if (!dp_reset_core) begin
        hold_count <= 3'd0;
      end else if (hold_count != 3'd7) begin
        hold_count <= hold_count + 3'd1;
      end
    end
  end

  // forwarded half and its acknowledge
  d2d_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_request (
    .clk   (clk_fwd),
    .rst_n (rst_fwd_n),
    .d     (request_fwd),
    .q     (dp_reset_fwd)
  );

  always_ff @(posedge clk_fwd or negedge rst_fwd_n) begin
    if (!rst_fwd_n) begin
      cleared_fwd <= 2'b11;
    end else begin
      cleared_fwd <= {cleared_fwd[0], dp_reset_fwd};
    end
  end

  d2d_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_acknowledge (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (cleared_fwd[1]),
    .q     (acknowledge)
  );

  assign in_effect = dp_reset_core && request_fwd && acknowledge;

  // hold time and acknowledge before the release
  // The linter takes the reset in disable iff for a synchronous use, which it is not.
  /* verilator lint_off SYNCASYNCNET */
  a_hold_length : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    $fell(dp_reset_core) |-> $past(dp_reset_core, 1) && $past(dp_reset_core, 2) && $past(dp_reset_core, 3)
      && $past(dp_reset_core, 4) && $past(dp_reset_core, 5) && $past(dp_reset_core, 6)
      && $past(dp_reset_core, 7) && $past(dp_reset_core, 8));

  a_release_acknowledged : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    $fell(dp_reset_core) |-> $past(acknowledge));
  /* verilator lint_on SYNCASYNCNET */

endmodule
