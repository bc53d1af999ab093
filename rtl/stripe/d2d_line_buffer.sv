// Line buffer of four SRAMs, one line each, with the read side to the stripe output
//
// A line is written into a free SRAM from its start code on, and it joins the queue
// of complete lines at its trailer if its header had a majority. A release reads the
// oldest for 252 cycles through the read-control register of its SRAM, the SRAM, the
// SRAM's own output register and the 4:1 select into the output register, so out_valid
// rises 4 cycles after lb_release. The datapath reset drops a partly written line only,
// and so does a line abort, which also counts the line if it was being written.
module d2d_line_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        line_abort,
  input  logic        line_start,
  input  logic        header_done,
  input  logic        header_ok,
  input  logic [11:0] header_word,
  input  logic        line_end,
  input  logic [15:0] line_crc,
  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [47:0] write_data,
  input  logic        lb_release,
  input  logic        lb_drop,
  output logic [2:0]  lb_count,
  output logic [9:0]  lb_line,
  output logic        lb_busy,
  output logic        lb_next_valid,
  output logic        lb_next_follows,
  output logic        lb_run_start,
  output logic        lb_lost,
  output logic [47:0] out_data,
  output logic        out_valid,
  output logic        out_sol,
  output logic        out_eol,
  output logic        out_sof,
  output logic        out_eof,
  output logic [15:0] out_crc,
  output logic        event_line_written,
  output logic        event_drop_full,
  output logic        event_drop_header,
  output logic        event_drop_release,
  output logic        event_drop_partial
);

  localparam logic [7:0] LastAddress = 8'd251;
  localparam logic [1:0] FrameStart  = 2'd1;
  localparam logic [1:0] FrameEnd    = 2'd2;
  localparam logic [4:0] RunGap      = 5'd24;

  // line state
  logic [3:0]  held;
  logic [1:0]  order [4];
  logic [1:0]  order_next [4];
  logic [2:0]  count_next;
  logic        writing;
  logic        header_known;
  logic [1:0]  write_slot;
  logic [1:0]  line_type [4];
  logic [9:0]  line_number [4];
  logic [15:0] line_check [4];
  logic [3:0]  run_start;
  logic [4:0]  since_trailer;

  // read state
  logic        busy_next;
  logic [1:0]  read_slot;
  logic [7:0]  read_address;
  logic        read_last;
  logic [3:0]  ready;

  logic        release_taken;
  logic        drop_taken;
  logic        take;
  logic        complete;
  logic [3:0]  free;
  logic [1:0]  free_slot;
  logic [3:0]  read_mask;
  logic [3:0]  follows [4];
  logic        write_known;
  logic        known_stay;
  logic        known_take;
  logic        follows_stay;
  logic        follows_take;

  // SRAM ports
  logic [3:0]  sram_enable;
  logic [3:0]  sram_write;
  logic [7:0]  sram_address [4];
  logic [47:0] sram_write_data;
  logic [47:0] sram_read_data [4];
  logic [47:0] sram_data [4];

  // read pipeline
  logic        access_valid;
  logic        access_first;
  logic        access_last;
  logic [1:0]  access_slot;
  logic        data_valid;
  logic        data_first;
  logic        data_last;
  logic [1:0]  data_slot;

  // release and drop of the oldest complete line
  assign release_taken = lb_release && !lb_drop && (lb_count != 3'd0) && !lb_busy;
  assign drop_taken    = lb_drop && (lb_count != 3'd0);
  assign take          = release_taken || drop_taken;
  assign complete      = line_end && writing && !clear && !line_abort;
  assign read_last     = (read_address == LastAddress);

  always_comb begin
    logic [2:0] remaining;
    order_next = order;
    if (take) begin
      order_next[0] = order[1];
      order_next[1] = order[2];
      order_next[2] = order[3];
    end
    remaining = lb_count - 3'(take);
    if (complete) begin
      order_next[remaining[1:0]] = write_slot;
    end
    count_next = remaining + 3'(complete);
  end

  assign busy_next = release_taken || (lb_busy && !read_last);

  // slot b's line number is slot a's plus one
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        follows[a][b] = line_number[b] == line_number[a] + 10'd1;
      end
    end
  end

  // Line after the oldest: the second complete line, or the one being written once its header is
  // in. It is worked out both with and without a take in this cycle, and the take only selects,
  // because lb_release and lb_drop arrive late in the cycle.
  assign write_known = writing && header_known && !complete && !line_abort && !clear;

  always_comb begin
    known_stay   = 1'b0;
    follows_stay = 1'b0;
    if (lb_count >= 3'd2) begin
      known_stay   = 1'b1;
      follows_stay = follows[order[0]][order[1]];
    end else if (lb_count == 3'd1) begin
      known_stay   = complete || write_known;
      follows_stay = follows[order[0]][write_slot];
    end

    known_take   = 1'b0;
    follows_take = 1'b0;
    if (lb_count >= 3'd3) begin
      known_take   = 1'b1;
      follows_take = follows[order[1]][order[2]];
    end else if (lb_count == 3'd2) begin
      known_take   = complete || write_known;
      follows_take = follows[order[1]][write_slot];
    end
  end

  // free SRAM for a new line, lowest first
  assign read_mask = lb_busy ? (4'b0001 << read_slot) : 4'b0000;
  assign free      = ~held & ~read_mask;

  always_comb begin
    free_slot = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (free[slot]) begin
        free_slot = 2'(slot);
      end
    end
  end

  // write side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing            <= 1'b0;
      header_known       <= 1'b0;
      since_trailer      <= RunGap;
      lb_lost            <= 1'b0;
      write_slot         <= 2'd0;
      event_drop_full    <= 1'b0;
      event_drop_header  <= 1'b0;
      event_line_written <= 1'b0;
      event_drop_partial <= 1'b0;
    end else if (clear) begin
      writing            <= 1'b0;
      header_known       <= 1'b0;
      since_trailer      <= RunGap;
      lb_lost            <= 1'b0;
      event_drop_full    <= 1'b0;
      event_drop_header  <= 1'b0;
      event_line_written <= 1'b0;
      event_drop_partial <= 1'b0;
    end else begin
      event_drop_full    <= line_start && (free == 4'b0000);
      event_drop_header  <= header_done && !header_ok && writing;
      event_line_written <= complete;
      event_drop_partial <= line_abort && writing;
      lb_lost            <= (header_done && !header_ok && writing) || (line_abort && writing)
                          || (line_start && free == 4'b0000);
      if (line_abort) begin
        writing <= 1'b0;
      end else if (line_start) begin
        writing    <= (free != 4'b0000);
        write_slot <= free_slot;
      end else if ((header_done && !header_ok) || line_end) begin
        writing <= 1'b0;
      end

      if (line_abort || line_start) begin
        header_known <= 1'b0;
      end else if (header_done && writing) begin
        header_known <= header_ok;
      end

      // A line that starts 24 cycles or more after the last trailer, or after an abort, starts a run
      if (line_abort) begin
        since_trailer <= RunGap;
      end else if (line_end) begin
        since_trailer <= 5'd0;
      end else if (since_trailer != RunGap) begin
        since_trailer <= since_trailer + 5'd1;
      end
    end
  end

  // line information of each SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_type   <= '{default: 2'd0};
      line_number <= '{default: 10'd0};
      line_check  <= '{default: 16'd0};
      run_start   <= 4'b0000;
    end else begin
      if (line_start && free != 4'b0000) begin
        run_start[free_slot] <= since_trailer == RunGap;
      end
      if (header_done && writing) begin
        line_type[write_slot]   <= header_word[11:10];
        line_number[write_slot] <= header_word[9:0];
      end
      if (complete) begin
        line_check[write_slot] <= line_crc;
      end
    end
  end

  // queue of complete lines and the read state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held               <= 4'b0000;
      order              <= '{default: 2'd0};
      lb_count           <= 3'd0;
      lb_line            <= 10'd0;
      lb_busy            <= 1'b0;
      lb_next_valid      <= 1'b0;
      lb_next_follows    <= 1'b0;
      lb_run_start       <= 1'b0;
      read_slot          <= 2'd0;
      read_address       <= 8'd0;
      ready              <= 4'b0000;
      event_drop_release <= 1'b0;
    end else begin
      order    <= order_next;
      lb_count <= count_next;
      lb_line  <= line_number[order_next[0]];
      lb_busy  <= busy_next;

      lb_next_valid   <= take ? known_take : known_stay;
      lb_next_follows <= take ? known_take && follows_take : known_stay && follows_stay;
      lb_run_start    <= run_start[order_next[0]];

      held <= (held & ~(take ? (4'b0001 << order[0]) : 4'b0000))
            | (complete ? (4'b0001 << write_slot) : 4'b0000);

      if (release_taken) begin
        read_slot    <= order[0];
        read_address <= 8'd0;
      end else if (lb_busy) begin
        read_address <= read_address + 8'd1;
      end

      // SRAM that the next release starts, so lb_release meets one gate
      for (int slot = 0; slot < 4; slot++) begin
        ready[slot] <= (count_next != 3'd0) && !busy_next && (order_next[0] == 2'(slot));
      end

      event_drop_release <= drop_taken;
    end
  end

  // SRAMs with their control registers and output registers
  always_ff @(posedge clk) begin
    sram_write_data <= write_data;
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_sram
    logic read_next;
    logic write_next;

    assign read_next  = lb_busy && (read_slot == 2'(slot)) && !read_last;
    assign write_next = write_valid && writing && (write_slot == 2'(slot));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sram_enable[slot]  <= 1'b0;
        sram_write[slot]   <= 1'b0;
        sram_address[slot] <= 8'd0;
      end else begin
        sram_enable[slot]  <= (lb_release && !lb_drop && ready[slot]) || read_next || write_next;
        sram_write[slot]   <= write_next;
        if (read_next) begin
          sram_address[slot] <= read_address + 8'd1;
        end else if (write_next) begin
          sram_address[slot] <= write_address;
        end else begin
          sram_address[slot] <= 8'd0;
        end
      end
    end

    // writes go only to an SRAM that holds no complete line and is not being read
    // The reset only disables the assertion; Verilator counts that as a synchronous use.
    /* verilator lint_off SYNCASYNCNET */
    a_write_free : assert property (@(posedge clk) disable iff (!rst_n)
      write_next |-> !held[slot] && !read_mask[slot]);

    // a drop that wins over a release starts no read
    a_no_read_on_drop : assert property (@(posedge clk) disable iff (!rst_n)
      lb_release && lb_drop && !lb_busy |=> !sram_enable[slot] || sram_write[slot]);
    /* verilator lint_on SYNCASYNCNET */

    d2d_sram_256x48 u_sram (
      .clk        (clk),
      .enable     (sram_enable[slot]),
      .write      (sram_write[slot]),
      .address    (sram_address[slot]),
      .write_data (sram_write_data),
      .read_data  (sram_read_data[slot])
    );

    // no enable: the SRAM holds its data between reads
    always_ff @(posedge clk) begin
      sram_data[slot] <= sram_read_data[slot];
    end
  end

  // read pipeline to the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_first <= 1'b0;
      access_last  <= 1'b0;
      access_slot  <= 2'd0;
      data_valid   <= 1'b0;
      data_first   <= 1'b0;
      data_last    <= 1'b0;
      data_slot    <= 2'd0;
      out_data     <= 48'd0;
      out_valid    <= 1'b0;
      out_sol      <= 1'b0;
      out_eol      <= 1'b0;
      out_sof      <= 1'b0;
      out_eof      <= 1'b0;
      out_crc      <= 16'd0;
    end else begin
      access_valid <= lb_busy;
      access_first <= lb_busy && (read_address == 8'd0);
      access_last  <= lb_busy && read_last;
      access_slot  <= read_slot;
      data_valid   <= access_valid;
      data_first   <= access_first;
      data_last    <= access_last;
      data_slot    <= access_slot;

      // The line information stays put until the read has left, because a new line
      // in this SRAM needs many cycles from its start code to its header.
      out_valid <= data_valid;
      out_data  <= data_valid ? sram_data[data_slot] : 48'd0;
      out_sol   <= data_first;
      out_eol   <= data_last;
      out_sof   <= data_first && (line_type[data_slot] == FrameStart);
      out_eof   <= data_last && (line_type[data_slot] == FrameEnd);
      out_crc   <= data_valid ? line_check[data_slot] : 16'd0;
    end
  end

endmodule
