`timescale 1ns/1ps
// Top-level testbench of quince_dlenc
//
// Reset expectations. A reset pin that is low at a clk_fh edge forbids any ingress or egress transfer from its second
// such edge on (the first may still transfer).
// After rst_n alone the sources keep their place and finish the section they were in, whose remaining beats the design
// discards, while after fh_rst_n the sources, which share that reset, drop the section and go on with the next one.
// Either way every section accepted before the reset and every egress symbol partly sent are lost, so each port's
// output resumes with the first section its source starts after the reset, and an AHB transfer presented in the first
// hclk cycle after hresetn rises must complete with correct data (the slave may stall it with hreadyout).
// reset_mid_beat gives the MAC side a register that samples ing_ready 1,020 ps before each clk_fh edge and asks that
// both sides count the same beats. There the first clk_fh edge after rst_n falls may still carry a beat.
module quince_dlenc_tb;
  import dlenc_tb_pkg::*;

  // delays here are computed at run time
  /* verilator lint_off ZERODLY */

  localparam real FH_PERIOD_NS = 2.56;
  localparam real FH_FIRST_RISE_NS = 0.731;
  localparam real HCLK_PERIOD_NS = 5.0;
  localparam real HRESETN_MIN_NS = 3 * HCLK_PERIOD_NS;
  // ing_ready output budget, the part of a clk_fh period that the chip's side may use after the pin
  localparam int READY_BUDGET_PS = 1020;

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

  // scan shift clock
  // While shift_clocks is set, one 200 MHz test clock drives all three clock ports in phase. The functional
  // generators keep their schedules meanwhile and take the ports back at the levels those schedules have reached.
  localparam real SHIFT_PERIOD_NS = 5.0;
  bit shift_clocks = 0;
  logic core_level = 0;
  logic fh_level = 0;
  logic hclk_level = 0;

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
  int ready_lead_ps [4] = '{0, 0, 0, 0};
  int stall_percent [4] = '{0, 0, 0, 0};
  logic hold_low [4] = '{0, 0, 0, 0};
  int duty_stall_permille = 0;
  int duty_period = 0;
  int duty_burst = 1;
  int duty_cycle = 0;
  logic duty_hold [4] = '{0, 0, 0, 0};
  int restart_section [4];
  int sections_sent [4];
  logic busy [4];
  logic done [4];
  int words_received [4];

  string test_name;
  longint release_cycle;

  // The MAC-side models take fh_rst_n as their reset and stand in it through a scan test, as the ports then carry
  // shift data and no traffic.
  bit scan_test = 0;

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
      .fh_rst_n        (fh_rst_n && !scan_test),
      .armed           (armed),
      .section_limit   (section_limit[p]),
      .gap_percent     (gap_percent[p]),
      .ready_lead_ps   (ready_lead_ps[p]),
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
      .fh_rst_n        (fh_rst_n && !scan_test),
      .armed           (armed),
      .egr_valid       (egr_valid[p]),
      .egr_data        (egr_data[p]),
      .egr_last        (egr_last[p]),
      .egr_ready       (egr_ready[p]),
      .stall_percent   (stall_percent[p]),
      .hold_low        (hold_low[p] || duty_hold[p]),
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

  // beats of logical section k at lane p, whether its last block was cut, when its last beat was taken and when
  // its last 33 beats began
  `define DLENC_TB_SECTION(P) \
    begin \
      beats = g_port[P].source.beats_of(k); \
      was_cut = g_port[P].source.cut(k); \
      taken = g_port[P].source.last_beat_time(k); \
      from = g_port[P].source.pace_from_time(k); \
    end

  function automatic real section_end_ns(input int p, input int k, output int beats, output bit was_cut,
                                         output real from);
    real taken;

    case (p)
      0: `DLENC_TB_SECTION(0)
      1: `DLENC_TB_SECTION(1)
      2: `DLENC_TB_SECTION(2)
      default: `DLENC_TB_SECTION(3)
    endcase
    return taken;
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
      core_level = ~core_level;
      if (!shift_clocks)
        clk_core = core_level;
    end
  end

  initial begin : fh_clock
    fh_next_edge = FH_FIRST_RISE_NS;
    forever begin
      #(fh_next_edge - $realtime);
      fh_level = ~fh_level;
      if (!shift_clocks)
        clk_fh = fh_level;
      fh_next_edge += FH_PERIOD_NS / 2.0;
    end
  end

  initial begin : host_clock
    hclk_next_edge = 1.377;
    forever begin
      #(hclk_next_edge - $realtime);
      hclk_level = ~hclk_level;
      if (!shift_clocks)
        hclk = hclk_level;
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

  // Egress stalls of test=egress_duty, drawn for all ports in this one process. Each sink draws in a process of
  // its own, and a simulator may give those processes the same sequence, which would stall the ports together.
  // The process seeds its own generator (+seed, else 1) when the test starts.
  bit duty_seeded = 0;

  always @(posedge clk_fh) begin
    if (duty_stall_permille > 0 && !duty_seeded) begin
      int seed;
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      void'($urandom(seed));
      duty_seeded = 1;
    end
    // +duty_period=P gives a port low for duty_burst cycles in every P instead, the ports a few cycles apart
    duty_cycle++;
    for (int p = 0; p < 4; p++)
      duty_hold[p] <= duty_stall_permille > 0 && (duty_period > 0 ? (duty_cycle + 3 * p) % duty_period < duty_burst
                                                                  : $urandom_range(999) < duty_stall_permille);
  end

  // share of clk_fh cycles in which each egress port was ready, while count_ready is set
  bit count_ready = 0;
  longint counted_cycles = 0;
  longint ready_cycles [4] = '{0, 0, 0, 0};

  always @(posedge clk_fh)
    if (count_ready) begin
      counted_cycles++;
      for (int p = 0; p < 4; p++)
        ready_cycles[p] += longint'(egr_ready[p]);
    end

  // ingress return after a reset
  // The interface's reset section gives the clk_fh edge on which ing_ready comes back: the third after clk_core edge
  // 32 from the release of rst_n (with or without fh_rst_n). After fh_rst_n alone the dividers keep running, and the
  // clk_div4 rise that takes the released core reset is the first on or after clk_core edge FH_DIV4_EDGE, so the
  // return is the third clk_fh edge after one edge from FH_DIV4_EDGE + 12 to FH_DIV4_EDGE + 15, one for each phase of
  // the dividers. No port shows that phase, and the idle root gate moves it, so the check takes all four. Edges are
  // counted from the release, which is clear of every clock edge. A clk_fh edge within 2 ps of the clk_core edge may
  // fall on either side of it, so it widens the window by one clk_fh edge.
  localparam int FH_DIV4_EDGE = 16;
  function automatic real first_fh_rise(input real from_ns);
    real count;
    count = $ceil((from_ns - FH_FIRST_RISE_NS) / FH_PERIOD_NS);
    return FH_FIRST_RISE_NS + count * FH_PERIOD_NS;
  endfunction

  task automatic expect_ingress_return(input bit core);
    int low_until;
    int high_from;
    string pin;

    low_until = core ? 32 : FH_DIV4_EDGE + 12;
    high_from = core ? 32 : FH_DIV4_EDGE + 15;
    pin = core ? "rst_n" : "fh_rst_n";
    fork
      begin
        real edge_ns;
        real check_ns;
        repeat (low_until)
          @(posedge clk_core);
        edge_ns = $realtime;
        check_ns = first_fh_rise(edge_ns - 0.002) + FH_PERIOD_NS + 0.01;
        #(check_ns - $realtime);
        if (ing_ready != 4'b0000)
          bench_fail($sformatf("ing_ready 0b%04b at %.3f ns, before the third clk_fh edge after clk_core edge %0d of the %s release",
                               ing_ready, check_ns, low_until, pin));
      end
      begin
        real edge_ns;
        real check_ns;
        repeat (high_from)
          @(posedge clk_core);
        edge_ns = $realtime;
        check_ns = first_fh_rise(edge_ns + 0.002) + 2.0 * FH_PERIOD_NS + 0.01;
        #(check_ns - $realtime);
        if (ing_ready != 4'b1111)
          bench_fail($sformatf("ing_ready 0b%04b at %.3f ns, after the third clk_fh edge after clk_core edge %0d of the %s release",
                               ing_ready, check_ns, high_from, pin));
      end
    join_none
  endtask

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

  // A placed pulse falls at once, for a test that has chosen the instant itself.
  task automatic pulse_resets(input bit core, input bit fh, input bit host, input real hold_ns = 0.0,
                              input bit placed = 0);
    string names;
    real low_ns;

    names = "";
    if (core)
      names = {names, " rst_n"};
    if (fh)
      names = {names, " fh_rst_n"};
    if (host)
      names = {names, " hresetn"};
    low_ns = hold_ns > 0.0 ? hold_ns : reset_min_ns();
    if (!placed)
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
        #(low_ns);
        clear_of_edges();
        rst_n = 1;
      end
      if (fh) begin
        #(low_ns);
        clear_of_edges();
        fh_rst_n = 1;
      end
      if (host) begin
        #(HRESETN_MIN_NS);
        clear_of_edges();
        hresetn = 1;
      end
    join
    if (core || fh) begin
      expect_ingress_return(core);
      $display("%0d ns: lanes 0 to 3 go on from sections %0d, %0d, %0d, %0d", longint'($realtime),
               restart_section[0], restart_section[1], restart_section[2], restart_section[3]);
    end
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
    expect_ingress_return(1);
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

  // Each test of a run starts its own watchdog, and one left from an earlier test of the run stands down.
  int watchdog_count = 0;

  task automatic start_watchdog(input real ns);
    watchdog_count++;
    fork
      begin
        int own;
        own = watchdog_count;
        #(ns);
        if (own == watchdog_count)
          bench_fail($sformatf("watchdog: test %s still running after %0d ns:%s", test_name, longint'(ns),
                               progress()));
      end
    join_none
  endtask

  // tests

  // Steady rate of every port over symbols first + 1 to section_limit - skip, printed for all four before any
  // verdict. The first fault found comes back in failure, empty when all pass.
  task automatic steady_rate(input string what, input int first, input int skip, output real least,
                             output real from_ns, output real to_ns, output string failure);
    real rate;
    real cycles;
    real expected_cycles;
    real longest;
    real bound;
    real ceiling;
    int last;

    least = 1.0e9;
    from_ns = 0.0;
    to_ns = 1.0e12;
    failure = "";
    for (int p = 0; p < 4; p++) begin
      last = section_limit[p] - skip;
      rate = port_rate(p, first, last, cycles, expected_cycles, longest, bound);
      $display("port %0d: %.2f +- %.2f REs per 1000 clk_core cycles over symbols %0d to %0d (%.1f cycles, %.1f for the input link and mapper, longest block %.1f)",
               p, rate, bound, first + 1, last, cycles, expected_cycles, longest);
      ceiling = rate * cycles / expected_cycles;
      if (failure == "") begin
        if (bound >= 0.5)
          failure = $sformatf("%s port %0d: the rate is known only to %.2f REs per 1000 cycles", what, p, bound);
        // Neither the input link nor the mapper can go faster, so a higher reading is a fault of this bench.
        else if (rate > ceiling + bound)
          failure = $sformatf("%s port %0d: %.2f REs per 1000 cycles is above the link and mapper bound of %.2f", what,
                              p, rate, ceiling);
        // Every workload block meets the full-rate condition and egress has room to spare, so the port must keep up.
        else if (rate + bound < ceiling)
          failure = $sformatf("%s port %0d: %.2f +- %.2f REs per 1000 clk_core cycles, below the full rate of %.2f",
                              what, p, rate, bound, ceiling);
      end
      if (rate < least)
        least = rate;
      if (last_word_ns(p, first) > from_ns)
        from_ns = last_word_ns(p, first);
      if (last_word_ns(p, last) < to_ns)
        to_ns = last_word_ns(p, last);
    end
  endtask

  // all four lanes at full rate, steady rate measured at egress
  task automatic test_workload();
    real least;
    real from_ns;
    real to_ns;
    string failure;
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

    steady_rate("workload", 2, 2, least, from_ns, to_ns, failure);
    // real to integer casts round to the nearest
    $display("FIGURE re_per_kcycle %0d", longint'(least));
    $display("FIGURE cycles %0d", end_cycle - release_cycle);
    $display("FIGURE steady_from_ns %0d", longint'(from_ns));
    $display("FIGURE steady_to_ns %0d", longint'(to_ns));
    if (failure != "")
      bench_fail(failure);
  endtask

  // Every egress port takes a word in 80% of clk_fh cycles, drawn for each port and cycle, against the 71% that
  // the channel's rate needs, so the workload must still run at full rate. The rate is timed as the workload's, but
  // the framer's random stalls move each symbol's end at egress by up to some tens of core cycles, so the lanes replay
  // their files for 300 sections: over that span the rate is known to about 0.2 REs per 1000 cycles.
  // +duty_permille=N, +duty_period=P and +duty_burst=B set other framers, for the integration notes' table
  localparam int DUTY_STALL_PERMILLE = 200;
  localparam int DUTY_SECTIONS = 300;
  // end jitter allowed above the link and mapper bound, REs per 1000 cycles
  localparam real DUTY_JITTER = 0.5;

  task automatic test_egress_duty();
    real least;
    real rate;
    real cycles;
    real expected_cycles;
    real longest;
    real bound;
    real ceiling;
    real expected_share;
    int last;

    start_watchdog(320000);
    load_case("workload");
    set_limits(DUTY_SECTIONS);
    if (!$value$plusargs("duty_permille=%d", duty_stall_permille))
      duty_stall_permille = DUTY_STALL_PERMILLE;
    if (!$value$plusargs("duty_period=%d", duty_period))
      duty_period = 0;
    if (!$value$plusargs("duty_burst=%d", duty_burst))
      duty_burst = 1;
    expected_share = duty_period > 0 ? 1.0 - real'(duty_burst) / real'(duty_period)
                                     : 1.0 - real'(duty_stall_permille) / 1000.0;
    $display("egress_duty: each port ready in %.1f%% of clk_fh cycles (%s)", 100.0 * expected_share,
             duty_period > 0 ? $sformatf("low %0d in every %0d", duty_burst, duty_period) : "drawn at random");
    power_on_reset();
    count_ready = 1;
    wait_all_done(300000, "egress_duty");
    count_ready = 0;
    duty_stall_permille = 0;
    quiet_spell(300);

    for (int p = 0; p < 4; p++) begin
      real share;
      share = real'(ready_cycles[p]) / real'(counted_cycles);
      $display("port %0d: egr%0d_ready 1 in %.2f%% of %0d clk_fh cycles", p, p, 100.0 * share, counted_cycles);
      // The draw itself is judged, so that a reading at full rate cannot come from a framer that is ready more often.
      if (share < expected_share - 0.015 || share > expected_share + 0.015)
        bench_fail($sformatf("egress_duty port %0d: ready in %.2f%% of cycles, not %.1f%%", p, 100.0 * share,
                             100.0 * expected_share));
    end

    // full rate: every port within half an RE per 1000 cycles of what the input link and mapper allow
    least = 1.0e9;
    for (int p = 0; p < 4; p++) begin
      last = section_limit[p] - 2;
      rate = port_rate(p, 2, last, cycles, expected_cycles, longest, bound);
      ceiling = rate * cycles / expected_cycles;
      $display("port %0d: %.2f REs per 1000 clk_core cycles over symbols 3 to %0d (%.1f cycles, %.1f for the input link and mapper)",
               p, rate, last, cycles, expected_cycles);
      if (rate > ceiling + DUTY_JITTER)
        bench_fail($sformatf("egress_duty port %0d: %.2f REs per 1000 cycles is above the link and mapper bound of %.2f",
                             p, rate, ceiling));
      if (rate < ceiling - 0.5)
        bench_flag($sformatf("egress_duty port %0d: %.2f REs per 1000 clk_core cycles, below the full rate of %.2f",
                             p, rate, ceiling));
      if (rate < least)
        least = rate;
    end
    $display("FIGURE egress_duty_re_per_kcycle %0d", longint'(least));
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

    // Sections cut inside a code block follow on the running design, with no ingress gaps so that each lane's
    // pace shows. Lanes 1 and 3 start with a cut.
    set_limits(0);
    @(negedge clk_fh);
    load_case("cut_sections");
    for (int p = 0; p < 4; p++)
      gap_percent[p] = 0;
    set_limits_to_case();
    wait_all_done(8000, "short_blocks cut sections");
    quiet_spell(300);
    check_pace_after_cuts("short_blocks cut sections");
    check_leads_after_cuts(8, "short_blocks cut sections");
  endtask

  // Every section ends one symbol, a zero-word one included, and none may leave egress sooner than the offset after
  // its own section's header.
  task automatic check_leads_after_cuts(input int offset, input string what);
    real bound;
    real least;

    bound = 2.0 * real'(offset) * core_period_ns;
    for (int p = 0; p < 4; p++) begin
      least = 1.0e12;
      for (int k = 0; k < file_sections(p); k++) begin
        if (egress_lead_ns(p, k) < bound)
          bench_fail($sformatf("%s port %0d: symbol %0d left %.1f ns after its header, before the offset of %.1f ns",
                               what, p, k, egress_lead_ns(p, k), bound));
        if (egress_lead_ns(p, k) < least)
          least = egress_lead_ns(p, k);
      end
      $display("port %0d: all %0d symbols left at least %.1f ns after their headers (offset %.1f ns)", p,
               file_sections(p), least, bound);
    end
  endtask

  // After each run of cut sections the lane must take the last 33 beats of the next section at the ingress FIFO's
  // pace, one beat per clk_div4 cycle, within 10% and two clk_fh periods. The section's first beats may wait while
  // the egress reader holds start_ready low and the FIFO fills, so they are not timed. Every other uncut section of
  // 33 beats or more is held to the same bound, which shows that the bound holds without cuts.
  task automatic check_pace_after_cuts(input string what);
    string missing;

    missing = "";
    for (int p = 0; p < 4; p++) begin
      int checked;
      int others;
      real slowest;
      real slowest_bound;

      checked = 0;
      others = 0;
      slowest = 0.0;
      slowest_bound = 0.0;
      for (int k = 0; k < file_sections(p); k++) begin
        int beats;
        bit previous_cut;
        bit this_cut;
        real start_ns;
        real end_ns;
        real bound;

        previous_cut = 0;
        if (k > 0)
          void'(section_end_ns(p, k - 1, beats, previous_cut, start_ns));
        end_ns = section_end_ns(p, k, beats, this_cut, start_ns);
        if (this_cut || beats < 33)
          continue;
        if (start_ns == 0.0 || end_ns == 0.0)
          bench_fail($sformatf("%s port %0d: section %0d was not taken whole", what, p, k));
        bound = 32.0 * 4.0 * core_period_ns * 1.1 + 2.0 * FH_PERIOD_NS;
        if (previous_cut)
          checked++;
        else
          others++;
        if (end_ns - start_ns > slowest) begin
          slowest = end_ns - start_ns;
          slowest_bound = bound;
        end
        if (end_ns - start_ns > bound)
          bench_fail($sformatf("%s port %0d: section %0d%s took %.1f ns for its last 33 beats, over %.1f ns", what, p,
                               k, previous_cut ? " after a cut" : "", end_ns - start_ns, bound));
      end
      $display("port %0d: %0d sections after a cut and %0d others taken at the lane's pace, the slowest in %.1f ns (bound %.1f ns)",
               p, checked, others, slowest, slowest_bound);
      if (checked == 0)
        missing = {missing, $sformatf(" %0d", p)};
    end
    if (missing != "")
      bench_fail($sformatf("%s: no section follows a cut on ports%s", what, missing));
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

  // STATUS under a core-side reset
  // The host reads STATUS in every hclk cycle, each read's address phase beside the last one's data phase, from
  // before the reset pin falls to its release. STATUS shows its fields two to three hclk cycles late, so every read
  // whose data phase ends on the sixth hclk rising edge of the reset or later must give 0x0000_0000.
  localparam int STATUS_SETTLE_EDGES = 6;
  localparam real STATUS_RESET_NS = 100.0;
  bit status_stream_on = 0;
  bit status_stream_busy = 0;

  task automatic status_stream(input bit core, input string what);
    bit issuing;
    bit pending;
    int edges_low;
    int judged;
    int nonzero;
    int first_edge;
    int last_edge;
    logic [31:0] first_value;
    string pin;
    string trace;

    pin = core ? "rst_n" : "fh_rst_n";

    status_stream_busy = 1;
    @(negedge hclk);
    hsel = 1;
    htrans = 2'b10;
    hwrite = 0;
    haddr = ADDR_STATUS;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    issuing = 1;
    pending = 0;
    edges_low = 0;
    judged = 0;
    nonzero = 0;
    first_edge = 0;
    last_edge = 0;
    first_value = '0;
    trace = "";
    while (issuing || pending) begin
      @(posedge hclk);
      edges_low = (core ? !rst_n : !fh_rst_n) ? edges_low + 1 : 0;
      if (edges_low > 0)
        last_edge = edges_low;
      if (!hready)
        continue;
      if (pending && edges_low > 0) begin
        trace = {trace, $sformatf(" %0h", hrdata)};
        if (edges_low >= STATUS_SETTLE_EDGES) begin
          judged++;
          if (hrdata != 32'h0) begin
            if (nonzero == 0) begin
              first_edge = edges_low;
              first_value = hrdata;
            end
            nonzero++;
          end
        end
      end
      pending = issuing;
      if (!status_stream_on && issuing) begin
        @(negedge hclk);
        hsel = 0;
        htrans = 2'b00;
        issuing = 0;
      end
    end
    @(negedge hclk);
    status_stream_busy = 0;

    $display("%s: STATUS on hclk edges 1 to %0d of %s (hex):%s", what, last_edge, pin, trace);
    if (judged == 0)
      bench_fail($sformatf("%s: no STATUS read ended within the reset from hclk edge %0d on", what,
                           STATUS_SETTLE_EDGES));
    else if (nonzero > 0)
      bench_flag($sformatf("%s: STATUS read 0x%08h on hclk edge %0d of %s, and %0d of the %0d reads from edge %0d to the release were not 0x0000_0000",
                           what, first_value, first_edge, pin, nonzero, judged, STATUS_SETTLE_EDGES));
    else
      $display("%s: all %0d STATUS reads from hclk edge %0d to the release gave 0x0000_0000", what, judged,
               STATUS_SETTLE_EDGES);
  endtask

  // Waits until STATUS shows port p's reader paused at its write pointer, then holds the reset pin low for
  // STATUS_RESET_NS while STATUS is read in every hclk cycle.
  task automatic status_during_reset(input int p, input bit core, input string what);
    logic [31:0] status;
    real start_ns;

    start_ns = $realtime;
    do begin
      ahb_read(ADDR_STATUS, status);
      if ($realtime - start_ns > 3000.0)
        bench_fail($sformatf("%s: STATUS never showed the reader of port %0d paused (last read 0x%08h)", what, p,
                             status));
    end while (!status[8 + p]);
    $display("%0d ns: STATUS reads 0x%08h, %0d clk_core cycles after port %0d's section was released to its lane",
             longint'($realtime), status, longint'(($realtime - start_ns) / core_period_ns), p);

    // the pause holds while the section streams in, and the reset comes about 300 clk_core cycles into it
    #(300.0 * core_period_ns - ($realtime - start_ns));
    ahb_read(ADDR_STATUS, status);
    if (!status[8 + p])
      bench_fail($sformatf("%s: STATUS 0x%08h no longer shows the reader of port %0d paused", what, status, p));
    $display("%0d ns: STATUS reads 0x%08h, %0d clk_core cycles into the section", longint'($realtime), status,
             longint'(($realtime - start_ns) / core_period_ns));

    status_stream_on = 1;
    fork
      status_stream(core, what);
    join_none
    repeat (3)
      @(posedge hclk);
    pulse_resets(core, !core, 0, STATUS_RESET_NS);
    status_stream_on = 0;
    wait (!status_stream_busy);
  endtask

  // CTRL 0 and EGRESS_OFFSET 1, one full-size section on one port at a time, which its reader catches up with
  task automatic test_status_in_reset();
    start_watchdog(30000);
    load_case("status_reset");
    power_on_reset();
    #100;
    ahb_write(ADDR_CTRL, 32'h0);
    ahb_write(ADDR_EGRESS_OFFSET, 32'h001);
    ahb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "status_in_reset CTRL");
    ahb_expect(ADDR_EGRESS_OFFSET, 32'hFFFF_FFFF, 32'h001, "status_in_reset EGRESS_OFFSET");
    #100;

    for (int p = 0; p < 4; p++) begin
      section_limit[p] = 1;
      status_during_reset(p, 1, $sformatf("status_in_reset rst_n port %0d", p));
    end

    section_limit[0] = 2;
    status_during_reset(0, 0, "status_in_reset fh_rst_n port 0");

    // the sections after the resets come out whole
    set_limits(3);
    wait_all_done(15000, "status_in_reset");
    quiet_spell(300);
  endtask

  // rst_n inside a clk_fh cycle
  // The MAC side samples ing_ready READY_BUDGET_PS before each clk_fh edge. Lane 0 offers the last beat of section
  // first (or its header), and rst_n falls 500 ps before the edge that ends the cycle, then stays low for its
  // minimum. Lane 0 then sends the next two sections, which port 0 must give converted, the first of them first.
  function automatic real grid_distance(input real t, input real next_edge, input real half_period);
    real phase;
    phase = t - next_edge;
    phase -= half_period * $floor(phase / half_period);
    return phase < half_period - phase ? phase : half_period - phase;
  endfunction

  task automatic reset_on_offered_beat(input int first, input bit last_beat, input string what);
    real edge_ns;
    real fall_ns;
    real deadline;
    real leads [5];
    string offered;

    offered = last_beat ? "the last beat" : "the header";
    section_limit[0] = first + 3;
    deadline = $realtime + 2000.0;
    forever begin
      @(posedge clk_fh);
      edge_ns = $realtime;
      #0.01;
      if (ing_valid[0] && g_port[0].source.section == first
          && (last_beat ? ing_last[0] : !g_port[0].source.in_section))
        break;
      if ($realtime > deadline)
        bench_fail($sformatf("%s: lane 0 never offered the beat", what));
    end
    if (!ing_ready[0])
      bench_fail($sformatf("%s: ing_ready is 0 while lane 0 offers the beat, so the case does not set up the reset",
                           what));

    // 500 ps, or the nearest of 480 to 540 ps that is 20 ps clear of clk_core and hclk edges as every reset edge
    // of the bench is
    leads = '{0.5, 0.52, 0.48, 0.54, 0.46};
    fall_ns = 0.0;
    foreach (leads[i]) begin
      real t;
      t = edge_ns + FH_PERIOD_NS - leads[i];
      if (fall_ns == 0.0 && grid_distance(t, core_next_edge, core_period_ns / 2.0) >= 0.02
          && grid_distance(t, hclk_next_edge, HCLK_PERIOD_NS / 2.0) >= 0.02)
        fall_ns = t;
    end
    #(fall_ns - $realtime);
    $display("%0d ns: rst_n falls %.3f ns before the clk_fh edge at %.3f ns, while lane 0 offers %s of section %0d with ing_ready %0d",
             longint'($realtime), edge_ns + FH_PERIOD_NS - fall_ns, edge_ns + FH_PERIOD_NS, offered, first,
             ing_ready[0]);
    pulse_resets(1, 0, 0, 0.0, 1);
    if (restart_section[0] > first + 1)
      bench_fail($sformatf("%s: lane 0 goes on from section %0d after the reset, so section %0d was taken during it",
                           what, restart_section[0], first + 1));

    wait_all_done(10000, what);
    quiet_spell(300);
    for (int k = first + 1; k <= first + 2; k++)
      if (last_word_ns(0, k) == 0.0)
        bench_fail($sformatf("%s: port 0 did not give section %0d's symbol whole after the reset", what, k));
    $display("%s: port 0 gave sections %0d and %0d converted after the reset", what, first + 1, first + 2);
  endtask

  // +beat=last or +beat=header runs one of the two resets alone
  task automatic test_reset_mid_beat();
    string beat;

    if (!$value$plusargs("beat=%s", beat))
      beat = "both";
    if (beat != "both" && beat != "last" && beat != "header")
      bench_fail($sformatf("reset_mid_beat: unknown +beat=%s", beat));
    start_watchdog(20000);
    load_case("reset_beat");
    for (int p = 0; p < 4; p++)
      ready_lead_ps[p] = READY_BUDGET_PS;
    power_on_reset();
    #100;

    if (beat == "header") begin
      reset_on_offered_beat(0, 0, "reset_mid_beat header");
    end
    else begin
      reset_on_offered_beat(0, 1, "reset_mid_beat last beat");
      if (beat == "both")
        reset_on_offered_beat(3, 0, "reset_mid_beat header");
    end
  endtask

  // owed egress reads
  // Short sections, each written long before its reader starts, let the reader take two words a cycle into a full
  // egress FIFO while the link is idle. No read is lost then, so the steady run that follows must leave egress as
  // the first one did, no earlier and at full rate. A run is steady from its third symbol to the one before its
  // last, as in the workload.
  // A steady run behind framers ready in 75% of clk_fh cycles at random, five short sections one at a time, and the
  // steady run again, whose symbols must leave as after the short sections of the first part. A count of owed reads
  // kept across symbols stands at tens of reads after the stalled run and shrinks by about five a short section, as
  // each one's reader starts before its last block is written; with framers ready more often the stalled run may
  // end with little or nothing owed.
  localparam int OWED_STEADY = 18;
  localparam int OWED_SHORT = 3;
  localparam int OWED_SHORT_RUN = 20;
  localparam int OWED_IDLE_CYCLES = 1000;
  localparam int OWED_GAP_CYCLES = 500;
  localparam int OWED_STALL_PERMILLE = 250;
  localparam int OWED_STALLED_SHORT = 5;
  // Two readings one clk_fh period apart may differ from the period by a rounding error either way.
  localparam real ROUNDING = 0.01;

  // clk_core cycles from the clk_fh edge that took section k's header to the one that took its symbol's last word
  function automatic real symbol_latency(input int p, input int k);
    if (header_ns(p, k) == 0.0 || last_word_ns(p, k) == 0.0)
      bench_fail($sformatf("port %0d: section %0d has no header time or its symbol is not complete", p, k));
    return (last_word_ns(p, k) - header_ns(p, k)) / core_period_ns;
  endfunction

  task automatic latency_range(input int p, input int first, input int last, output real least, output real most);
    least = 1.0e12;
    most = 0.0;
    for (int k = first; k <= last; k++) begin
      if (symbol_latency(p, k) < least)
        least = symbol_latency(p, k);
      if (symbol_latency(p, k) > most)
        most = symbol_latency(p, k);
    end
  endtask

  // Every port must run at the rate that the input link and mapper allow, over symbols first + 1 to last, within
  // port_rate's bound. Faults are flagged, so that the later figures still print.
  task automatic expect_full_rate(input string what, input int first, input int last, output real least);
    real rate;
    real cycles;
    real expected_cycles;
    real longest;
    real bound;
    real ceiling;

    least = 1.0e9;
    for (int p = 0; p < 4; p++) begin
      rate = port_rate(p, first, last, cycles, expected_cycles, longest, bound);
      ceiling = rate * cycles / expected_cycles;
      $display("%s port %0d: %.2f +- %.2f REs per 1000 clk_core cycles over symbols %0d to %0d (%.1f cycles, %.1f for the input link and mapper)",
               what, p, rate, bound, first + 1, last, cycles, expected_cycles);
      if (rate > ceiling + bound)
        bench_flag($sformatf("%s port %0d: %.2f REs per 1000 cycles is above the link and mapper bound of %.2f", what,
                             p, rate, ceiling));
      else if (rate + bound < ceiling)
        bench_flag($sformatf("%s port %0d: %.2f +- %.2f REs per 1000 clk_core cycles, below the full rate of %.2f",
                             what, p, rate, bound, ceiling));
      if (rate < least)
        least = rate;
    end
  endtask

  task automatic test_owed_reads();
    int replay;
    real tolerance;
    real steady_least [4];
    real steady_most [4];
    real replay_least [4];
    real replay_most [4];
    real figures [4];
    real least;
    real lead_latency [4][2];
    int after;
    real after_least [4];
    real after_most [4];

    start_watchdog(100000);
    load_case("owed_reads");
    set_limits(OWED_STEADY);
    lockstep = 1;
    power_on_reset();
    wait_all_done(20000, "owed_reads steady run");
    #(OWED_IDLE_CYCLES * core_period_ns);

    // short sections, one at a time
    for (int n = 1; n <= OWED_SHORT; n++) begin
      set_limits(OWED_STEADY + n);
      wait_all_done(5000, "owed_reads short section");
      #(OWED_GAP_CYCLES * core_period_ns);
    end

    // the steady run again, as the lanes replay their files
    replay = OWED_STEADY + OWED_SHORT;
    set_limits(replay + OWED_STEADY);
    wait_all_done(20000, "owed_reads replayed run");
    quiet_spell(300);

    // Both ends of a latency are seen on clk_fh edges, so one symbol's reading moves by up to a clk_fh period
    // (2.83 clk_core cycles) with its phase. The first run's range holds the phases its symbols met, and the
    // tolerance covers one it did not.
    tolerance = FH_PERIOD_NS / core_period_ns;
    figures = '{1.0e12, 0.0, 1.0e12, 0.0};
    for (int p = 0; p < 4; p++) begin
      latency_range(p, 2, OWED_STEADY - 2, steady_least[p], steady_most[p]);
      latency_range(p, replay + 2, replay + OWED_STEADY - 2, replay_least[p], replay_most[p]);
      $display("port %0d: steady symbols leave %.1f to %.1f clk_core cycles after their headers, %.1f to %.1f after the short sections",
               p, steady_least[p], steady_most[p], replay_least[p], replay_most[p]);
      figures[0] = steady_least[p] < figures[0] ? steady_least[p] : figures[0];
      figures[1] = steady_most[p] > figures[1] ? steady_most[p] : figures[1];
      figures[2] = replay_least[p] < figures[2] ? replay_least[p] : figures[2];
      figures[3] = replay_most[p] > figures[3] ? replay_most[p] : figures[3];
    end
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 2; k++)
        lead_latency[p][k] = symbol_latency(p, replay + k);
    $display("FIGURE owed_reads_steady_latency_min %0d", longint'(figures[0]));
    $display("FIGURE owed_reads_steady_latency_max %0d", longint'(figures[1]));
    $display("FIGURE owed_reads_replay_latency_min %0d", longint'(figures[2]));
    $display("FIGURE owed_reads_replay_latency_max %0d", longint'(figures[3]));
    for (int p = 0; p < 4; p++)
      if (replay_least[p] < steady_least[p] - tolerance - ROUNDING
          || replay_most[p] > steady_most[p] + tolerance + ROUNDING)
        bench_flag($sformatf("owed_reads port %0d: after the short sections steady symbols leave %.1f to %.1f clk_core cycles after their headers, not %.1f to %.1f as before them",
                             p, replay_least[p], replay_most[p], steady_least[p], steady_most[p]));
    expect_full_rate("owed_reads replayed run", replay + 1, replay + OWED_STEADY - 2, least);
    $display("FIGURE owed_reads_re_per_kcycle %0d", longint'(least));

    // back-to-back short sections, then the full-rate condition's least E/Qm
    between_tests();
    load_case("owed_reads_short_run");
    set_limits_to_case();
    lockstep = 1;
    power_on_reset();
    wait_all_done(40000, "owed_reads after a short run");
    quiet_spell(300);
    expect_full_rate("owed_reads after a short run", OWED_SHORT_RUN + 1, OWED_SHORT_RUN + OWED_STEADY - 2, least);
    $display("FIGURE owed_reads_short_run_re_per_kcycle %0d", longint'(least));

    // a steady run behind stalling framers
    between_tests();
    start_watchdog(100000);
    load_case("owed_reads_stalled");
    set_limits(OWED_STEADY);
    duty_stall_permille = OWED_STALL_PERMILLE;
    counted_cycles = 0;
    ready_cycles = '{0, 0, 0, 0};
    power_on_reset();
    count_ready = 1;
    wait_all_done(30000, "owed_reads stalled run");
    count_ready = 0;
    duty_stall_permille = 0;
    for (int p = 0; p < 4; p++)
      $display("port %0d: egr%0d_ready 1 in %.2f%% of %0d clk_fh cycles of the stalled run", p, p,
               100.0 * real'(ready_cycles[p]) / real'(counted_cycles), counted_cycles);
    #(OWED_IDLE_CYCLES * core_period_ns);

    // short sections, one at a time, behind framers always ready
    for (int n = 1; n <= OWED_STALLED_SHORT; n++) begin
      set_limits(OWED_STEADY + n);
      wait_all_done(5000, "owed_reads short section after the stalled run");
      #(OWED_GAP_CYCLES * core_period_ns);
    end

    // the steady run again
    after = OWED_STEADY + OWED_STALLED_SHORT;
    set_limits(after + OWED_STEADY);
    wait_all_done(20000, "owed_reads run after the stalled run");
    quiet_spell(300);

    // The first two symbols of a run leave earlier than steady ones, and the first after power-on earlier than one
    // after idle, so after the stalled run they are held to the replayed run's first two, which followed idle and
    // short sections with no stall before them.
    figures = '{1.0e12, 0.0, 1.0e12, 0.0};
    for (int p = 0; p < 4; p++) begin
      latency_range(p, after + 2, after + OWED_STEADY - 2, after_least[p], after_most[p]);
      $display("port %0d: after the stalled run the first two symbols leave %.1f and %.1f clk_core cycles after their headers (%.1f and %.1f in the replayed run), steady symbols %.1f to %.1f",
               p, symbol_latency(p, after), symbol_latency(p, after + 1), lead_latency[p][0], lead_latency[p][1],
               after_least[p], after_most[p]);
      figures[0] = symbol_latency(p, after) < figures[0] ? symbol_latency(p, after) : figures[0];
      figures[1] = symbol_latency(p, after) > figures[1] ? symbol_latency(p, after) : figures[1];
      figures[2] = after_least[p] < figures[2] ? after_least[p] : figures[2];
      figures[3] = after_most[p] > figures[3] ? after_most[p] : figures[3];
    end
    $display("FIGURE owed_reads_stalled_first_latency_min %0d", longint'(figures[0]));
    $display("FIGURE owed_reads_stalled_first_latency_max %0d", longint'(figures[1]));
    $display("FIGURE owed_reads_stalled_latency_min %0d", longint'(figures[2]));
    $display("FIGURE owed_reads_stalled_latency_max %0d", longint'(figures[3]));
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 2; k++)
        if (symbol_latency(p, after + k) < lead_latency[p][k] - tolerance - ROUNDING
            || symbol_latency(p, after + k) > lead_latency[p][k] + tolerance + ROUNDING)
          bench_flag($sformatf("owed_reads port %0d: after the stalled run the %s symbol of the steady run leaves %.1f clk_core cycles after its header, not %.1f as in the replayed run",
                               p, k == 0 ? "first" : "second", symbol_latency(p, after + k), lead_latency[p][k]));
      if (after_least[p] < steady_least[p] - tolerance - ROUNDING
          || after_most[p] > steady_most[p] + tolerance + ROUNDING)
        bench_flag($sformatf("owed_reads port %0d: after the stalled run steady symbols leave %.1f to %.1f clk_core cycles after their headers, not %.1f to %.1f as in the first run",
                             p, after_least[p], after_most[p], steady_least[p], steady_most[p]));
    end
    expect_full_rate("owed_reads run after the stalled run", after + 1, after + OWED_STEADY - 2, least);
    $display("FIGURE owed_reads_stalled_re_per_kcycle %0d", longint'(least));
  endtask

  // scan shift with a reset in capture mode
  // test_mode 1 with one 200 MHz clock on all three clock ports: scan_en 1 for 400 cycles with the resets high, two
  // capture cycles, the three resets low for four cycles and high again, 20 more capture cycles and a few shift
  // cycles. No assertion may fire. A short functional case follows, out of test mode and after a power-on reset.
  localparam int SHIFT_LOAD_CYCLES = 400;
  localparam int SHIFT_TAIL_CYCLES = 20;

  // Inputs change at the falling edge, where each call ends.
  task automatic shift_cycles(input int count);
    repeat (count) begin
      #(SHIFT_PERIOD_NS / 2.0);
      clk_core = 1;
      clk_fh = 1;
      hclk = 1;
      #(SHIFT_PERIOD_NS / 2.0);
      clk_core = 0;
      clk_fh = 0;
      hclk = 0;
    end
  endtask

  task automatic test_shift_reset();
    start_watchdog(20000);
    load_case("mixed");

    // The RTL has no scan chains, so shift runs the functional logic on the core clock. From the unreset start of
    // a four-state run, partition assertions would judge X there, so a functional power-on reset comes first.
    power_on_reset();
    #200;

    // shift
    armed = 0;
    scan_test = 1;
    shift_clocks = 1;
    clk_core = 0;
    clk_fh = 0;
    hclk = 0;
    test_mode = 1;
    scan_en = 1;
    shift_cycles(SHIFT_LOAD_CYCLES);

    // capture, with a reset
    scan_en = 0;
    shift_cycles(2);
    $display("%0d ns: reset pulse rst_n fh_rst_n hresetn in capture mode", longint'($realtime));
    rst_n = 0;
    fh_rst_n = 0;
    hresetn = 0;
    shift_cycles(4);
    rst_n = 1;
    fh_rst_n = 1;
    hresetn = 1;
    $display("%0d ns: resets released in capture mode", longint'($realtime));
    shift_cycles(20);
    scan_en = 1;
    shift_cycles(SHIFT_TAIL_CYCLES);

    // functional mode
    // The resets fall in capture mode and test_mode falls under them, so no register runs unreset while the divided
    // clocks come back. The ports take the functional clocks at their levels, which may cut one phase short.
    scan_en = 0;
    shift_cycles(2);
    rst_n = 0;
    fh_rst_n = 0;
    hresetn = 0;
    shift_cycles(4);
    test_mode = 0;
    shift_clocks = 0;
    clk_core = core_level;
    clk_fh = fh_level;
    hclk = hclk_level;
    $display("%0d ns: test mode left under reset", longint'($realtime));
    set_limits_to_case();
    power_on_reset();
    scan_test = 0;
    wait_all_done(12000, "shift_reset traffic");
    quiet_spell(300);
  endtask

  // Between two tests of one run the resets go low and every control returns to its start, so the next test's
  // power-on reset finds the sources, sinks and design as at time 0.
  task automatic between_tests();
    armed = 0;
    rst_n = 0;
    fh_rst_n = 0;
    hresetn = 0;
    lockstep = 0;
    for (int p = 0; p < 4; p++) begin
      section_limit[p] = 0;
      gap_percent[p] = 0;
      ready_lead_ps[p] = 0;
      stall_percent[p] = 0;
      hold_low[p] = 0;
    end
    duty_stall_permille = 0;
    duty_period = 0;
    #100;
  endtask

  task automatic run_test(input string name);
    test_name = name;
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
      "status_in_reset": test_status_in_reset();
      "reset_mid_beat": test_reset_mid_beat();
      "egress_duty": test_egress_duty();
      "owed_reads": test_owed_reads();
      "shift_reset": test_shift_reset();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    for (int p = 0; p < 4; p++)
      $display("port %0d: %0d words checked, %0d sections sent", p, words_received[p], sections_sent[p]);
  endtask

  // run
  // +test takes one name or several joined by commas, which run in turn.
  initial begin : main
    int seed;
    string tests;
    int from;

    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.9042245;
    if (!$value$plusargs("test=%s", tests))
      tests = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    from = 0;
    for (int i = 0; i <= tests.len(); i++)
      if (i == tests.len() || tests[i] == ",") begin
        if (from > 0)
          between_tests();
        run_test(tests.substr(from, i - 1));
        from = i + 1;
      end
    test_name = tests;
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
