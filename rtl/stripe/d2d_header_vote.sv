// Majority vote over the 24 header copies of a line, 12 copies a cycle
//
// A value held by at least 13 copies also wins every bit vote, so the bitwise majority
// is the only candidate. The first two cycles count the ones of each bit, the next two
// count the copies equal to the candidate, and in the fifth the header is found good
// with 13 or more.
module d2d_header_vote (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         restart,
  input  logic         active,
  input  logic [2:0]   phase,
  input  logic [287:0] copies,
  output logic         done,
  output logic         ok,
  output logic [11:0]  value
);

  localparam logic [4:0] Majority = 5'd13;

  logic [11:0] selected [12];
  logic [3:0]  ones [12];
  logic [3:0]  bit_count [12];
  logic [11:0] equal;
  logic [3:0]  equal_count;
  logic [3:0]  equal_low;
  logic [3:0]  equal_high;

  // half of the copies, lanes 0 to 11 in even phases
  for (genvar copy = 0; copy < 12; copy++) begin : g_copy
    assign selected[copy] = phase[0] ? copies[12*(copy + 12) +: 12] : copies[12*copy +: 12];
    assign equal[copy]    = (selected[copy] == value);
  end

  // ones of each bit in this half
  always_comb begin
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      ones[bit_index] = 4'd0;
      for (int copy = 0; copy < 12; copy++) begin
        ones[bit_index] = ones[bit_index] + 4'(selected[copy][bit_index]);
      end
    end
  end

  // copies equal to the candidate in this half
  always_comb begin
    equal_count = 4'd0;
    for (int copy = 0; copy < 12; copy++) begin
      equal_count = equal_count + 4'(equal[copy]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count   <= '{default: 4'd0};
      value       <= 12'd0;
      equal_low   <= 4'd0;
      equal_high  <= 4'd0;
      ok          <= 1'b0;
      done        <= 1'b0;
    end else if (clear) begin
      bit_count   <= '{default: 4'd0};
      value       <= 12'd0;
      equal_low   <= 4'd0;
      equal_high  <= 4'd0;
      ok          <= 1'b0;
      done        <= 1'b0;
    end else begin
      done <= active && (phase == 3'd4);
      if (restart) begin
        ok <= 1'b0;
      end
      if (active) begin
        case (phase)
          3'd0: begin
            bit_count <= ones;
          end
          3'd1: begin
            for (int bit_index = 0; bit_index < 12; bit_index++) begin
              value[bit_index] <= ({1'b0, bit_count[bit_index]} + {1'b0, ones[bit_index]}) >= Majority;
            end
          end
          3'd2: begin
            equal_low <= equal_count;
          end
          3'd3: begin
            equal_high <= equal_count;
          end
          3'd4: begin
            ok <= ({1'b0, equal_low} + {1'b0, equal_high}) >= Majority;
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
