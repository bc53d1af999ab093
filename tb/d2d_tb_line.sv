// One stripe line as the reference model decoded it from the lanes
`timescale 1ns/1ps
import d2d_tb_pkg::*;

class d2d_tb_line;

  int          stripe;
  bit [1:0]    kind;
  bit [9:0]    number;
  logic [11:0] pixels [LINE_PIXELS];
  logic [15:0] crc;
  longint      complete;    // core cycle at which the top sees it complete
  bit          run_start;
  bit          run_start_unsure;   // its start code came next to the 24-cycle gap

  function new(int stripe_index);
    stripe = stripe_index;
    kind = '0;
    number = '0;
    crc = '0;
    complete = 0;
    run_start = 1'b0;
    run_start_unsure = 1'b0;
  endfunction

  function logic [47:0] beat(int index);
    return {pixels[4 * index + 3], pixels[4 * index + 2], pixels[4 * index + 1], pixels[4 * index]};
  endfunction

  function bit crc_good();
    logic [15:0] value;
    value = 16'hFFFF;
    for (int column = 0; column < LINE_PIXELS; column++) value = crc_pixel(value, pixels[column]);
    return value == crc;
  endfunction

endclass
