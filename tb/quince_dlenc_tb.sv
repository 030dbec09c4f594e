`timescale 1ns/1ps
// Top-level testbench of quince_dlenc
//
// Reset expectations. A reset pin that is low at a clk_fh edge forbids any ingress or egress transfer at that edge.
// After rst_n alone the sources keep their place and finish the section they were in, whose remaining beats the design
// discards, while after fh_rst_n the sources, which share that reset, drop the section and go on with the next one.
// Either way every section accepted before the reset and every egress symbol partly sent are lost, so each port's
// output resumes with the first section its source starts after the reset, and an AHB transfer presented in the first
// hclk cycle after hresetn rises must complete with correct data (the slave may stall it with hreadyout).
module quince_dlenc_tb;
  import dlenc_tb_pkg::*;

  // delays here are computed at run time
  /* verilator lint_off ZERODLY */

  localparam real FH_PERIOD_NS = 2.56;
  localparam real HCLK_PERIOD_NS = 5.0;
  localparam real HRESETN_MIN_NS = 3 * HCLK_PERIOD_NS;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_EGRESS_OFFSET = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;

  // clocks
  real core_period_ns = 0.0;
  real core_next_edge = 0.0;
  real fh_next_edge = 0.0;
  real hclk_next_edge = 0.0;
  logic clk_core = 0;
  logic clk_fh = 0;
  logic hclk = 0;
  longint core_cycle;

  // resets
  logic rst_n = 1;
  logic fh_rst_n = 1;
  logic hresetn = 1;
  logic armed = 0;

  // ingress
  logic [3:0] ing_valid;
  logic [3:0] ing_last;
  logic [3:0] ing_ready;
  logic [511:0] ing_data;

  // egress
  logic egr_valid [4];
  logic [511:0] egr_data [4];
  logic egr_last [4];
  logic egr_ready [4];

  // AHB-Lite
  logic hsel = 0;
  logic hwrite = 0;
  logic hready;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic [2:0] hsize = 3'b010;
  logic [2:0] hburst = 3'b000;
  logic [3:0] hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;

  // test ports
  logic test_mode = 0;
  logic scan_en = 0;
  logic [55:0] scan_in = '0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [55:0] scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // per-port controls and status
  int section_limit [4] = '{0, 0, 0, 0};
  int gap_percent [4] = '{0, 0, 0, 0};
  int stall_percent [4] = '{0, 0, 0, 0};
  logic hold_low [4] = '{0, 0, 0, 0};
  int restart_section [4];
  int sections_sent [4];
  logic busy [4];
  logic done [4];
  int words_received [4];

  string test_name;
  longint release_cycle;

  assign hready = hreadyout;

  quince_dlenc dut (
    .clk_core   (clk_core),
    .clk_fh     (clk_fh),
    .hclk       (hclk),
    .rst_n      (rst_n),
    .fh_rst_n   (fh_rst_n),
    .hresetn    (hresetn),
    .ing_valid  (ing_valid),
    .ing_last   (ing_last),
    .ing_ready  (ing_ready),
    .ing_data   (ing_data),
    .egr0_valid (egr_valid[0]),
    .egr0_data  (egr_data[0]),
    .egr0_last  (egr_last[0]),
    .egr0_ready (egr_ready[0]),
    .egr1_valid (egr_valid[1]),
    .egr1_data  (egr_data[1]),
    .egr1_last  (egr_last[1]),
    .egr1_ready (egr_ready[1]),
    .egr2_valid (egr_valid[2]),
    .egr2_data  (egr_data[2]),
    .egr2_last  (egr_last[2]),
    .egr2_ready (egr_ready[2]),
    .egr3_valid (egr_valid[3]),
    .egr3_data  (egr_data[3]),
    .egr3_last  (egr_last[3]),
    .egr3_ready (egr_ready[3]),
    .hsel       (hsel),
    .hwrite     (hwrite),
    .hready     (hready),
    .haddr      (haddr),
    .htrans     (htrans),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hwdata     (hwdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  for (genvar p = 0; p < 4; p++) begin : g_port
    dlenc_lane_source #(.LANE(p)) source (
      .clk_fh          (clk_fh),
      .rst_n           (rst_n),
      .fh_rst_n        (fh_rst_n),
      .armed           (armed),
      .section_limit   (section_limit[p]),
      .gap_percent     (gap_percent[p]),
      .ing_valid       (ing_valid[p]),
      .ing_data        (ing_data[128 * p +: 128]),
      .ing_last        (ing_last[p]),
      .ing_ready       (ing_ready[p]),
      .restart_section (restart_section[p]),
      .sections_sent   (sections_sent[p]),
      .busy            (busy[p])
    );

    dlenc_egress_sink #(.PORT(p)) sink (
      .clk_fh          (clk_fh),
      .rst_n           (rst_n),
      .fh_rst_n        (fh_rst_n),
      .armed           (armed),
      .egr_valid       (egr_valid[p]),
      .egr_data        (egr_data[p]),
      .egr_last        (egr_last[p]),
      .egr_ready       (egr_ready[p]),
      .stall_percent   (stall_percent[p]),
      .hold_low        (hold_low[p]),
      .restart_section (restart_section[p]),
      .section_limit   (section_limit[p]),
      .done            (done[p]),
      .words_received  (words_received[p])
    );
  end

  // Instance paths take constant indices only, so each port is spelled out.
  `define DLENC_TB_LOAD(P) \
    begin \
      g_port[P].source.load(case_name); \
      g_port[P].sink.load(case_name); \
      if (g_port[P].source.section_total != g_port[P].sink.symbol_total) \
        bench_fail($sformatf("case %s port %0d: %0d sections in its lane file but %0d symbols in its egress file", \
                             case_name, P, g_port[P].source.section_total, g_port[P].sink.symbol_total)); \
    end

  task automatic load_case(input string case_name);
    `DLENC_TB_LOAD(0)
    `DLENC_TB_LOAD(1)
    `DLENC_TB_LOAD(2)
    `DLENC_TB_LOAD(3)
    $display("case %s: %0d, %0d, %0d, %0d sections on lanes 0 to 3", case_name, file_sections(0), file_sections(1),
             file_sections(2), file_sections(3));
  endtask

  function automatic int file_sections(input int p);
    case (p)
      0: return g_port[0].source.section_total;
      1: return g_port[1].source.section_total;
      2: return g_port[2].source.section_total;
      default: return g_port[3].source.section_total;
    endcase
  endfunction

  // count of words received when port p is halfway through logical symbol k
  function automatic int halfway_word(input int p, input int k);
    case (p)
      0: return g_port[0].sink.middle_word(k);
      1: return g_port[1].sink.middle_word(k);
      2: return g_port[2].sink.middle_word(k);
      default: return g_port[3].sink.middle_word(k);
    endcase
  endfunction

  function automatic int end_word(input int p, input int k);
    case (p)
      0: return g_port[0].sink.end_word(k);
      1: return g_port[1].sink.end_word(k);
      2: return g_port[2].sink.end_word(k);
      default: return g_port[3].sink.end_word(k);
    endcase
  endfunction

  function automatic real header_ns(input int p, input int k);
    case (p)
      0: return g_port[0].source.header_time(k);
      1: return g_port[1].source.header_time(k);
      2: return g_port[2].source.header_time(k);
      default: return g_port[3].source.header_time(k);
    endcase
  endfunction

  function automatic real last_word_ns(input int p, input int k);
    case (p)
      0: return g_port[0].sink.last_ns(k);
      1: return g_port[1].sink.last_ns(k);
      2: return g_port[2].sink.last_ns(k);
      default: return g_port[3].sink.last_ns(k);
    endcase
  endfunction

  // time from the header of logical section k at ingress to the first word of its symbol at egress
  `define DLENC_TB_LEAD(P) \
    begin \
      taken = g_port[P].source.header_time(k); \
      first = g_port[P].sink.first_ns(k); \
    end

  function automatic real egress_lead_ns(input int p, input int k);
    real taken;
    real first;

    case (p)
      0: `DLENC_TB_LEAD(0)
      1: `DLENC_TB_LEAD(1)
      2: `DLENC_TB_LEAD(2)
      default: `DLENC_TB_LEAD(3)
    endcase
    if (first == 0.0)
      bench_fail($sformatf("port %0d: symbol %0d is not complete", p, k));
    return first - taken;
  endfunction

  // REs per 1000 clk_core cycles of port p over symbols first + 1 to last, timed at its egress port from the end of
  // symbol first to the end of symbol last.
  // Each end is seen at the clk_fh edge that takes the symbol's last word, a fixed number of clk_fh edges after the
  // reader wrote it into the egress FIFO, so it comes less than one clk_fh period (q = 2.83 clk_core cycles) after
  // the true end plus a constant. The span is therefore within q of the true span, and the rate within
  // bound = rate * q / (span - q) of the true rate, as long as egress never stalls in the window.
  `define DLENC_TB_WINDOW(P) \
    g_port[P].source.window(first, last, res, expected_cycles, longest_block)

  function automatic real port_rate(input int p, input int first, input int last, output real cycles,
                                    output real expected_cycles, output real longest_block, output real bound);
    int res;
    real quantum;

    case (p)
      0: `DLENC_TB_WINDOW(0);
      1: `DLENC_TB_WINDOW(1);
      2: `DLENC_TB_WINDOW(2);
      default: `DLENC_TB_WINDOW(3);
    endcase
    if (last_word_ns(p, first) == 0.0 || last_word_ns(p, last) == 0.0)
      bench_fail($sformatf("port %0d: symbols %0d and %0d are not both complete for the rate window", p, first, last));
    quantum = FH_PERIOD_NS / core_period_ns;
    cycles = (last_word_ns(p, last) - last_word_ns(p, first)) / core_period_ns;
    if (cycles <= 2.0 * quantum)
      bench_fail($sformatf("port %0d: %.1f cycles between the ends of symbols %0d and %0d are too few to time", p,
                           cycles, first, last));
    bound = 1000.0 * real'(res) * quantum / (cycles * (cycles - quantum));
    return 1000.0 * real'(res) / cycles;
  endfunction

  // clock generators
  // Edges are placed at exact multiples of the half period, so rounding to the time precision never accumulates.
  initial begin : core_clock
    wait (core_period_ns > 0.0);
    forever begin
      core_next_edge += core_period_ns / 2.0;
      #(core_next_edge - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin : fh_clock
    fh_next_edge = 0.731;
    forever begin
      #(fh_next_edge - $realtime);
      clk_fh = ~clk_fh;
      fh_next_edge += FH_PERIOD_NS / 2.0;
    end
  end

  initial begin : host_clock
    hclk_next_edge = 1.377;
    forever begin
      #(hclk_next_edge - $realtime);
      hclk = ~hclk;
      hclk_next_edge += HCLK_PERIOD_NS / 2.0;
    end
  end

  initial begin : core_counter
    core_cycle = 0;
    forever begin
      @(posedge clk_core);
      core_cycle++;
    end
  end

  // lockstep ports
  // The four partitions, rings and readers are alike and share their clocks, and the converter's timing follows the
  // code blocks' sizes, positions and Qm, not their bits or scrambling seeds. Lanes that carry the same block shapes
  // with no gaps or stalls must therefore take every beat and give every word on the same clk_fh edge, and a port
  // that drifts by a cycle shows a fault in its own path.
  bit lockstep = 0;
  longint fh_edge = 0;

  function automatic string handshake(input int p);
    return $sformatf("ing_valid %0d ing_ready %0d egr_valid %0d egr_last %0d", ing_valid[p], ing_ready[p],
                     egr_valid[p], egr_last[p]);
  endfunction

  always @(posedge clk_fh) begin
    fh_edge++;
    if (lockstep && armed)
      for (int p = 1; p < 4; p++)
        if (ing_valid[p] != ing_valid[0] || ing_ready[p] != ing_ready[0] || egr_valid[p] != egr_valid[0]
            || egr_last[p] != egr_last[0])
          bench_fail($sformatf("lockstep: ports 0 and %0d differ at clk_fh edge %0d (port 0 %s, port %0d %s)", p,
                               fh_edge, handshake(0), p, handshake(p)));
  end

  // reset and phase helpers
  function automatic real reset_min_ns();
    real core_ns;
    core_ns = 32.0 * core_period_ns;
    return core_ns > 4.0 * FH_PERIOD_NS ? core_ns : 4.0 * FH_PERIOD_NS;
  endfunction

  function automatic real edge_distance(input real next_edge, input real half_period);
    real ahead;
    ahead = next_edge - $realtime;
    return ahead < half_period - ahead ? ahead : half_period - ahead;
  endfunction

  // Moves a reset edge at least 20 ps away from every clock edge, so the bench and the design see it on the same side.
  task automatic clear_of_edges();
    while (edge_distance(core_next_edge, core_period_ns / 2.0) < 0.02
           || edge_distance(fh_next_edge, FH_PERIOD_NS / 2.0) < 0.02
           || edge_distance(hclk_next_edge, HCLK_PERIOD_NS / 2.0) < 0.02)
      #0.03;
  endtask

  task automatic pulse_resets(input bit core, input bit fh, input bit host);
    string names;

    names = "";
    if (core)
      names = {names, " rst_n"};
    if (fh)
      names = {names, " fh_rst_n"};
    if (host)
      names = {names, " hresetn"};
    clear_of_edges();
    $display("%0d ns: reset pulse%s", longint'($realtime), names);
    if (core)
      rst_n = 0;
    if (fh)
      fh_rst_n = 0;
    if (host)
      hresetn = 0;
    fork
      if (core) begin
        #(reset_min_ns());
        clear_of_edges();
        rst_n = 1;
      end
      if (fh) begin
        #(reset_min_ns());
        clear_of_edges();
        fh_rst_n = 1;
      end
      if (host) begin
        #(HRESETN_MIN_NS);
        clear_of_edges();
        hresetn = 1;
      end
    join
    if (core || fh)
      $display("%0d ns: lanes 0 to 3 go on from sections %0d, %0d, %0d, %0d", longint'($realtime),
               restart_section[0], restart_section[1], restart_section[2], restart_section[3]);
  endtask

  task automatic power_on_reset();
    #0.5;
    rst_n = 0;
    fh_rst_n = 0;
    hresetn = 0;
    #20;
    armed = 1;
    #40;
    clear_of_edges();
    rst_n = 1;
    fh_rst_n = 1;
    hresetn = 1;
    release_cycle = core_cycle;
  endtask

  // AHB-Lite master
  // Signals change only away from the rising edge of hclk (on entry or at the falling edge), so there is no race.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data);
    int waits;

    if (edge_distance(hclk_next_edge, HCLK_PERIOD_NS / 2.0) < 0.02)
      #0.05;
    hsel = 1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
      if (waits > 64)
        bench_fail($sformatf("AHB address phase at 0x%03h never accepted (hready low)", address));
    end while (!hready);

    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = write ? write_data : 32'h0;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
      if (waits > 64)
        bench_fail($sformatf("AHB data phase at 0x%03h never ended (hready low)", address));
    end while (!hready);
    if (hresp)
      bench_fail($sformatf("AHB %s at 0x%03h gave an ERROR response", write ? "write" : "read", address));
    read_data = hrdata;
    @(negedge hclk);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1, address, data, unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(0, address, 32'h0, data);
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) != (expected & mask))
      bench_fail($sformatf("%s: register 0x%03h read 0x%08h, expected 0x%08h under mask 0x%08h",
                           what, address, data, expected, mask));
  endtask

  // traffic helpers
  function automatic bit all_done();
    for (int p = 0; p < 4; p++)
      if (!done[p] || busy[p])
        return 0;
    return 1;
  endfunction

  function automatic string progress();
    string text;
    text = "";
    for (int p = 0; p < 4; p++)
      text = {text, $sformatf(" [port %0d: %0d of %0d sections sent, %0d words checked%s]", p, sections_sent[p],
                              section_limit[p], words_received[p], done[p] ? ", done" : "")};
    return text;
  endfunction

  task automatic wait_all_done(input real timeout_ns, input string what);
    real deadline;

    // let new limits reach the sources and sinks first
    @(posedge clk_fh);
    deadline = $realtime + timeout_ns;
    while (!all_done()) begin
      if ($realtime > deadline)
        bench_fail($sformatf("%s: traffic not finished after %0d ns:%s", what, longint'(timeout_ns), progress()));
      #10;
    end
  endtask

  task automatic wait_words(input int p, input int count, input real timeout_ns, input string what);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (words_received[p] < count) begin
      if ($realtime > deadline)
        bench_fail($sformatf("%s: port %0d stopped at %0d words, waiting for %0d:%s", what, p, words_received[p],
                             count, progress()));
      @(posedge clk_fh);
    end
  endtask

  // Any word after the expected end fails in the sink, so a quiet spell proves that nothing extra comes out.
  task automatic quiet_spell(input real ns);
    #(ns);
  endtask

  task automatic set_limits(input int limit);
    for (int p = 0; p < 4; p++)
      section_limit[p] = limit;
  endtask

  task automatic set_limits_to_case();
    for (int p = 0; p < 4; p++)
      section_limit[p] = file_sections(p);
  endtask

  task automatic start_watchdog(input real ns);
    fork
      begin
        #(ns);
        bench_fail($sformatf("watchdog: test %s still running after %0d ns:%s", test_name, longint'(ns), progress()));
      end
    join_none
  endtask

  // tests

  // all four lanes at full rate, steady rate measured at egress
  task automatic test_workload();
    real rate;
    real least;
    real cycles;
    real expected_cycles;
    real longest;
    real bound;
    real ceiling;
    real from_ns;
    real to_ns;
    int first;
    int last;
    longint end_cycle;

    // The clk_fh quantization stays below 0.5 REs per 1000 cycles only over a span of about 23,000 clk_core cycles
    // (28 full-rate symbols), so the lanes replay their files for 33 sections. The span starts after symbol 2, once
    // the egress reader trails the ring writer at a steady distance, and ends before the last symbol, which leaves
    // early because the reader takes both bank pairs a cycle as soon as the link falls idle.
    start_watchdog(50000);
    load_case("workload");
    for (int p = 0; p < 4; p++)
      section_limit[p] = 33;
    lockstep = 1;
    power_on_reset();
    wait_all_done(40000, "workload");
    end_cycle = core_cycle;
    quiet_spell(300);

    least = 1.0e9;
    from_ns = 0.0;
    to_ns = 1.0e12;
    for (int p = 0; p < 4; p++) begin
      first = 2;
      last = section_limit[p] - 2;
      rate = port_rate(p, first, last, cycles, expected_cycles, longest, bound);
      $display("port %0d: %.2f +- %.2f REs per 1000 clk_core cycles over symbols %0d to %0d (%.1f cycles, %.1f for the input link and mapper, longest block %.1f)",
               p, rate, bound, first + 1, last, cycles, expected_cycles, longest);
      if (bound >= 0.5)
        bench_fail($sformatf("workload port %0d: the rate is known only to %.2f REs per 1000 cycles", p, bound));
      // Neither the input link nor the mapper can go faster, so a higher reading is a fault of this bench.
      ceiling = rate * cycles / expected_cycles;
      if (rate > ceiling + bound)
        bench_fail($sformatf("workload port %0d: %.2f REs per 1000 cycles is above the link and mapper bound of %.2f",
                             p, rate, ceiling));
      // Every workload block meets the full-rate condition and egress has room to spare, so the port must keep up.
      if (rate + bound < ceiling)
        bench_fail($sformatf("workload port %0d: %.2f +- %.2f REs per 1000 clk_core cycles, below the full rate of %.2f",
                             p, rate, bound, ceiling));
      if (rate < least)
        least = rate;
      if (last_word_ns(p, first) > from_ns)
        from_ns = last_word_ns(p, first);
      if (last_word_ns(p, last) < to_ns)
        to_ns = last_word_ns(p, last);
    end
    // real to integer casts round to the nearest
    $display("FIGURE re_per_kcycle %0d", longint'(least));
    $display("FIGURE cycles %0d", end_cycle - release_cycle);
    $display("FIGURE steady_from_ns %0d", longint'(from_ns));
    $display("FIGURE steady_to_ns %0d", longint'(to_ns));
  endtask

  // every Qm, filler, k0 and wrap, several blocks a section, a codeword over two sections
  task automatic test_mixed();
    start_watchdog(15000);
    load_case("mixed");
    set_limits_to_case();
    gap_percent[2] = 20;
    gap_percent[3] = 20;
    stall_percent[3] = 30;
    power_on_reset();
    wait_all_done(12000, "mixed");
    quiet_spell(300);
    check_egress_lead(0, file_sections(0) - 1, 'h1C0, "mixed");
  endtask

  // input link bound: E/Qm below (Ncb + 128)/8
  task automatic test_slowrate();
    real rate;
    real least;
    real least_expected;
    real cycles;
    real expected_cycles;
    real longest;
    real bound;
    int measured;

    start_watchdog(15000);
    load_case("slowrate");
    set_limits_to_case();
    lockstep = 1;
    power_on_reset();
    wait_all_done(12000, "slowrate");
    quiet_spell(300);

    least = 1.0e9;
    least_expected = 1.0e9;
    measured = 0;
    for (int p = 0; p < 4; p++) begin
      int last;
      last = file_sections(p) - 1;
      if (last < 1)
        continue;
      rate = port_rate(p, 0, last, cycles, expected_cycles, longest, bound);
      $display("port %0d: %.1f +- %.1f REs per 1000 clk_core cycles over symbols 1 to %0d, %.1f cycles against %.1f expected (one block is %.1f)",
               p, rate, bound, last, cycles, expected_cycles, longest);
      if (cycles > expected_cycles + longest || cycles < expected_cycles - longest)
        bench_fail($sformatf("slowrate port %0d: %.1f cycles for symbols 1 to %0d, expected %.1f within one code block (%.1f)",
                             p, cycles, last, expected_cycles, longest));
      if (rate < least)
        least = rate;
      if (rate * cycles / expected_cycles < least_expected)
        least_expected = rate * cycles / expected_cycles;
      measured++;
    end
    if (measured == 0)
      bench_fail("slowrate: no lane has two sections to measure between");
    $display("FIGURE slowrate_re_per_kcycle %0d", longint'(least));
    $display("FIGURE slowrate_expected_re_per_kcycle %0d", longint'(least_expected));
  endtask

  // lockstep rows at full rate
  task automatic test_aligned();
    real rate;
    real least;
    real cycles;
    real expected_cycles;
    real longest;
    real bound;
    real full_rate;

    // files replayed for a span of 14 symbols (11,200 clk_core cycles), which leaves out the last symbol as in
    // the workload
    // Lane 0 cycles through every Qm while lanes 1 to 3 stay at Qm 8, with the same E/Qm and Ncb. At full rate the
    // set's release follows the just-in-time read, which the groups left in the block time alone, so the lanes still
    // run in lockstep, and a just-in-time read that comes early for one Qm moves that lane's ingress.
    start_watchdog(30000);
    load_case("aligned");
    for (int p = 0; p < 4; p++)
      section_limit[p] = 17;
    lockstep = 1;
    power_on_reset();
    wait_all_done(25000, "aligned");
    quiet_spell(300);

    least = 1.0e9;
    for (int p = 0; p < 4; p++) begin
      int first;
      int last;
      first = 1;
      last = section_limit[p] - 2;
      rate = port_rate(p, first, last, cycles, expected_cycles, longest, bound);
      full_rate = rate * cycles / expected_cycles;
      $display("port %0d: %.2f +- %.2f REs per 1000 clk_core cycles over symbols %0d to %0d, %.2f at full rate (longest block %.1f cycles)",
               p, rate, bound, first + 1, last, full_rate, longest);
      // A case that the input link binds would hide a stall of the lockstep rows.
      if (full_rate < 3999.5)
        bench_fail($sformatf("aligned port %0d: the case runs at %.1f REs per 1000 cycles, below the mapper's 4000",
                             p, full_rate));
      // One stall cycle a block already costs 5 REs per 1000 cycles.
      if (rate + bound < full_rate)
        bench_fail($sformatf("aligned port %0d: %.2f +- %.2f REs per 1000 clk_core cycles, below the full rate of %.1f",
                             p, rate, bound, full_rate));
      if (rate > full_rate + bound)
        bench_fail($sformatf("aligned port %0d: %.2f REs per 1000 cycles is above the link and mapper bound of %.2f",
                             p, rate, full_rate));
      if (rate < least)
        least = rate;
    end
    $display("FIGURE aligned_re_per_kcycle %0d", longint'(least));
  endtask

  // one port held off mid-symbol, then random stalls
  task automatic test_egress_stall();
    start_watchdog(25000);
    load_case("workload");
    set_limits_to_case();
    stall_percent[1] = 30;
    power_on_reset();

    wait_words(0, halfway_word(0, 1), 10000, "egress_stall");
    $display("%0d ns: egr0_ready held low for 256 ns", longint'($realtime));
    hold_low[0] = 1;
    #256;
    hold_low[0] = 0;
    stall_percent[0] = 50;

    wait_words(2, halfway_word(2, 2), 10000, "egress_stall");
    $display("%0d ns: egr2_ready held low for 2000 ns", longint'($realtime));
    hold_low[2] = 1;
    #2000;
    hold_low[2] = 0;

    wait_all_done(20000, "egress_stall");
    quiet_spell(300);
  endtask

  // Sections of three to eight short blocks, so set-up of a block ends before the previous block's release, and
  // sections of lockstep rows on tiny blocks. Lanes 0 and 1 run free, lanes 2 and 3 see egress stalls and ingress gaps.
  // The one-block symbols of 8k + 1 REs that follow run with a small egress offset, so no section waits for a
  // countdown and the packer fills up at full rate.
  task automatic test_short_blocks();
    localparam int MULTI_BLOCK_SECTIONS = 12;

    start_watchdog(25000);
    load_case("short_blocks");
    set_limits(MULTI_BLOCK_SECTIONS);
    stall_percent[2] = 40;
    stall_percent[3] = 20;
    gap_percent[3] = 30;
    power_on_reset();
    wait_all_done(15000, "short_blocks");

    ahb_write(ADDR_EGRESS_OFFSET, 32'h008);
    ahb_expect(ADDR_EGRESS_OFFSET, 32'hFFFF_FFFF, 32'h008, "short_blocks");
    #100;
    set_limits_to_case();
    wait_all_done(8000, "short_blocks partial words");
    quiet_spell(300);
  endtask

  // waits until every lane's ingress has refused a waiting beat for the given time
  task automatic wait_ingress_blocked(input real ns, input real timeout_ns, input string what);
    real deadline;
    real since [4];

    deadline = $realtime + timeout_ns;
    for (int p = 0; p < 4; p++)
      since[p] = $realtime;
    forever begin
      bit blocked;
      @(posedge clk_fh);
      blocked = 1;
      for (int p = 0; p < 4; p++) begin
        if (!ing_valid[p] || ing_ready[p])
          since[p] = $realtime;
        if ($realtime - since[p] < ns)
          blocked = 0;
      end
      if (blocked)
        break;
      if ($realtime > deadline)
        bench_fail($sformatf("%s: ingress not held off for %0d ns within %0d ns:%s", what, longint'(ns),
                             longint'(timeout_ns), progress()));
    end
  endtask

  // Every egress port is held while two full-size sections arrive back to back, until the full rings have stopped
  // the partitions and ingress. Then slow random egress keeps the rings near full, so grid_ready falls and rises
  // while Qm 8 blocks of a few REs each pass the rows.
  task automatic test_ring_full();
    start_watchdog(40000);
    load_case("ring_full");
    set_limits_to_case();
    for (int p = 0; p < 4; p++)
      hold_low[p] = 1;
    power_on_reset();

    wait_ingress_blocked(500, 10000, "ring_full");
    $display("%0d ns: every lane held off at ingress, egress released at 15%%", longint'($realtime));
    for (int p = 0; p < 4; p++) begin
      hold_low[p] = 0;
      stall_percent[p] = 85;
    end
    wait_all_done(35000, "ring_full");
    quiet_spell(300);
  endtask

  // rst_n or fh_rst_n alone, once mid-section and once at a section boundary of lane 0
  task automatic reset_mid_traffic(input bit core, input string what);
    int sent;

    start_watchdog(20000);
    load_case("workload");
    set_limits_to_case();
    gap_percent[1] = 25;
    power_on_reset();

    wait_words(0, halfway_word(0, 1), 10000, what);
    pulse_resets(core, !core, 0);

    // lane 0 has just closed a section, so it restarts with the section it was about to send
    sent = sections_sent[0];
    wait (sections_sent[0] != sent || !busy[0]);
    if (sections_sent[0] == sent)
      bench_fail($sformatf("%s: lane 0 ran out of sections before the second reset", what));
    #0.1;
    pulse_resets(core, !core, 0);

    wait_all_done(15000, what);
    quiet_spell(300);
  endtask

  // minimum-length resets from random states, at every phase of a clock crossing
  task automatic test_reset_min();
    localparam int PULSES = 36;

    start_watchdog(100000);
    load_case("mixed");
    set_limits(MAX_SECTIONS - 8);
    power_on_reset();

    for (int j = 0; j < PULSES; j++) begin
      int kind;
      int phase;

      for (int p = 0; p < 4; p++) begin
        gap_percent[p] = $urandom_range(40);
        stall_percent[p] = $urandom_range(40);
      end
      #(500 + $urandom_range(1500));

      // anchor on a transfer into (even pulses) or out of (odd pulses) an asynchronous FIFO
      do
        @(posedge clk_fh);
      while (j % 2 == 0 ? (ing_valid & ing_ready) == 4'b0000
                        : !(egr_valid[0] && egr_ready[0] || egr_valid[1] && egr_ready[1]
                            || egr_valid[2] && egr_ready[2] || egr_valid[3] && egr_ready[3]));

      // 12 clk_core cycles cover every clk_div4 phase of the three cycles a crossing takes
      phase = (j / 3) % 12;
      repeat (phase)
        @(posedge clk_core);
      #0.2;

      kind = j % 3;
      pulse_resets(kind != 1, kind != 0, kind == 2);
      if (j % 12 == 7)
        pulse_resets(0, 0, 1);
    end

    // clean traffic
    #100;
    for (int p = 0; p < 4; p++) begin
      gap_percent[p] = 0;
      stall_percent[p] = 0;
      section_limit[p] = restart_section[p] + 3;
    end
    wait_all_done(15000, "reset_min");
    quiet_spell(300);
  endtask

  // Section start comes after the header is taken at ingress, so no symbol may leave earlier than its offset after that.
  // Symbol first must follow an idle spell, so its reader waits for the offset alone and its lead is the offset plus
  // the ingress and egress latencies (about 30 ns), which 100 ns covers.
  task automatic check_egress_lead(input int first, input int last, input int offset, input string what);
    real least;
    real bound;

    bound = 2.0 * real'(offset) * core_period_ns;
    for (int p = 0; p < 4; p++) begin
      least = 1.0e12;
      for (int k = first; k <= last; k++)
        if (egress_lead_ns(p, k) < least)
          least = egress_lead_ns(p, k);
      $display("port %0d: symbols %0d to %0d leave at least %.1f ns after their headers, symbol %0d %.1f ns (offset 0x%03h is %.1f ns)",
               p, first, last, least, first, egress_lead_ns(p, first), offset, bound);
      if (least < bound)
        bench_fail($sformatf("%s port %0d: a symbol left %.1f ns after its header, before the offset of %.1f ns", what,
                             p, least, bound));
      if (egress_lead_ns(p, first) > bound + 100.0)
        bench_fail($sformatf("%s port %0d: symbol %0d left %.1f ns after its header, later than the offset of %.1f ns",
                             what, p, first, egress_lead_ns(p, first), bound));
    end
  endtask

  // small and large egress offsets
  task automatic test_egress_offset();
    logic [31:0] status;
    logic [3:0] paused;

    start_watchdog(50000);
    load_case("workload");
    power_on_reset();
    #100;

    // The reader starts long before the first RE is written, so every port must report a pause.
    ahb_write(ADDR_EGRESS_OFFSET, 32'h004);
    ahb_expect(ADDR_EGRESS_OFFSET, 32'hFFFF_FFFF, 32'h004, "egress_offset");
    #100;
    set_limits(3);
    gap_percent[2] = 30;
    gap_percent[3] = 30;
    paused = 4'b0000;
    @(posedge clk_fh);
    while (!all_done()) begin
      ahb_read(ADDR_STATUS, status);
      paused |= status[11:8];
      #40;
    end
    if (paused != 4'b1111)
      bench_fail($sformatf("egress_offset: STATUS[11:8] showed a reader pause only on ports 0b%04b", paused));
    wait_all_done(10000, "egress_offset small");

    // The largest offset: back-to-back full-size sections fill every ring long before its reader starts.
    ahb_write(ADDR_EGRESS_OFFSET, 32'hFFF);
    ahb_expect(ADDR_EGRESS_OFFSET, 32'hFFFF_FFFF, 32'hFFF, "egress_offset");
    #100;
    set_limits(7);
    wait_all_done(40000, "egress_offset large");
    quiet_spell(300);
    check_egress_lead(3, 6, 'hFFF, "egress_offset largest");
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input real timeout_ns,
                             input string what);
    logic [31:0] status;
    real deadline;
    deadline = $realtime + timeout_ns;
    forever begin
      ahb_read(ADDR_STATUS, status);
      if ((status & mask) == (expected & mask))
        break;
      if ($realtime > deadline)
        bench_fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h under mask 0x%08h within %0d ns", what,
                             status, expected, mask, longint'(timeout_ns)));
      #50;
    end
  endtask

  // Once section k's header has entered every lane, each partition holds its first block for at least the block's
  // load time, so STATUS must show no channel idle then.
  task automatic expect_channels_busy(input int k, input real load_ns, input string what);
    real taken;

    do begin
      @(posedge clk_fh);
      taken = 0.0;
      for (int p = 0; p < 4; p++)
        if (header_ns(p, k) == 0.0)
          taken = -1.0;
        else if (taken >= 0.0 && header_ns(p, k) > taken)
          taken = header_ns(p, k);
    end while (taken < 0.0);
    #(load_ns / 2.0 - ($realtime - taken));
    ahb_expect(ADDR_STATUS, 32'h0000_000F, 32'h0, {what, " chan_idle while a block loads"});
  endtask

  // root gates closed when idle, woken by a section; hresetn alone mid-traffic
  task automatic test_idle_wake();
    start_watchdog(25000);
    load_case("mixed");
    power_on_reset();
    #100;

    // reset values
    ahb_expect(ADDR_ID, 32'hFFFF_FFFF, 32'h7D1E_0001, "idle_wake ID");
    ahb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_0001, "idle_wake CTRL");
    ahb_expect(ADDR_EGRESS_OFFSET, 32'hFFFF_FFFF, 32'h0000_01C0, "idle_wake EGRESS_OFFSET");

    // gates close after traffic
    set_limits(2);
    expect_channels_busy(0, 120.0, "idle_wake");
    wait_all_done(8000, "idle_wake first sections");
    wait_status(32'h1F, 32'h1F, 2000, "idle_wake gates closed");
    $display("%0d ns: root gates closed", longint'($realtime));
    #300;
    wait_status(32'h1F, 32'h1F, 100, "idle_wake gates stay closed");

    // Wake by a new section, and hold egress port 2 with the symbol's last words in its FIFO. A word not yet
    // delivered keeps the block busy, so the gates must stay open until the port takes it.
    set_limits(3);
    wait_words(2, end_word(2, 2) - 3, 8000, "idle_wake woken section");
    hold_low[2] = 1;
    for (int p = 0; p < 4; p++)
      if (p != 2)
        wait_words(p, end_word(p, 2), 8000, "idle_wake woken section");
    #400;
    ahb_expect(ADDR_STATUS, 32'h0000_0010, 32'h0, "idle_wake gates with egress words waiting");
    if (words_received[2] == end_word(2, 2))
      bench_fail("idle_wake: egress port 2 took its last word while held");
    hold_low[2] = 0;
    wait_all_done(8000, "idle_wake woken section");
    wait_status(32'h1F, 32'h1F, 2000, "idle_wake gates closed again");

    // gating disabled
    ahb_write(ADDR_CTRL, 32'h0);
    ahb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "idle_wake CTRL");
    set_limits(4);
    wait_all_done(8000, "idle_wake with gating off");
    #400;
    wait_status(32'h1F, 32'h0F, 100, "idle_wake gates stay open with CTRL[0] = 0");

    // hresetn alone mid-traffic, with a register access in its first cycle after
    ahb_write(ADDR_EGRESS_OFFSET, 32'h1D0);
    set_limits(6);
    wait_words(0, halfway_word(0, 4), 10000, "idle_wake");
    pulse_resets(0, 0, 1);
    ahb_expect(ADDR_ID, 32'hFFFF_FFFF, 32'h7D1E_0001, "idle_wake ID in the first cycle after hresetn");
    ahb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_0001, "idle_wake CTRL after hresetn");
    ahb_expect(ADDR_EGRESS_OFFSET, 32'hFFFF_FFFF, 32'h0000_01C0, "idle_wake EGRESS_OFFSET after hresetn");
    wait_all_done(8000, "idle_wake after hresetn");

    // the core keeps gating disabled until CTRL is written again
    #400;
    wait_status(32'h1F, 32'h0F, 100, "idle_wake core keeps CTRL[0] = 0 after hresetn");
    ahb_write(ADDR_CTRL, 32'h1);
    wait_status(32'h1F, 32'h1F, 2000, "idle_wake gates closed after CTRL write");

    // A write in the first hclk cycle after hresetn, which hreadyout may stall, must reach the register and the core
    // side, so the next section after the idle spell leaves at the new offset.
    pulse_resets(0, 0, 1);
    ahb_write(ADDR_EGRESS_OFFSET, 32'h100);
    ahb_expect(ADDR_EGRESS_OFFSET, 32'hFFFF_FFFF, 32'h100, "idle_wake EGRESS_OFFSET written in the first cycle after hresetn");
    #100;
    set_limits(7);
    wait_all_done(8000, "idle_wake after the first-cycle write");
    quiet_spell(300);
    check_egress_lead(6, 6, 'h100, "idle_wake offset written in the first cycle after hresetn");
  endtask

  // run
  initial begin : main
    int seed;

    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.9042245;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("test %s, clk_core period %.7f ns", test_name, core_period_ns);

    case (test_name)
      "workload": test_workload();
      "mixed": test_mixed();
      "slowrate": test_slowrate();
      "aligned": test_aligned();
      "egress_stall": test_egress_stall();
      "reset_core": reset_mid_traffic(1, "reset_core");
      "reset_fh": reset_mid_traffic(0, "reset_fh");
      "reset_min": test_reset_min();
      "egress_offset": test_egress_offset();
      "idle_wake": test_idle_wake();
      "short_blocks": test_short_blocks();
      "ring_full": test_ring_full();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase

    for (int p = 0; p < 4; p++)
      $display("port %0d: %0d words checked, %0d sections sent", p, words_received[p], sections_sent[p]);
    bench_passed = !bench_failed;
    $finish;
  end

  final begin
    if (bench_failed)
      $display("BENCH FAIL: %s", bench_fail_reason);
    else if (bench_passed)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: the simulation ended before test %s finished", test_name);
  end

endmodule
