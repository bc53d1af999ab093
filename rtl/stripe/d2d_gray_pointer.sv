// Deskew FIFO pointer over 2 x DEPTH codes from the middle of a reflected Gray code
//
// The position counts from First to Last, the middle 2 x DEPTH values of a binary
// range of 2^CodeWidth. Their reflected Gray codes are mirror images about the middle,
// so First and Last differ in the top bit only and the wrap changes one bit as every
// other step does. The code output comes straight from a register for the synchronizer.
module d2d_gray_pointer #(
  parameter int DEPTH = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear,
  input  logic                         advance,
  output logic [$clog2(DEPTH)-1:0]     address,
  output logic [$clog2(2*DEPTH)-1:0]   position_next,
  output logic [$clog2(2*DEPTH)-1:0]   code
);

  localparam int CodeWidth    = $clog2(2 * DEPTH);
  localparam int AddressWidth = $clog2(DEPTH);
  localparam logic [CodeWidth-1:0] First = CodeWidth'((1 << (CodeWidth - 1)) - DEPTH);
  localparam logic [CodeWidth-1:0] Last  = CodeWidth'((1 << (CodeWidth - 1)) + DEPTH - 1);
  localparam logic [CodeWidth-1:0] FirstCode = First ^ (First >> 1);
  localparam logic [AddressWidth-1:0] LastAddress = AddressWidth'(DEPTH - 1);

  logic [CodeWidth-1:0]    position;
  logic [AddressWidth-1:0] address_next;

  // next position
  always_comb begin
    position_next = position;
    address_next  = address;
    if (advance) begin
      position_next = (position == Last) ? First : position + 1'b1;
      address_next  = (address == LastAddress) ? '0 : address + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= First;
      address  <= '0;
      code     <= FirstCode;
    end else if (clear) begin
      position <= First;
      address  <= '0;
      code     <= FirstCode;
    end else begin
      position <= position_next;
      address  <= address_next;
      code     <= position_next ^ (position_next >> 1);
    end
  end

endmodule
