// Top stages of one stripe up to the ISP output register
module d2d_stripe_pipe (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [47:0] out_data,
  input  logic        out_valid,
  input  logic        out_sol,
  input  logic        out_eol,
  input  logic        out_sof,
  input  logic        out_eof,
  input  logic [15:0] out_crc,

  output logic [47:0] side_data,
  output logic        side_valid,
  output logic        side_sol,
  output logic        side_eol,
  output logic [15:0] side_crc,

  output logic [47:0] isp_data,
  output logic        isp_valid,
  output logic        isp_sol,
  output logic        isp_eol,
  output logic        isp_sof,
  output logic        isp_eof
);

  logic        side_sof;
  logic        side_eof;
  logic [47:0] column_data;
  logic        column_valid;
  logic        column_sol;
  logic        column_eol;
  logic        column_sof;
  logic        column_eof;

  // Flags and the ISP registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_valid   <= 1'b0;
      side_sol     <= 1'b0;
      side_eol     <= 1'b0;
      side_sof     <= 1'b0;
      side_eof     <= 1'b0;
      column_valid <= 1'b0;
      column_sol   <= 1'b0;
      column_eol   <= 1'b0;
      column_sof   <= 1'b0;
      column_eof   <= 1'b0;
      isp_data     <= '0;
      isp_valid    <= 1'b0;
      isp_sol      <= 1'b0;
      isp_eol      <= 1'b0;
      isp_sof      <= 1'b0;
      isp_eof      <= 1'b0;
    end else begin
      side_valid   <= out_valid;
      side_sol     <= out_sol;
      side_eol     <= out_eol;
      side_sof     <= out_sof;
      side_eof     <= out_eof;
      column_valid <= side_valid;
      column_sol   <= side_sol;
      column_eol   <= side_eol;
      column_sof   <= side_sof;
      column_eof   <= side_eof;
      isp_data     <= column_data;
      isp_valid    <= column_valid;
      isp_sol      <= column_sol;
      isp_eol      <= column_eol;
      isp_sof      <= column_sof;
      isp_eof      <= column_eof;
    end
  end

  // Pixels and CRC of the first two stages
  // They have no reset. The partition holds its outputs at zero in reset and between beats, so they
  // are zero two clock edges into a core reset, before the ISP registers take them.
  always_ff @(posedge clk) begin
    side_data   <= out_data;
    side_crc    <= out_crc;
    column_data <= side_data;
  end

  // The partition zeroes its output between beats, which the ISP pins rely on.
  // The registers hold their start value until the first clock edge in reset, so the
  // check waits for the reset to end. Verilator counts the disable as a synchronous use.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
    !side_valid |-> (side_data == '0 && !side_sol && !side_eol && !side_sof && !side_eof));
  /* verilator lint_on SYNCASYNCNET */

  // The constraints give the core reset's release two cycles to reach these registers, which lie
  // up to 1.5 mm from its synchronizer. That holds only if their inputs keep the reset values
  // in the cycle of the release and the next, as the partition's idle outputs do.
  logic out_idle;
  assign out_idle = out_data == '0 && !out_valid && !out_sol && !out_eol && !out_sof && !out_eof && out_crc == '0;

  assert property (@(posedge clk) $rose(rst_n) |-> out_idle);
  assert property (@(posedge clk) $rose(rst_n) |=> out_idle);

endmodule
