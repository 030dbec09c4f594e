// grid_ring and egress_reader unit testbench: full-rate link, underrun pauses, egress back-pressure and its drain.
`timescale 1ps/1ps
module grid_ring_tb;

  // bench code: initialised counters, blocking updates in clocked checkers and run-time delays
  /* verilator lint_off PROCASSINIT */
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off ZERODLY */
  /* verilator lint_off INITIALDLY */

  localparam int SYMBOLS = 60;

  logic clk_core = 1'b0;
  logic clk_div2 = 1'b0;
  logic clk_fh = 1'b0;
  logic rst_n = 1'b0;
  logic fh_rst_n = 1'b0;

  always #452 clk_core = !clk_core;
  always #1280 clk_fh = !clk_fh;

  // clk_div2 comes from a core clock register, as at the top
  always @(posedge clk_core) begin
    clk_div2 <= !clk_div2;
  end

  logic         grid_valid;
  logic [255:0] grid_data;
  logic         grid_last;
  logic         grid_ready;
  logic [8:0]   write_index;
  logic         symbol_valid;
  logic [8:0]   symbol_last_index;
  logic         symbol_pop;
  logic         read_request;
  logic         read_double;
  logic [8:0]   read_index;
  logic [8:0]   read_index_next;
  logic         read_grant;
  logic         read_double_grant;
  logic [255:0] read_data;
  logic [255:0] read_data_next;
  logic         ring_empty;
  logic         section_toggle;
  logic         start_ready;
  logic [11:0]  egress_offset;
  logic         push_ready;
  logic [2:0]   push_level;
  logic         egress_empty;
  logic         push_valid;
  logic [511:0] push_data;
  logic         push_last;
  logic         reader_idle;
  logic         underrun_pause;
  logic         egr_valid;
  logic [511:0] egr_data;
  logic         egr_last;
  logic         egr_ready;

  grid_ring u_ring (
    .clk_core          (clk_core),
    .clk_div2          (clk_div2),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .grid_valid        (grid_valid),
    .grid_data         (grid_data),
    .grid_last         (grid_last),
    .grid_ready        (grid_ready),
    .write_index       (write_index),
    .symbol_valid      (symbol_valid),
    .symbol_last_index (symbol_last_index),
    .symbol_pop        (symbol_pop),
    .read_request      (read_request),
    .read_double       (read_double),
    .read_index        (read_index),
    .read_next_address (read_index_next[8:1]),
    .read_grant        (read_grant),
    .read_double_grant (read_double_grant),
    .read_data         (read_data),
    .read_data_next    (read_data_next),
    .empty             (ring_empty)
  );

  egress_reader u_reader (
    .clk_div2          (clk_div2),
    .rst_n             (rst_n),
    .section_toggle    (section_toggle),
    .start_ready       (start_ready),
    .egress_offset     (egress_offset),
    .link_valid        (grid_valid),
    .write_index       (write_index),
    .symbol_valid      (symbol_valid),
    .symbol_last_index (symbol_last_index),
    .symbol_pop        (symbol_pop),
    .read_request      (read_request),
    .read_double       (read_double),
    .read_index        (read_index),
    .read_index_next   (read_index_next),
    .read_grant        (read_grant),
    .read_double_grant (read_double_grant),
    .read_data         (read_data),
    .read_data_next    (read_data_next),
    .fifo_ready        (push_ready),
    .fifo_level        (push_level),
    .fifo_valid        (push_valid),
    .fifo_data         (push_data),
    .fifo_last         (push_last),
    .idle              (reader_idle),
    .underrun_pause    (underrun_pause)
  );

  egress_fifo u_egress (
    .test_mode    (1'b0),
    .clk_div2     (clk_div2),
    .wr_rst_n     (rst_n),
    .wr_rst_raw_n (rst_n),
    .wr_valid     (push_valid),
    .wr_data      (push_data),
    .wr_last      (push_last),
    .wr_ready     (push_ready),
    .wr_level     (push_level),
    .wr_empty     (egress_empty),
    .clk_fh       (clk_fh),
    .rd_rst_n     (fh_rst_n),
    .port_rst_n   (fh_rst_n),
    .egr_valid    (egr_valid),
    .egr_data     (egr_data),
    .egr_last     (egr_last),
    .egr_ready    (egr_ready)
  );

  // test plan
  int re_count [SYMBOLS];
  int start_cycle [SYMBOLS];
  int symbol_offset [SYMBOLS];
  int write_latency [SYMBOLS];
  int write_rate [SYMBOLS];

  int cycle = 0;
  int errors = 0;
  int started = 0;
  int written_words = 0;
  int read_words = 0;
  int pause_cycles = 0;
  int ready_low_cycles = 0;
  int write_and_double = 0;
  int exact_starts = 0;
  int double_reads = 0;
  int used_prev = 0;
  int bench_used;
  int egress_stall_until = 0;
  int phase_a_low = 0;

  always @(posedge clk_div2) cycle <= cycle + 1;

  // watchdog
  initial begin
    #(2000 * 1000 * 1000);
    $display("ERROR: watchdog at %0t, %0d symbols out, %0d written, %0d read", $time, out_symbol, written_words, read_words);
    $display("FAIL");
    $finish;
  end

  function automatic logic [31:0] re_value(input logic [7:0] symbol, input int re);
    return {symbol, 16'(re / 8), 8'(re % 8)};
  endfunction

  // section starts, no more than the reader takes
  initial begin
    section_toggle = 1'b0;
    wait (rst_n);
    for (int s = 0; s < SYMBOLS; s++) begin
      @(posedge clk_div2);
      while (!start_ready) @(posedge clk_div2);
      if (s > 0) begin
        repeat ((s < 12) ? 405 : $urandom_range(60, 4)) @(posedge clk_div2);
        while (!start_ready) @(posedge clk_div2);
      end
      egress_offset <= 12'(symbol_offset[s]);
      section_toggle <= !section_toggle;
      started = s + 1;
    end
  end

  // link writer: may run 16 words past a low grid_ready
  int budget = 16;

  initial begin
    grid_valid = 1'b0;
    grid_last = 1'b0;
    grid_data = '0;
    wait (rst_n);
    for (int s = 0; s < SYMBOLS; s++) begin
      int words;
      int w;
      words = (re_count[s] + 7) / 8;
      while (seen_starts <= s || cycle < start_cycle[s] + write_latency[s]) @(posedge clk_div2);
      w = 0;
      while (w < words) begin
        @(negedge clk_div2);
        if ((grid_ready || budget > 0) && $urandom_range(99) < write_rate[s]) begin
          grid_valid = 1'b1;
          grid_last = (w == words - 1);
          for (int n = 0; n < 8; n++) begin
            grid_data[32*n +: 32] = (w * 8 + n < re_count[s]) ? re_value(8'(s), w * 8 + n) : 32'd0;
          end
          w++;
        end else begin
          grid_valid = 1'b0;
          grid_last = 1'b0;
        end
        @(posedge clk_div2);
        #1;
        if (grid_valid) begin
          written_words++;
          if (!grid_ready) budget--;
        end
        if (grid_ready) budget = 16;
      end
      @(negedge clk_div2);
      grid_valid = 1'b0;
      grid_last = 1'b0;
    end
  end

  // ring checks
  // words held by the ring, counted at each edge before this edge's write and reads
  always @(posedge clk_div2) begin
    bench_used = written_words - read_words;
    if (checks_on) begin
      if (grid_ready && bench_used > 480) begin
        $display("ERROR %0t: grid_ready high with %0d words used", $time, bench_used);
        errors++;
      end
      // the ring counts a link word two cycles after it comes, so it may drop grid_ready two words early
      if (!grid_ready && used_prev < 477) begin
        $display("ERROR %0t: grid_ready low with %0d words used the cycle before", $time, used_prev);
        errors++;
      end
      used_prev = bench_used;
      if (read_index_next != read_index + 9'd1) begin
        $display("ERROR %0t: read_index_next out of step", $time);
        errors++;
      end
      if (u_ring.used_words > 10'd512) begin
        $display("ERROR %0t: ring overflow", $time);
        errors++;
      end
      if (read_request && !read_grant) begin
        $display("ERROR %0t: read request refused", $time);
        errors++;
      end
      if (read_double_grant && grid_valid) write_and_double++;
      if (read_grant) begin
        if (read_words + (read_double_grant ? 2 : 1) > written_words) begin
          $display("ERROR %0t: reader passed the writer (read %0d written %0d)", $time, read_words, written_words);
          errors++;
        end
        read_words += read_double_grant ? 2 : 1;
        if (read_double_grant) double_reads++;
      end
      if (underrun_pause) pause_cycles++;
      if (!grid_ready) ready_low_cycles++;
    end
  end

  // start offset check
  int reading_symbol = 0;
  int seen_starts = 0;
  logic reading_q = 1'b0;
  logic toggle_seen = 1'b0;
  logic checks_on = 1'b0;

  always @(posedge clk_div2) begin
    checks_on <= rst_n;
    toggle_seen <= section_toggle;
    if (section_toggle != toggle_seen) begin
      start_cycle[seen_starts] = cycle;
      seen_starts++;
    end
  end

  always @(posedge clk_div2) begin
    if (rst_n && read_grant && !reading_q) begin
      if (cycle - start_cycle[reading_symbol] < symbol_offset[reading_symbol]) begin
        $display("ERROR %0t: symbol %0d read %0d cycles after its start, offset %0d", $time, reading_symbol,
                 cycle - start_cycle[reading_symbol], symbol_offset[reading_symbol]);
        errors++;
      end else if (cycle - start_cycle[reading_symbol] == symbol_offset[reading_symbol]) begin
        exact_starts++;
      end
    end
    if (rst_n && read_grant) begin
      reading_q <= !symbol_pop;
      if (symbol_pop) reading_symbol++;
    end
  end

  // egress consumer and data check
  int out_symbol = 0;
  int out_word = 0;

  always @(posedge clk_fh) begin
    egr_ready <= (cycle >= egress_stall_until) && ($urandom_range(99) < 95);
    if (egr_valid && egr_ready) begin
      int words;
      words = (re_count[out_symbol] + 15) / 16;
      for (int n = 0; n < 16; n++) begin
        int re;
        logic [31:0] expected;
        re = out_word * 16 + n;
        expected = (re < re_count[out_symbol]) ? re_value(8'(out_symbol), re) : 32'd0;
        if (egr_data[32*n +: 32] !== expected) begin
          $display("ERROR %0t: symbol %0d word %0d RE %0d got %h expected %h", $time, out_symbol, out_word, n,
                   egr_data[32*n +: 32], expected);
          errors++;
        end
      end
      if (egr_last != (out_word == words - 1)) begin
        $display("ERROR %0t: symbol %0d word %0d last flag %0d", $time, out_symbol, out_word, egr_last);
        errors++;
      end
      if (out_word == words - 1) begin
        out_symbol++;
        out_word = 0;
      end else begin
        out_word++;
      end
    end
  end

  initial begin
    // phase A: full-size symbols at the full link rate with the default offset
    for (int s = 0; s < 12; s++) begin
      re_count[s] = 3272;
      symbol_offset[s] = 448;
      write_latency[s] = 400;
      write_rate[s] = 100;
    end
    // phase B: slow and small symbols with short offsets, so the reader catches the writer
    for (int s = 12; s < 40; s++) begin
      re_count[s] = (s % 4 == 0) ? $urandom_range(3276, 1000) : $urandom_range(40, 1);
      symbol_offset[s] = $urandom_range(30, 0);
      write_latency[s] = $urandom_range(20, 0);
      write_rate[s] = $urandom_range(60, 20);
    end
    // phase C: egress stalled while the link keeps writing
    for (int s = 40; s < SYMBOLS; s++) begin
      re_count[s] = $urandom_range(3276, 1);
      symbol_offset[s] = $urandom_range(448, 0);
      write_latency[s] = $urandom_range(100, 0);
      write_rate[s] = $urandom_range(100, 70);
    end
    egress_offset = 12'd448;
    egr_ready = 1'b0;

    repeat (10) @(posedge clk_div2);
    rst_n = 1'b1;
    fh_rst_n = 1'b1;

    wait (written_words >= 12 * 409);
    phase_a_low = ready_low_cycles;
    wait (started >= 41);
    egress_stall_until = cycle + 3000;
    wait (out_symbol == SYMBOLS || cycle > 400000);
    repeat (20) @(posedge clk_div2);

    $display("grid_ring_tb: %0d symbols out, %0d words written, %0d read, %0d underrun-pause cycles,",
             out_symbol, written_words, read_words, pause_cycles);
    $display("  %0d grid_ready-low cycles (%0d at full rate), %0d double reads, %0d of them beside a link write,",
             ready_low_cycles, phase_a_low, double_reads, write_and_double);
    $display("  %0d symbols read from exactly their offset, %0d errors", exact_starts, errors);
    if (!ring_empty || !egress_empty || !reader_idle) begin
      $display("ERROR: not idle at the end (ring %0d egress %0d reader %0d)", ring_empty, egress_empty, reader_idle);
      errors++;
    end
    if (out_symbol != SYMBOLS) begin
      $display("ERROR: only %0d of %0d symbols left", out_symbol, SYMBOLS);
      errors++;
    end
    if (pause_cycles == 0 || ready_low_cycles == 0 || write_and_double == 0 || double_reads == 0) begin
      $display("ERROR: a case was not reached");
      errors++;
    end
    if (phase_a_low != 0) begin
      $display("ERROR: grid_ready dropped at the full link rate with egress ready");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
