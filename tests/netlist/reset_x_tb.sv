`timescale 1ns/1ps
// Four-state reset check of the control outputs, on the netlists of the top and its partitions
module reset_x_tb;

  localparam real CORE_HALF_NS = 0.4521;
  localparam real FH_HALF_NS = 1.28;
  localparam real HCLK_HALF_NS = 2.5;
  localparam int RESET_CORE_CYCLES = 32;
  localparam int HRESET_HCLK_CYCLES = 3;
  localparam int CHECK_DELAY = 32;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_LIMIT = 6000;
  localparam int TAIL_CYCLES = 100;
  localparam int MAX_BEATS = 1024;
  localparam int WATCHED = 34;

  // clocks
  logic clk_core = 0;
  logic clk_fh = 0;
  logic hclk = 0;

  always #(CORE_HALF_NS) clk_core = !clk_core;
  always #(FH_HALF_NS) clk_fh = !clk_fh;
  always #(HCLK_HALF_NS) hclk = !hclk;

  // ports
  logic rst_n = 0;
  logic fh_rst_n = 0;
  logic hresetn = 0;
  logic [3:0] ing_valid = '0;
  logic [3:0] ing_last = '0;
  logic [3:0] ing_ready;
  logic [511:0] ing_data = '0;
  logic [3:0] egr_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [511:0] egr_data [4];
  logic [31:0] hrdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] egr_last;
  logic hreadyout;
  logic hresp;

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
    .egr1_valid (egr_valid[1]),
    .egr2_valid (egr_valid[2]),
    .egr3_valid (egr_valid[3]),
    .egr0_data  (egr_data[0]),
    .egr1_data  (egr_data[1]),
    .egr2_data  (egr_data[2]),
    .egr3_data  (egr_data[3]),
    .egr0_last  (egr_last[0]),
    .egr1_last  (egr_last[1]),
    .egr2_last  (egr_last[2]),
    .egr3_last  (egr_last[3]),
    .egr0_ready (1'b1),
    .egr1_ready (1'b1),
    .egr2_ready (1'b1),
    .egr3_ready (1'b1),
    .hsel       (1'b0),
    .hwrite     (1'b0),
    .hready     (1'b1),
    .haddr      (12'h000),
    .htrans     (2'b00),
    .hsize      (3'b010),
    .hburst     (3'b000),
    .hprot      (4'b0011),
    .hwdata     (32'h0),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );

  // control outputs of the top and of each partition
  logic [WATCHED-1:0] watched;
  string names [WATCHED];

  assign watched[3:0] = ing_ready;
  assign watched[7:4] = egr_valid;
  assign watched[11:8] = egr_last;
  assign watched[12] = hreadyout;
  assign watched[13] = hresp;
  assign watched[18:14] = {dut.u_ch0.chan_idle, dut.u_ch0.dist_ready, dut.u_ch0.grid_valid, dut.u_ch0.grid_first, dut.u_ch0.grid_last};
  assign watched[23:19] = {dut.u_ch1.chan_idle, dut.u_ch1.dist_ready, dut.u_ch1.grid_valid, dut.u_ch1.grid_first, dut.u_ch1.grid_last};
  assign watched[28:24] = {dut.u_ch2.chan_idle, dut.u_ch2.dist_ready, dut.u_ch2.grid_valid, dut.u_ch2.grid_first, dut.u_ch2.grid_last};
  assign watched[33:29] = {dut.u_ch3.chan_idle, dut.u_ch3.dist_ready, dut.u_ch3.grid_valid, dut.u_ch3.grid_first, dut.u_ch3.grid_last};

  initial begin
    for (int p = 0; p < 4; p++) begin
      names[p] = $sformatf("ing_ready[%0d]", p);
      names[4 + p] = $sformatf("egr%0d_valid", p);
      names[8 + p] = $sformatf("egr%0d_last", p);
      names[14 + 5 * p] = $sformatf("u_ch%0d grid_last", p);
      names[15 + 5 * p] = $sformatf("u_ch%0d grid_first", p);
      names[16 + 5 * p] = $sformatf("u_ch%0d grid_valid", p);
      names[17 + 5 * p] = $sformatf("u_ch%0d dist_ready", p);
      names[18 + 5 * p] = $sformatf("u_ch%0d chan_idle", p);
    end
    names[12] = "hreadyout";
    names[13] = "hresp";
  end

  // sampling
  // Every output is sampled in the middle of each cycle of all three clocks.
  bit checking = 0;
  int samples;
  int unknown_samples [WATCHED];
  real first_unknown_ns [WATCHED];
  real last_unknown_ns [WATCHED];
  real rst_release_ns;

  task automatic sample();
    samples++;
    for (int i = 0; i < WATCHED; i++) begin
      if ($isunknown(watched[i])) begin
        last_unknown_ns[i] = $realtime;
        if (checking) begin
          if (unknown_samples[i] == 0) first_unknown_ns[i] = $realtime;
          unknown_samples[i]++;
        end
      end
    end
  endtask

  always @(negedge clk_core) sample();
  always @(negedge clk_fh) sample();
  always @(negedge hclk) sample();

  // traffic: the first section of each lane of the mixed case
  logic [131:0] lane_beats [4][MAX_BEATS];
  logic [515:0] egress_words [MAX_BEATS];
  int section_beats [4];
  int section_words [4];
  int words_out [4];
  int symbols_out [4];

  always @(posedge clk_fh) begin
    for (int p = 0; p < 4; p++) begin
      if (egr_valid[p] === 1'b1) begin
        words_out[p]++;
        if (egr_last[p] === 1'b1) symbols_out[p]++;
      end
    end
  end

  // Beats are offered at the falling edge, where ing_ready is settled for the
  // coming rising edge, so a beat counts as taken when ready was high.
  task automatic send_section(input int lane);
    for (int beat = 0; beat < section_beats[lane]; beat++) begin
      @(negedge clk_fh);
      ing_data[128 * lane +: 128] = lane_beats[lane][beat][127:0];
      ing_last[lane] = lane_beats[lane][beat][128];
      ing_valid[lane] = 1'b1;
      while (ing_ready[lane] !== 1'b1) @(negedge clk_fh);
    end
    @(negedge clk_fh);
    ing_valid[lane] = 1'b0;
    ing_last[lane] = 1'b0;
  endtask

  task automatic load_lanes();
    string path;
    for (int p = 0; p < 4; p++) begin
      path = $sformatf("tests/cases/mixed/lane%0d.hex", p);
      for (int i = 0; i < MAX_BEATS; i++) lane_beats[p][i] = 'x;
      $readmemh(path, lane_beats[p]);
      section_beats[p] = 0;
      while (section_beats[p] < MAX_BEATS && !$isunknown(lane_beats[p][section_beats[p]])
             && !lane_beats[p][section_beats[p]][128]) begin
        section_beats[p]++;
      end
      if (section_beats[p] == MAX_BEATS || $isunknown(lane_beats[p][section_beats[p]])) begin
        $fatal(1, "%s: no complete first section", path);
      end
      section_beats[p]++;

      path = $sformatf("tests/cases/mixed/egress%0d.hex", p);
      for (int i = 0; i < MAX_BEATS; i++) egress_words[i] = 'x;
      $readmemh(path, egress_words);
      section_words[p] = 0;
      while (section_words[p] < MAX_BEATS && !$isunknown(egress_words[section_words[p]])
             && !egress_words[section_words[p]][512]) begin
        section_words[p]++;
      end
      if (section_words[p] == MAX_BEATS || $isunknown(egress_words[section_words[p]])) begin
        $fatal(1, "%s: no complete first symbol", path);
      end
      section_words[p]++;
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // report
  int failed_checks = 0;

  task automatic report(input bit ok, input string text);
    $display("%s  %s", ok ? "PASS" : "FAIL", text);
    if (!ok) failed_checks++;
  endtask

  string order;
  int fh_extra_cycles;
  bit traffic_done;

  initial begin
    if (!$value$plusargs("reset_order=%s", order)) order = "together";
    if (order == "together") fh_extra_cycles = 0;
    else if (order == "fh_last") fh_extra_cycles = RESET_CORE_CYCLES;
    else $fatal(1, "unknown +reset_order=%s (together or fh_last)", order);
    load_lanes();

    // resets from power-up, each at the specification's minimum length
    // (rst_n and fh_rst_n 32 clk_core cycles, which also covers 4 clk_fh
    // cycles, hresetn 3 hclk cycles)
    fork
      begin
        #(HRESET_HCLK_CYCLES * 2 * HCLK_HALF_NS);
        hresetn = 1;
      end
      begin
        #(RESET_CORE_CYCLES * 2 * CORE_HALF_NS);
        rst_n = 1;
        rst_release_ns = $realtime;
      end
      begin
        #((RESET_CORE_CYCLES + fh_extra_cycles) * 2 * CORE_HALF_NS);
        fh_rst_n = 1;
      end
    join
    if (fh_extra_cycles > 0) begin
      $display("reset order: fh_rst_n released %0d clk_core cycles after rst_n", fh_extra_cycles);
    end else begin
      $display("reset order: rst_n and fh_rst_n released together");
    end

    // idle, then one section on every lane
    core_cycles(CHECK_DELAY - fh_extra_cycles);
    checking = 1;
    core_cycles(IDLE_CYCLES);
    fork
      send_section(0);
      send_section(1);
      send_section(2);
      send_section(3);
    join_none
    traffic_done = 0;
    for (int cycle = 0; cycle < TRAFFIC_LIMIT && !traffic_done; cycle++) begin
      core_cycles(1);
      traffic_done = symbols_out[0] > 0 && symbols_out[1] > 0 && symbols_out[2] > 0 && symbols_out[3] > 0;
    end
    core_cycles(TAIL_CYCLES);
    checking = 0;

    for (int i = 0; i < WATCHED; i++) begin
      if (unknown_samples[i] == 0) begin
        report(1, $sformatf("%s known from %0d clk_core cycles after rst_n on (last unknown %0.1f ns after release)",
                            names[i], CHECK_DELAY, last_unknown_ns[i] - rst_release_ns));
      end else begin
        report(0, $sformatf("%s unknown at %0d samples, first %0.1f ns and last %0.1f ns after rst_n release",
                            names[i], unknown_samples[i], first_unknown_ns[i] - rst_release_ns,
                            last_unknown_ns[i] - rst_release_ns));
      end
    end
    for (int p = 0; p < 4; p++) begin
      report(traffic_done && symbols_out[p] == 1 && words_out[p] == section_words[p],
             $sformatf("traffic on port %0d: %0d beats in, %0d egress words and %0d symbols out (expected %0d and 1)",
                       p, section_beats[p], words_out[p], symbols_out[p], section_words[p]));
    end
    $display("%0d samples", samples);
    if (failed_checks == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $error("reset X check: %0d checks failed", failed_checks);
    end
    $finish;
  end

endmodule
