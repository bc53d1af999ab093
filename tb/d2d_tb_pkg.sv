// Sizes, codes, register addresses and helpers shared by the testbench
`timescale 1ns/1ps
package d2d_tb_pkg;

  localparam int GROUPS         = 4;
  localparam int PHYSICAL_LANES = 26;
  localparam int LOGICAL_LANES  = 24;
  localparam int LINE_WORDS     = 45;
  localparam int LINE_PIXELS    = 1008;
  localparam int LINE_BEATS     = 252;
  localparam int LINE_CYCLES    = 270;
  localparam int TAPS           = 32;

  localparam logic [11:0] START_CODE = 12'hFFF;
  localparam logic [11:0] ALIGN_WORD = 12'h5A3;
  localparam logic [11:0] IDLE_WORD  = 12'h000;

  // Top registers
  localparam int REG_ID             = 'h000;
  localparam int REG_CTRL           = 'h004;
  localparam int REG_TRAIN_CFG      = 'h008;
  localparam int REG_TRAIN_STATUS   = 'h00C;
  localparam int REG_IRQ_STATUS     = 'h010;
  localparam int REG_IRQ_ENABLE     = 'h014;
  localparam int REG_REPAIR_MAP     = 'h018;
  localparam int REG_LATENCY        = 'h030;
  localparam int REG_LINES_RELEASED = 'h034;
  localparam int REG_LINES_MISMATCH = 'h038;
  localparam int REG_LINES_TIMEOUT  = 'h03C;
  localparam int REG_CRC_GOOD       = 'h040;
  localparam int REG_CRC_BAD        = 'h050;
  localparam int PASS_MAP           = 'h400;

  // Partition registers, by register number
  localparam int P_CTRL         = 'h00;
  localparam int P_STATUS       = 'h01;
  localparam int P_REPAIR       = 'h02;
  localparam int P_LOCKED_LO    = 'h03;
  localparam int P_LOCKED_HI    = 'h04;
  localparam int P_LOST_LO      = 'h05;
  localparam int P_LOST_HI      = 'h06;
  localparam int P_MISSING_LO   = 'h07;
  localparam int P_MISSING_HI   = 'h08;
  localparam int P_LINES        = 'h09;
  localparam int P_DROP_FULL    = 'h0A;
  localparam int P_DROP_HEADER  = 'h0B;
  localparam int P_FLUSHES      = 'h0C;
  localparam int P_DROP_RELEASE = 'h0D;
  localparam int P_IRQ_STATUS   = 'h0E;
  localparam int P_IRQ_ENABLE   = 'h0F;
  localparam int P_SWEEP_TAP    = 'h10;
  localparam int P_CLOCK_STOPS  = 'h11;
  localparam int P_LINE_TIMEOUTS = 'h12;
  localparam int P_DROP_PARTIAL = 'h13;
  localparam int P_PRBS_ERRORS  = 'h20;
  localparam int P_EYE          = 'h40;
  localparam int P_ALIGN        = 'h60;

  function automatic int partition_address(int group, int register);
    return 'h800 + 'h400 * group + 4 * register;
  endfunction

  // Top IRQ_STATUS bits
  localparam int IRQ_MAPS_READY = 0;
  localparam int IRQ_GROUP_FAIL = 1;
  localparam int IRQ_TRAINED    = 2;
  localparam int IRQ_TIMEOUT    = 3;
  localparam int IRQ_MISMATCH   = 4;
  localparam int IRQ_CRC        = 8;
  localparam int IRQ_PARTITION  = 12;

  // Partition IRQ_STATUS bits
  localparam int PIRQ_LOST   = 0;
  localparam int PIRQ_FLUSH  = 1;
  localparam int PIRQ_HEADER = 2;
  localparam int PIRQ_FULL   = 3;
  localparam int PIRQ_STOP   = 4;
  localparam int PIRQ_TIMEOUT = 5;

  // Forwarded clock stop and line time-out, in clk_core cycles
  localparam int STOP_CYCLES         = 16;
  localparam int LINE_TIMEOUT_CYCLES = 24;

  typedef enum int {SEND_IDLE, SEND_PRBS, SEND_ALIGN, SEND_MISSION} send_mode_e;

  // One entry of a sensor schedule: a line, or a run of idle words
  typedef struct {
    bit          idle;
    int          idle_words;
    bit [1:0]    kind;
    bit [9:0]    number;
    int          content;        // line whose pixels are sent (differs from number for a wrong header)
    bit [23:0]   header_lanes;   // logical lanes that send header_value instead of the header
    bit [11:0]   header_value;
    bit          header_spread;  // lane i sends header_value + i, so no two copies agree
    int          error_column;   // pixel sent with error_bit inverted, -1 for none
    int          error_bit;
    bit          trailer_error;  // CRC bit 0 inverted in the trailer
  } entry_t;

  function automatic entry_t line_entry(bit [1:0] kind, int number);
    entry_t entry;
    entry.idle = 1'b0;
    entry.idle_words = 0;
    entry.kind = kind;
    entry.number = number[9:0];
    entry.content = number;
    entry.header_lanes = '0;
    entry.header_value = '0;
    entry.header_spread = 1'b0;
    entry.error_column = -1;
    entry.error_bit = 0;
    entry.trailer_error = 1'b0;
    return entry;
  endfunction

  function automatic entry_t idle_entry(int words);
    entry_t entry;
    entry = line_entry(2'd0, 0);
    entry.idle = 1'b1;
    entry.idle_words = words;
    return entry;
  endfunction

  // Pixel of a stripe, never 0x000 or 0xFFF
  function automatic logic [11:0] pixel_value(int unsigned seed, int stripe, int content, int column);
    int unsigned mix;
    mix = seed * 32'h9E3779B1;
    mix = mix ^ (stripe * 32'h85EBCA6B);
    mix = mix ^ (content * 32'hC2B2AE35);
    mix = mix ^ (column * 32'h27D4EB2F);
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B3C6D;
    mix = mix ^ (mix >> 12);
    mix = mix * 32'h297A2D39;
    mix = mix ^ (mix >> 15);
    if (mix[11:0] == 12'h000) return 12'h001;
    if (mix[11:0] == 12'hFFF) return 12'hFFE;
    return mix[11:0];
  endfunction

  // CRC-16/CCITT step over one 12-bit pixel, most significant bit first
  function automatic logic [15:0] crc_pixel(logic [15:0] crc, logic [11:0] pixel);
    logic feedback;
    for (int b = 11; b >= 0; b--) begin
      feedback = crc[15] ^ pixel[b];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // Signed difference a - b of two line numbers modulo 1024
  function automatic int line_difference(int a, int b);
    int d;
    d = (a - b) & 1023;
    if (d >= 512) d = d - 1024;
    return d;
  endfunction

endpackage
