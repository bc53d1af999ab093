// Cycles from a release decision to the first ISP beat of that line, last and largest
module d2d_latency_mon (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       release_pulse,
  input  logic       first_beat,
  output logic [3:0] latency_last,
  output logic [3:0] latency_max
);

  logic       running;
  logic [3:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running      <= 1'b0;
      count        <= '0;
      latency_last <= '0;
      latency_max  <= '0;
    end else begin
      if (release_pulse) begin
        running <= 1'b1;
        count   <= 4'd1;
      end else if (running) begin
        if (first_beat) begin
          running      <= 1'b0;
          latency_last <= count;
          if (count > latency_max) begin
            latency_max <= count;
          end
        end else if (count != 4'd15) begin
          count <= count + 4'd1;
        end
      end
    end
  end

endmodule
