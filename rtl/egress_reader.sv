// Egress reader of one port: drains each symbol from the grid ring into the egress FIFO.
// Every section start queues a countdown of egress_offset div2 cycles, taken at that start; when
// the oldest one expires the reader reads the symbol's words in order, pausing while its read
// index equals the ring's write index (the word is not written yet), and stops at the symbol's
// last word. It reads one 8-RE word a cycle while the link writes, or two when the link is idle or
// the reader trails the writer by more than EGRESS_OFFSET gave it, and two words make one 512-bit
// egress word; a symbol with an odd word count ends with a zero upper half. Finished words wait in two
// staging words that push as soon as the egress FIFO has room, which keeps the SRAM read latency
// out of the FIFO's pointer round trip.
module egress_reader (
  input  logic         clk_div2,
  input  logic         rst_n,

  input  logic         section_toggle,
  output logic         start_ready,
  input  logic [11:0]  egress_offset,

  input  logic         link_valid,
  input  logic [8:0]   write_index,
  input  logic         symbol_valid,
  input  logic [8:0]   symbol_last_index,
  output logic         symbol_pop,
  output logic         read_request,
  output logic         read_double,
  output logic [8:0]   read_index,
  output logic [8:0]   read_index_next,
  input  logic         read_grant,
  input  logic         read_double_grant,
  input  logic [255:0] read_data,
  input  logic [255:0] read_data_next,

  input  logic         fifo_ready,
  input  logic [2:0]   fifo_level,
  output logic         fifo_valid,
  output logic [511:0] fifo_data,
  output logic         fifo_last,

  output logic         idle,
  output logic         underrun_pause
);

  localparam int SECTIONS = 4;

  logic         toggle_seen;
  logic         section_start;
  logic [11:0]  countdown [SECTIONS];
  logic [SECTIONS-1:0] expired;
  logic [1:0]   start_head;
  logic [1:0]   start_tail;
  logic [2:0]   start_count;
  logic         begin_symbol;
  logic [2:0]   outstanding;
  logic [2:0]   outstanding_next;

  logic         reading;
  logic         active;
  logic         half;
  logic         at_last;
  logic         next_at_last;
  logic         next_written;
  logic         completes_word;
  logic         space_ok;
  logic         push;
  logic [511:0] word_data [2];
  logic [1:0]   word_last;
  logic [1:0]   word_valid;
  logic         fill;
  logic         drain;
  logic         symbol_done;
  logic         link_busy;
  logic         active_q;
  logic [1:0]   words_taken;
  logic [9:0]   read_debt;
  logic         owed;

  logic         read_valid_q;
  logic         read_complete_q;
  logic         read_last_q;
  logic         read_valid_qq;
  logic         read_complete_qq;
  logic         read_last_qq;
  logic         load_double_qq;
  logic         load_pair_qq;
  logic         load_lower_qq;
  // The pause flag is registered twice, as the status register it feeds stands on the west side.
  logic         pause_seen;
  logic         load_double_q;
  logic         load_pair_q;
  logic         load_lower_q;

  // section starts
  assign section_start = (section_toggle != toggle_seen);

  always_ff @(posedge clk_div2) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= section_toggle;
    end
  end

  // start countdowns
  // expired is registered beside each countdown, so the start decision is one mux bit deep and
  // the first read goes out egress_offset cycles after the start (one at the least).
  for (genvar i = 0; i < SECTIONS; i++) begin : g_start
    logic [11:0] count_next;

    always_comb begin
      if (section_start && (start_tail == 2'(i))) begin
        count_next = egress_offset;
      end else if (countdown[i] != 12'd0) begin
        count_next = countdown[i] - 12'd1;
      end else begin
        count_next = 12'd0;
      end
    end

    always_ff @(posedge clk_div2) begin
      countdown[i] <= count_next;
      expired[i] <= (count_next <= 12'd1);
    end
  end

  assign begin_symbol = !reading && (start_count != 3'd0) && expired[start_head];
  assign active = reading || begin_symbol;

  always_ff @(posedge clk_div2) begin
    if (!rst_n) begin
      start_head <= 2'd0;
      start_tail <= 2'd0;
      start_count <= 3'd0;
    end else begin
      if (section_start) begin
        start_tail <= start_tail + 2'd1;
      end
      if (begin_symbol) begin
        start_head <= start_head + 2'd1;
      end
      start_count <= start_count + 3'(section_start) - 3'(begin_symbol);
    end
  end

  // At most four sections are outstanding, from their start until their last word is read, which
  // bounds the countdowns and the ring's symbol table. Two more starts may be under way before
  // the distributor sees start_ready low. A section leaves the count one cycle after its last
  // read, from read_last_q, which keeps the ring's grant off the path to start_ready; the
  // distributor is far away on the west side.
  assign outstanding_next = outstanding + 3'(section_start) - 3'(read_last_q);

  always_ff @(posedge clk_div2) begin
    if (!rst_n) begin
      outstanding <= 3'd0;
      start_ready <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      start_ready <= (outstanding_next <= 3'(SECTIONS - 2));
    end
  end

  // ring reads
  assign at_last = symbol_valid && (symbol_last_index == read_index);
  assign next_at_last = symbol_valid && (symbol_last_index == read_index_next);
  assign next_written = (read_index_next != write_index);
  assign completes_word = half || at_last;
  // A completing read is made only while the FIFO and the two staging words have room for it and
  // for every finished word still on its way.
  assign push = word_valid[drain] && fifo_ready;
  assign space_ok = (4'(fifo_level) + 4'(word_valid[0]) + 4'(word_valid[1]) + 4'(read_complete_q) + 4'(read_complete_qq))
                    <= 4'd5;
  assign read_double = !half && !at_last && next_written && space_ok && (!link_busy || owed);
  assign read_request = active && (read_index != write_index) && (half || space_ok);
  assign symbol_done = read_double_grant ? next_at_last : (read_grant && at_last);
  assign symbol_pop = symbol_done;

  always_ff @(posedge clk_div2) begin
    if (!rst_n) begin
      reading <= 1'b0;
      half <= 1'b0;
      read_index <= 9'd0;
      read_index_next <= 9'd1;
    end else begin
      if (symbol_done) begin
        reading <= 1'b0;
      end else if (begin_symbol) begin
        reading <= 1'b1;
      end
      if (symbol_done || read_double_grant) begin
        half <= 1'b0;
      end else if (read_grant) begin
        half <= !half;
      end
      if (read_double_grant) begin
        read_index <= read_index + 9'd2;
        read_index_next <= read_index_next + 9'd2;
      end else if (read_grant) begin
        read_index <= read_index_next;
        read_index_next <= read_index_next + 9'd1;
      end
    end
  end

  // owed reads
  // read_debt is how far the reader stands behind the distance that EGRESS_OFFSET gave it, in link
  // words, signed: each link write while a symbol is read raises it and each word read lowers it.
  // Two words are read beside a link write only while it is above zero, so the reader returns to
  // that distance after a stall and no closer. It goes below zero where the reader closes in on
  // an idle link, and is cleared between symbols, as the next symbol's offset sets the distance
  // afresh. A write is seen a cycle late, from link_busy, so it counts only where the reader was
  // active in the cycle before; the register also keeps the partition's pin off the read controls.
  // The count stays within the ring's 511 words either way, so it needs no saturation.
  assign words_taken = 2'(read_grant) + 2'(read_double_grant);
  assign owed = !read_debt[9] && (read_debt[8:0] != 9'd0);

  always_ff @(posedge clk_div2) begin
    if (!rst_n) begin
      link_busy <= 1'b0;
      active_q <= 1'b0;
      read_debt <= 10'd0;
    end else begin
      link_busy <= link_valid;
      active_q <= active;
      if (!active) begin
        read_debt <= 10'd0;
      end else begin
        read_debt <= read_debt + 10'(link_busy && active_q) - 10'(words_taken);
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_complete_q <= 1'b0;
      read_last_q <= 1'b0;
      load_double_q <= 1'b0;
      load_pair_q <= 1'b0;
      load_lower_q <= 1'b0;
      read_valid_qq <= 1'b0;
      read_complete_qq <= 1'b0;
      read_last_qq <= 1'b0;
      load_double_qq <= 1'b0;
      load_pair_qq <= 1'b0;
      load_lower_qq <= 1'b0;
      pause_seen <= 1'b0;
      underrun_pause <= 1'b0;
    end else begin
      read_valid_q <= read_grant;
      read_complete_q <= read_grant && (completes_word || read_double_grant);
      read_last_q <= symbol_done;
      load_double_q <= read_double_grant;
      load_pair_q <= read_grant && half;
      load_lower_q <= read_double_grant || (read_grant && !half && at_last);
      read_valid_qq <= read_valid_q;
      read_complete_qq <= read_complete_q;
      read_last_qq <= read_last_q;
      load_double_qq <= load_double_q;
      load_pair_qq <= load_pair_q;
      load_lower_qq <= load_lower_q;
      pause_seen <= active && (read_index == write_index);
      underrun_pause <= pause_seen;
    end
  end

  // staging words
  // A word is built in one of two staging words, in turn, and offered to the FIFO from them in the
  // same order. Its lower half lands when its first read does and its upper half with its last, three
  // cycles after each read. A read that starts a word is made only while the FIFO and the staging
  // words have room for it and for every finished word on its way, so the staging word it lands in
  // is free by then; the reader can thus run ahead of the FIFO by the read latency.
  always_ff @(posedge clk_div2) begin
    if (read_valid_qq && (load_lower_qq || !read_complete_qq)) begin
      word_data[fill][255:0] <= ~read_data;
    end
    if (read_complete_qq) begin
      word_data[fill][511:256] <= ~(load_double_qq ? read_data_next : load_pair_qq ? read_data : 256'd0);
      word_last[fill] <= read_last_qq;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (!rst_n) begin
      word_valid <= 2'b00;
      fill <= 1'b0;
      drain <= 1'b0;
    end else begin
      if (read_complete_qq) begin
        word_valid[fill] <= 1'b1;
        fill <= !fill;
      end
      if (push) begin
        word_valid[drain] <= 1'b0;
        drain <= !drain;
      end
    end
  end

`ifndef SYNTHESIS
  // The check starts once a reset has reached the reader, as the state before it is arbitrary.
  logic reset_seen = 1'b0;

  always @(posedge clk_div2) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  staging_room: assert property (@(posedge clk_div2) disable iff (!rst_n)
                                 reset_seen && read_valid_qq |-> (!word_valid[fill] || (push && (drain == fill))))
    else $error("a read landed in a staging word that still held a word for the FIFO");
`endif

  assign fifo_valid = word_valid[drain];
  assign fifo_data = ~word_data[drain];
  assign fifo_last = word_last[drain];

  assign idle = (outstanding == 3'd0) && !read_valid_q && !read_valid_qq && (word_valid == 2'b00) && !section_start;

endmodule
