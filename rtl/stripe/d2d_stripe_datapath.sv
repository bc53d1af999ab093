// Datapath of a stripe from the 24 logical lanes to the stripe output
//
// The deskew FIFOs take the lane words on the forwarded clock. On the core clock the
// lane aligner pops them a line at a time, the word assembler votes on the header and
// packs the pixels into SRAM words, and the line buffer holds up to four lines until
// they are released or dropped.
module d2d_stripe_datapath #(
  parameter int DESKEW_DEPTH = 16
) (
  input  logic          clk_fwd,
  input  logic          rst_fwd_n,
  input  logic          dp_reset_fwd,
  input  logic [23:0]   lane_valid,
  input  logic [287:0]  lane_word,
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          dp_reset_core,
  input  logic          clock_gap,
  input  logic          clock_stop,
  input  logic          scan_en,
  input  logic          lb_release,
  input  logic          lb_drop,
  output logic [2:0]    lb_count,
  output logic [9:0]    lb_line,
  output logic          lb_busy,
  output logic          lb_next_valid,
  output logic          lb_next_follows,
  output logic          lb_run_start,
  output logic          lb_lost,
  output logic [47:0]   out_data,
  output logic          out_valid,
  output logic          out_sol,
  output logic          out_eol,
  output logic          out_sof,
  output logic          out_eof,
  output logic [15:0]   out_crc,
  output logic          aligner_holding,
  output logic          event_line_written,
  output logic          event_drop_full,
  output logic          event_drop_header,
  output logic          event_flush,
  output logic          event_line_timeout,
  output logic [23:0]   flush_missing,
  output logic          event_drop_release,
  output logic [23:0]   event_lost_lock,
  output logic          event_drop_partial
);

  logic [23:0]  lane_empty;
  logic [287:0] lane_head;
  logic [23:0]  lane_pop;
  logic         line_abort;
  logic         assembler_clear;
  logic         buffer_abort;

  logic         set_ready;
  logic         set_load;
  logic [5:0]   set_word;
  logic         line_start;
  logic         header_done;
  logic         header_ok;
  logic [11:0]  header_word;
  logic         line_end;
  logic [15:0]  line_crc;
  logic         write_valid;
  logic [7:0]   write_address;
  logic [47:0]  write_data;

  // deskew FIFOs
  // Their full flags are not used: a write into a full FIFO is dropped, and the lane
  // then fails the start code check of the next line.
  for (genvar lane = 0; lane < 24; lane++) begin : g_lane
    d2d_deskew_fifo #(
      .DEPTH (DESKEW_DEPTH)
    ) u_fifo (
      .wr_clk   (clk_fwd),
      .wr_rst_n (rst_fwd_n),
      .wr_clear (dp_reset_fwd),
      .wr_gap   (clock_gap),
      .wr_valid (lane_valid[lane]),
      .wr_data  (lane_word[12*lane +: 12]),
      /* verilator lint_off PINCONNECTEMPTY */
      .wr_full  (),
      /* verilator lint_on PINCONNECTEMPTY */
      .scan_en  (scan_en),
      .rd_clk   (clk_core),
      .rd_rst_n (rst_core_n),
      .rd_clear (dp_reset_core),
      .rd_pop   (lane_pop[lane]),
      .rd_empty (lane_empty[lane]),
      .rd_data  (lane_head[12*lane +: 12])
    );
  end

  // lane aligner
  d2d_lane_aligner #(
    .DEPTH (DESKEW_DEPTH)
  ) u_lane_aligner (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .clear              (dp_reset_core),
    .lane_empty         (lane_empty),
    .lane_head          (lane_head),
    .lane_pop           (lane_pop),
    .set_ready          (set_ready),
    .header_valid       (header_ok),
    .line_type          (header_word[11:10]),
    .set_load           (set_load),
    .set_word           (set_word),
    .holding            (aligner_holding),
    .line_abort         (line_abort),
    .event_line_timeout (event_line_timeout),
    .event_flush        (event_flush),
    .flush_missing      (flush_missing),
    .event_lost_lock    (event_lost_lock)
  );

  // word assembler, also cleared when the aligner gives up a line
  assign assembler_clear = dp_reset_core | line_abort;

  d2d_word_assembler u_word_assembler (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .clear         (assembler_clear),
    .scan_en       (scan_en),
    .set_load      (set_load),
    .set_word      (set_word),
    .set_data      (lane_head),
    .set_ready     (set_ready),
    .line_start    (line_start),
    .header_done   (header_done),
    .header_ok     (header_ok),
    .header_word   (header_word),
    .line_end      (line_end),
    .line_crc      (line_crc),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // line buffer and stripe output
  assign buffer_abort = clock_stop | line_abort;

  d2d_line_buffer u_line_buffer (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .clear              (dp_reset_core),
    .line_abort         (buffer_abort),
    .line_start         (line_start),
    .header_done        (header_done),
    .header_ok          (header_ok),
    .header_word        (header_word),
    .line_end           (line_end),
    .line_crc           (line_crc),
    .write_valid        (write_valid),
    .write_address      (write_address),
    .write_data         (write_data),
    .lb_release         (lb_release),
    .lb_drop            (lb_drop),
    .lb_count           (lb_count),
    .lb_line            (lb_line),
    .lb_busy            (lb_busy),
    .lb_next_valid      (lb_next_valid),
    .lb_next_follows    (lb_next_follows),
    .lb_run_start       (lb_run_start),
    .lb_lost            (lb_lost),
    .out_data           (out_data),
    .out_valid          (out_valid),
    .out_sol            (out_sol),
    .out_eol            (out_eol),
    .out_sof            (out_sof),
    .out_eof            (out_eof),
    .out_crc            (out_crc),
    .event_line_written (event_line_written),
    .event_drop_full    (event_drop_full),
    .event_drop_header  (event_drop_header),
    .event_drop_release (event_drop_release),
    .event_drop_partial (event_drop_partial)
  );

endmodule
