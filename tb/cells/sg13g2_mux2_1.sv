// Behavioural model of a kit cell that the RTL instantiates, for simulation only
`timescale 1ns/1ps

module sg13g2_mux2_1 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);

  assign X = S ? A1 : A0;

endmodule
