`timescale 1ns/1ps
// Two partitions replay one case folder of tests/cases/dropped_block: run.hex with the cut blocks and clean.hex
// without them. The truncating partition must give the link words of link.hex and the clean one those of
// clean_link.hex. The two differ by exactly the zero words that end cut sections. After the last cut the
// truncating partition must take the tail's beats as fast as the clean one. The bench uses the partition's ports
// alone, so it runs on RTL and on a netlist.
module dlenc_channel_cases_tb;

  localparam int RUN = 0;
  localparam int CLEAN = 1;
  localparam int MAX_ITEMS = 8192;
  localparam int MAX_WORDS = 16384;

  // stream flags
  localparam logic [7:0] UNUSED = 8'hFF;
  localparam logic [7:0] LAST = 8'h01;
  localparam logic [7:0] GAP = 8'h02;
  localparam logic [7:0] SETTLE = 8'h04;
  localparam logic [7:0] DROPPED = 8'h08;

  // A partition counts as settled after this many clk_div4 cycles of chan_idle.
  localparam int IDLE_CYCLES = 16;
  localparam int IDLE_LIMIT = 5000;
  // The run ends once neither partition has taken a beat or given a word for this many core cycles.
  localparam int STUCK_CYCLES = 20000;

  string case_dir = "";
  int stall_percent = 0;
  // bad input of the pace check: ring space withheld from the truncating partition early in the tail
  int tail_hold = 0;
  int errors = 0;

  logic clk_core = 1'b0;
  logic div_clear = 1'b1;
  logic core_rst_n = 1'b0;

  always #0.452 clk_core = ~clk_core;

  // The bench divides clk_core as the partition's clock root does, behind the same input register, so its
  // clk_div2 and clk_div4 rise on the partition's edges.
  logic div_clear_q;
  logic div2_q;
  logic div4_q;

  always @(posedge clk_core) begin
    div_clear_q <= div_clear;
    div2_q <= div_clear_q ? 1'b0 : !div2_q;
    if (div_clear_q)
      div4_q <= 1'b0;
    else if (!div2_q)
      div4_q <= !div4_q;
  end

  logic         dist_valid [2];
  logic [127:0] dist_data [2];
  logic         dist_last [2];
  logic         dist_ready [2];
  logic         grid_valid [2];
  logic [255:0] grid_data [2];
  logic         grid_last [2];
  logic         grid_ready [2];
  logic         chan_idle [2];

  // progress of each partition
  bit       sent_all [2];
  int       beats_taken [2];
  longint   div4_cycle = 0;
  longint   tail_offered [2];
  longint   tail_done [2];
  int       tail_beats [2];
  bit       never_idle [2];
  int       words_seen [2];
  logic [256:0] words [2][$];
  logic         firsts [2][$];

  always @(posedge div4_q)
    div4_cycle++;

  for (genvar w = 0; w < 2; w++) begin : g_part
    logic       grid_first;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0] scan_out;
    /* verilator lint_on UNUSEDSIGNAL */

    logic [135:0] items [MAX_ITEMS];
    int item_count;

    dlenc_channel u_dut (
      .clk_core   (clk_core),
      .clk_enable (1'b1),
      .div_clear  (div_clear),
      .core_rst_n (core_rst_n),
      .dist_valid (dist_valid[w]),
      .dist_data  (dist_data[w]),
      .dist_last  (dist_last[w]),
      .dist_ready (dist_ready[w]),
      .grid_valid (grid_valid[w]),
      .grid_data  (grid_data[w]),
      .grid_first (grid_first),
      .grid_last  (grid_last[w]),
      .grid_ready (grid_ready[w]),
      .chan_idle  (chan_idle[w]),
      .test_mode  (1'b0),
      .scan_en    (1'b0),
      .scan_in    (8'd0),
      .scan_out   (scan_out)
    );

    // Outputs are read half a core cycle before the edge that uses them. A netlist's flops may change on the
    // edge before the bench's own processes run.
    logic         ready_seen;
    logic         idle_seen;
    logic         valid_seen;
    logic [255:0] data_seen;
    logic         last_seen;
    logic         first_seen;

    always @(negedge clk_core) begin
      ready_seen <= dist_ready[w];
      idle_seen <= chan_idle[w];
      valid_seen <= grid_valid[w];
      data_seen <= grid_data[w];
      last_seen <= grid_last[w];
      first_seen <= grid_first;
    end

    // source on clk_div4
    int  index;
    int  idle_run;
    int  idle_wait;
    bit  settled;
    logic [7:0] flags;

    always @(posedge div4_q) begin
      if (!core_rst_n) begin
        dist_valid[w] <= 1'b0;
        dist_data[w] <= '0;
        dist_last[w] <= 1'b0;
        sent_all[w] = 1'b0;
        index = 0;
        idle_run = 0;
        idle_wait = 0;
        settled = 1'b0;
      end else begin
        idle_run = idle_seen ? idle_run + 1 : 0;
        if (dist_valid[w] && ready_seen) begin
          beats_taken[w]++;
          if (tail_offered[w] >= 0)
            tail_done[w] = div4_cycle;
        end
        if (!dist_valid[w] || ready_seen) begin
          dist_valid[w] <= 1'b0;
          if (index >= item_count) begin
            sent_all[w] = 1'b1;
          end else begin
            flags = items[index][135:128];
            if ((flags & SETTLE) != 0 && !settled) begin
              // hold the tail until the partition has stayed idle
              idle_wait++;
              if (idle_run >= IDLE_CYCLES || idle_wait > IDLE_LIMIT) begin
                settled = 1'b1;
                never_idle[w] = idle_run < IDLE_CYCLES;
              end
            end
            if ((flags & SETTLE) == 0 || settled) begin
              if ((flags & SETTLE) != 0)
                tail_offered[w] = div4_cycle;
              if ((flags & GAP) == 0) begin
                dist_valid[w] <= 1'b1;
                dist_data[w] <= items[index][127:0];
                dist_last[w] <= (flags & LAST) != 0;
                if (tail_offered[w] >= 0)
                  tail_beats[w]++;
              end
              index++;
            end
          end
        end
      end
    end

    // ring space and link words on clk_div2
    int held;

    always @(posedge div2_q) begin
      grid_ready[w] <= $urandom_range(99) >= stall_percent;
      if (w == RUN && tail_offered[w] >= 0 && held < tail_hold) begin
        grid_ready[w] <= 1'b0;
        held++;
      end
      if (core_rst_n && valid_seen) begin
        words[w].push_back({last_seen, data_seen});
        firsts[w].push_back(first_seen);
        words_seen[w]++;
      end
    end
  end

  // files
  logic [256:0] expected [2][MAX_WORDS];
  int expected_count [2];
  int cut_sections;

  function automatic int count_items(input logic [135:0] list [MAX_ITEMS], input string path);
    int count;
    count = 0;
    while (count < MAX_ITEMS && list[count][135:128] != UNUSED)
      count++;
    if (count == 0) begin
      $display("ERROR: %s is missing or empty", path);
      errors++;
    end
    if (count == MAX_ITEMS) begin
      $display("ERROR: %s has %0d lines or more", path, MAX_ITEMS);
      errors++;
    end
    return count;
  endfunction

  task automatic load_case();
    for (int i = 0; i < MAX_ITEMS; i++) begin
      g_part[RUN].items[i] = {UNUSED, 128'd0};
      g_part[CLEAN].items[i] = {UNUSED, 128'd0};
    end
    for (int i = 0; i < MAX_WORDS; i++) begin
      expected[RUN][i] = {1'b1, {256{1'bx}}};
      expected[CLEAN][i] = {1'b1, {256{1'bx}}};
    end
    $readmemh({case_dir, "/run.hex"}, g_part[RUN].items);
    $readmemh({case_dir, "/clean.hex"}, g_part[CLEAN].items);
    $readmemh({case_dir, "/link.hex"}, expected[RUN]);
    $readmemh({case_dir, "/clean_link.hex"}, expected[CLEAN]);
    g_part[RUN].item_count = count_items(g_part[RUN].items, {case_dir, "/run.hex"});
    g_part[CLEAN].item_count = count_items(g_part[CLEAN].items, {case_dir, "/clean.hex"});

    for (int w = 0; w < 2; w++) begin
      expected_count[w] = 0;
      while (expected_count[w] < MAX_WORDS && !$isunknown(expected[w][expected_count[w]]))
        expected_count[w]++;
      if (expected_count[w] == 0) begin
        $display("ERROR: %s/%s is missing or empty", case_dir, w == RUN ? "link.hex" : "clean_link.hex");
        errors++;
      end
    end

    cut_sections = 0;
    for (int i = 0; i < g_part[RUN].item_count; i++)
      if ((g_part[RUN].items[i][135:128] & (LAST | DROPPED)) == (LAST | DROPPED))
        cut_sections++;
  endtask

  task automatic compare_words(input int w, input string who);
    int shown;
    shown = 0;
    if (words[w].size() != expected_count[w]) begin
      $display("ERROR: the %s partition gave %0d link words, the model %0d", who, words[w].size(),
               expected_count[w]);
      errors++;
    end
    for (int i = 0; i < words[w].size() && i < expected_count[w]; i++)
      if (words[w][i] !== expected[w][i]) begin
        if (shown < 5)
          $display("ERROR: %s partition, link word %0d of %0d differs from the model (last %0d, expected %0d)",
                   who, i, expected_count[w], words[w][i][256], expected[w][i][256]);
        shown++;
        errors++;
      end
    // grid_first on a symbol's first word alone, the zero word of a cut section included
    for (int i = 0; i < words[w].size(); i++)
      if (firsts[w][i] !== (i == 0 || words[w][i - 1][256])) begin
        if (shown < 5)
          $display("ERROR: %s partition, link word %0d has grid_first %0b", who, i, firsts[w][i]);
        shown++;
        errors++;
      end
  endtask

  initial begin
    longint run_cycles;
    longint clean_cycles;

    for (int w = 0; w < 2; w++) begin
      tail_offered[w] = -1;
      tail_done[w] = -1;
      tail_beats[w] = 0;
      never_idle[w] = 1'b0;
      beats_taken[w] = 0;
      words_seen[w] = 0;
    end
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("ERROR: no +case=FOLDER");
      $display("BENCH FAIL");
      $finish;
    end
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("tail_hold=%d", tail_hold));
    g_part[RUN].held = 0;
    load_case();

    // resets change on falling edges, clear of every register's edge
    repeat (8) @(negedge clk_core);
    div_clear = 1'b0;
    repeat (12) @(negedge clk_core);
    core_rst_n = 1'b1;

    begin
      int progress;
      int still;
      progress = 0;
      still = 0;
      while (!(sent_all[RUN] && sent_all[CLEAN]) && still < STUCK_CYCLES) begin
        @(posedge clk_core);
        if (beats_taken[RUN] + beats_taken[CLEAN] + words_seen[RUN] + words_seen[CLEAN] != progress) begin
          progress = beats_taken[RUN] + beats_taken[CLEAN] + words_seen[RUN] + words_seen[CLEAN];
          still = 0;
        end else begin
          still++;
        end
      end
    end
    repeat (4000) @(posedge clk_core);

    for (int w = 0; w < 2; w++) begin
      string who;
      who = w == RUN ? "truncating" : "clean";
      if (!sent_all[w]) begin
        $display("ERROR: the %s partition took %0d beats and then no more", who, beats_taken[w]);
        errors++;
      end
      if (never_idle[w]) begin
        $display("ERROR: the %s partition never stayed idle for %0d clk_div4 cycles before the tail", who,
                 IDLE_CYCLES);
        errors++;
      end
      compare_words(w, who);
    end

    // pace of the tail after the last cut, from its first beat offered to its last beat taken
    run_cycles = tail_done[RUN] - tail_offered[RUN];
    clean_cycles = tail_done[CLEAN] - tail_offered[CLEAN];
    if (tail_offered[RUN] < 0 || tail_done[RUN] < 0 || tail_offered[CLEAN] < 0 || tail_done[CLEAN] < 0
        || tail_beats[RUN] != tail_beats[CLEAN] || tail_beats[RUN] == 0) begin
      $display("ERROR: the tail was not sent whole (%0d and %0d beats)", tail_beats[RUN], tail_beats[CLEAN]);
      errors++;
    end else if (run_cycles > clean_cycles + clean_cycles / 10 + 4) begin
      $display("ERROR: after the last cut the truncating partition took %0d beats in %0d clk_div4 cycles, the clean one in %0d",
               tail_beats[RUN], run_cycles, clean_cycles);
      errors++;
    end

    $display("case %s: %0d cut sections, %0d link words of which %0d zero words, tail of %0d beats in %0d and %0d clk_div4 cycles",
             case_dir, cut_sections, expected_count[RUN], expected_count[RUN] - expected_count[CLEAN], tail_beats[RUN],
             run_cycles, clean_cycles);
    if (errors != 0) begin
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
