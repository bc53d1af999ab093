// CRC-16/CCITT check of one stripe's output line against the received CRC
module d2d_crc16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic        sol,
  input  logic        eol,
  input  logic [47:0] data,
  input  logic [15:0] received_crc,
  output logic        crc_good,
  output logic        crc_bad
);

  logic [15:0] crc;
  logic [15:0] crc_next;
  logic [15:0] expected;
  logic        compare;

  // Four pixels, lowest column first, each most significant bit first
  always_comb begin
    logic feedback;
    crc_next = sol ? 16'hFFFF : crc;
    for (int pixel = 0; pixel < 4; pixel++) begin
      for (int bit_index = 11; bit_index >= 0; bit_index--) begin
        feedback = crc_next[15] ^ data[12 * pixel + bit_index];
        crc_next = {crc_next[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
      end
    end
  end

  // The comparison is a cycle after the last beat, to keep it off the XOR tree
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc      <= 16'hFFFF;
      expected <= '0;
      compare  <= 1'b0;
      crc_good <= 1'b0;
      crc_bad  <= 1'b0;
    end else begin
      compare  <= valid & eol;
      crc_good <= compare & (crc == expected);
      crc_bad  <= compare & (crc != expected);
      if (valid) begin
        crc <= crc_next;
      end
      if (valid && eol) begin
        expected <= received_crc;
      end
    end
  end

endmodule
