`timescale 1ns/1ps
// Divider phase of the five clock roots, on the netlists of the top and its partitions
module divider_phase_tb;

  localparam real CORE_HALF_NS = 0.4521;
  localparam real FH_HALF_NS = 1.28;
  localparam real HCLK_HALF_NS = 2.5;
  localparam int RESET_CYCLES = 40;
  localparam int RUN_MIN = 48;
  localparam int RUN_LIMIT = 120;
  localparam int START_LIMIT = 24;
  localparam int STOP_LIMIT = 100;
  localparam int HOLD_CYCLES = 32;
  localparam int WAKE_LIMIT = 40;
  localparam int ROOTS = 5;
  localparam int STEP_RUN = 1;
  localparam int STEP_STOP = 2;
  localparam int STEP_UNKNOWN = 3;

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
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] egr_valid;
  logic [511:0] egr_data [4];
  logic [3:0] egr_last;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic [47:0] scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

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
    .scan_in    (48'h0),
    .scan_out   (scan_out)
  );

  // divided clocks at the generated-clock buffers: the top's root, then u_ch0 to u_ch3
  logic [ROOTS-1:0] div2;
  logic [ROOTS-1:0] div4;

  assign div2[0] = dut.\u_clock_root/u_div2_buf/u_buf .Y;
  assign div2[1] = dut.u_ch0.\u_clock_root/u_div2_buf/u_buf .Y;
  assign div2[2] = dut.u_ch1.\u_clock_root/u_div2_buf/u_buf .Y;
  assign div2[3] = dut.u_ch2.\u_clock_root/u_div2_buf/u_buf .Y;
  assign div2[4] = dut.u_ch3.\u_clock_root/u_div2_buf/u_buf .Y;
  assign div4[0] = dut.\u_clock_root/u_div4_buf/u_buf .Y;
  assign div4[1] = dut.u_ch0.\u_clock_root/u_div4_buf/u_buf .Y;
  assign div4[2] = dut.u_ch1.\u_clock_root/u_div4_buf/u_buf .Y;
  assign div4[3] = dut.u_ch2.\u_clock_root/u_div4_buf/u_buf .Y;
  assign div4[4] = dut.u_ch3.\u_clock_root/u_div4_buf/u_buf .Y;

  // edge checks
  // Every root is sampled in the middle of each clk_core cycle. Each step must
  // be a hold, a divider step (div4 toggling only where div2 was low) or a
  // clear, and all five roots must take the same step. The dividers stop when
  // the gates close or while div_clear holds them.
  bit checking = 0;
  bit clear_allowed = 1;
  int total_edges;
  int step;
  int run_edges;
  int stop_edges;
  int div4_rises;
  int faults;
  int reported;
  logic [ROOTS-1:0] div2_last;
  logic [ROOTS-1:0] div4_last;

  function automatic string root_name(int root);
    return root == 0 ? "top" : $sformatf("u_ch%0d", root - 1);
  endfunction

  task automatic fault(input string text);
    faults++;
    if (reported < 20) begin
      $display("  fault at %0.3f ns: %s", $realtime, text);
      reported++;
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      total_edges++;
      if ($isunknown({div2, div4, div2_last, div4_last})) begin
        step = STEP_UNKNOWN;
        fault($sformatf("unknown divided clock: div2 %b div4 %b", div2, div4));
      end else begin
        if (div2 != {ROOTS{div2[0]}}) fault($sformatf("clk_div2 differs between roots: %b", div2));
        if (div4 != {ROOTS{div4[0]}}) fault($sformatf("clk_div4 differs between roots: %b", div4));
        for (int root = 0; root < ROOTS; root++) begin
          if (div4[root] && !div4_last[root]) begin
            if (!(div2[root] && !div2_last[root])) begin
              fault($sformatf("clk_div4 rises without a clk_div2 rise at %s", root_name(root)));
            end
          end
          if (!(div2[root] == div2_last[root] && div4[root] == div4_last[root])
              && !(div2[root] == !div2_last[root] && div4[root] == (div4_last[root] ^ !div2_last[root]))) begin
            if (div2[root] || div4[root]) begin
              fault($sformatf("divider step %b%b to %b%b at %s", div2_last[root], div4_last[root],
                              div2[root], div4[root], root_name(root)));
            end else if (!clear_allowed) begin
              fault($sformatf("dividers cleared outside reset at %s", root_name(root)));
            end
          end
        end
        step = div2[0] != div2_last[0] ? STEP_RUN : STEP_STOP;
        if (step == STEP_RUN) run_edges++;
        else stop_edges++;
        if (div4[0] && !div4_last[0]) div4_rises++;
      end
    end
    div2_last <= div2;
    div4_last <= div4;
  end

  // phases
  int failed_checks;

  task automatic report(input bit ok, input string text);
    $display("%s  %s", ok ? "PASS" : "FAIL", text);
    if (!ok) failed_checks++;
  endtask

  task automatic clear_counts();
    run_edges = 0;
    stop_edges = 0;
    div4_rises = 0;
  endtask

  // The sequence steps just after each clk_core rise, away from the checks.
  task automatic core_cycles(input int count);
    repeat (count) begin
      @(posedge clk_core);
      #0.1;
    end
  endtask

  // rst_n alone goes low for RESET_CYCLES of clk_core, above the
  // specification's minimum of 32.
  task automatic reset_pulse(input string name);
    int faults_before;
    faults_before = faults;
    clear_allowed = 1;
    rst_n = 0;
    core_cycles(RESET_CYCLES);
    report(faults == faults_before && div2 == '0 && div4 == '0,
           $sformatf("%s: dividers at the five roots cleared during reset (div2 %b, div4 %b), %0d faults",
                     name, div2, div4, faults - faults_before));
    rst_n = 1;
  endtask

  // Waits for the first clk_div2 edge, then follows the dividers until the
  // gates close or RUN_LIMIT edges have passed. The gates must stay open for
  // at least RUN_MIN edges, which is below the idle delay.
  task automatic expect_running(input string name, input int limit);
    int waited;
    int faults_before;
    waited = 0;
    while (step != STEP_RUN && waited < limit) begin
      core_cycles(1);
      waited++;
    end
    clear_allowed = 0;
    faults_before = faults;
    clear_counts();
    while (step == STEP_RUN && run_edges < RUN_LIMIT) begin
      core_cycles(1);
    end
    report(waited < limit && faults == faults_before && run_edges >= RUN_MIN && stop_edges <= 1,
           $sformatf("%s: dividers start %0d clk_core edges later and run %0d edges (at least %0d), %0d clk_div4 rises, %0d faults at the five roots",
                     name, waited, run_edges, RUN_MIN, div4_rises, faults - faults_before));
  endtask

  // Waits for the root gates to close, then expects HOLD_CYCLES edges with
  // every divider held.
  task automatic expect_stopped(input string name);
    int waited;
    int faults_before;
    waited = 0;
    while (step != STEP_STOP && waited < STOP_LIMIT) begin
      core_cycles(1);
      waited++;
    end
    faults_before = faults;
    clear_counts();
    core_cycles(HOLD_CYCLES);
    report(waited < STOP_LIMIT && faults == faults_before && stop_edges == HOLD_CYCLES,
           $sformatf("%s: root gates close, dividers hold for %0d of %0d clk_core edges, %0d faults at the five roots",
                     name, stop_edges, HOLD_CYCLES, faults - faults_before));
  endtask

  // A single header beat on lane 0 wakes the gates through the ingress FIFO.
  logic [131:0] lane_beats [256];

  task automatic push_beat(input string name);
    int waited;
    @(negedge clk_fh);
    ing_data[127:0] = lane_beats[0][127:0];
    ing_last[0] = 1'b0;
    ing_valid[0] = 1'b1;
    waited = 0;
    while (ing_ready[0] !== 1'b1 && waited < WAKE_LIMIT) begin
      @(negedge clk_fh);
      waited++;
    end
    @(negedge clk_fh);
    ing_valid[0] = 1'b0;
    report(waited < WAKE_LIMIT, $sformatf("%s: ingress beat taken after %0d clk_fh cycles", name, waited));
  endtask

  // A run that hangs is a failure.
  initial begin
    #(5000.0);
    $display("FAIL  time-out after 5 us");
    $display("FAIL");
    $fatal(1, "divider phase: time-out");
  end

  initial begin
    $readmemh("tests/cases/mixed/lane0.hex", lane_beats);
    if ($isunknown(lane_beats[0])) $fatal(1, "no ingress beat read from tests/cases/mixed/lane0.hex");
    faults = 0;
    failed_checks = 0;

    // power-up from X with every reset low, all released together
    core_cycles(8);
    checking = 1;
    core_cycles(RESET_CYCLES - 8);
    report(faults == 0 && div2 == '0 && div4 == '0,
           $sformatf("first reset: dividers at the five roots cleared from X (div2 %b, div4 %b), %0d faults",
                     div2, div4, faults));
    fh_rst_n = 1;
    hresetn = 1;
    rst_n = 1;
    expect_running("after the first reset", START_LIMIT);
    expect_stopped("idle after the first reset");

    push_beat("wake by an ingress beat");
    expect_running("wake by an ingress beat", WAKE_LIMIT);

    reset_pulse("second reset");
    expect_running("after the second reset", START_LIMIT);
    expect_stopped("idle after the second reset");

    reset_pulse("reset while the gates are closed");
    expect_running("wake by rst_n", START_LIMIT);

    checking = 0;
    $display("%0d clk_core edges checked in all, %0d faults", total_edges, faults);
    if (failed_checks == 0 && faults == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $error("divider phase: %0d checks failed", failed_checks);
    end
    $finish;
  end

endmodule
