// CRC-16/CCITT check of one stripe's output line against the received CRC
//
// The CRC of a beat is linear, so we split it: the first stage registers the beat's own
// term (its CRC from a zero state), and the second advances the running CRC by 48 bits
// and adds that term. Each stage is then a shallow XOR tree. The result is compared a
// cycle after the line's last beat has entered the running CRC.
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

  localparam logic [15:0] Polynomial = 16'h1021;

  // Four pixels, lowest column first, each most significant bit first
  function automatic logic [15:0] beat_term(input logic [47:0] beat);
    logic [15:0] state;
    logic        feedback;
    state = 16'h0000;
    for (int pixel = 0; pixel < 4; pixel++) begin
      for (int bit_index = 11; bit_index >= 0; bit_index--) begin
        feedback = state[15] ^ beat[12 * pixel + bit_index];
        state    = {state[14:0], 1'b0} ^ (feedback ? Polynomial : 16'h0000);
      end
    end
    return state;
  endfunction

  // running CRC shifted on by 48 zero bits
  function automatic logic [15:0] advance(input logic [15:0] previous);
    logic [15:0] state;
    state = previous;
    for (int step = 0; step < 48; step++) begin
      state = {state[14:0], 1'b0} ^ (state[15] ? Polynomial : 16'h0000);
    end
    return state;
  endfunction

  // Both maps are linear, so each CRC bit is the parity of a fixed set of input bits.
  // We write them as masked XOR reductions, which synthesis builds as balanced trees,
  // where the bit-serial form above came out as a long XOR chain.
  function automatic logic [15:0][47:0] beat_masks();
    logic [15:0] column;
    beat_masks = '0;
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      column = beat_term(48'd1 << bit_index);
      for (int crc_bit = 0; crc_bit < 16; crc_bit++) begin
        beat_masks[crc_bit][bit_index] = column[crc_bit];
      end
    end
  endfunction

  function automatic logic [15:0][15:0] advance_masks();
    logic [15:0] column;
    advance_masks = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      column = advance(16'd1 << bit_index);
      for (int crc_bit = 0; crc_bit < 16; crc_bit++) begin
        advance_masks[crc_bit][bit_index] = column[crc_bit];
      end
    end
  endfunction

  localparam logic [15:0][47:0] BeatMasks     = beat_masks();
  localparam logic [15:0][15:0] AdvanceMasks  = advance_masks();
  localparam logic [15:0]       StartAdvanced = advance(16'hFFFF);

  logic [15:0] beat_crc;
  logic [15:0] advanced;
  logic [15:0] term;
  logic        term_valid;
  logic        term_sol;
  logic        term_eol;
  logic [15:0] crc;
  logic [15:0] expected;
  logic        compare;

  always_comb begin
    for (int crc_bit = 0; crc_bit < 16; crc_bit++) begin
      beat_crc[crc_bit] = ^(data & BeatMasks[crc_bit]);
      advanced[crc_bit] = ^(crc & AdvanceMasks[crc_bit]);
    end
  end

  // beat term
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term       <= '0;
      term_valid <= 1'b0;
      term_sol   <= 1'b0;
      term_eol   <= 1'b0;
    end else begin
      term_valid <= valid;
      term_sol   <= sol;
      term_eol   <= eol;
      if (valid) begin
        term <= beat_crc;
      end
    end
  end

  // running CRC and comparison
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc      <= 16'hFFFF;
      expected <= '0;
      compare  <= 1'b0;
      crc_good <= 1'b0;
      crc_bad  <= 1'b0;
    end else begin
      compare  <= term_valid & term_eol;
      crc_good <= compare & (crc == expected);
      crc_bad  <= compare & (crc != expected);
      if (term_valid) begin
        crc <= (term_sol ? StartAdvanced : advanced) ^ term;
      end
      if (valid && eol) begin
        expected <= received_crc;
      end
    end
  end

endmodule
