// clock_control unit testbench: reset sequence lengths, fh_rst_n alone, root-gate enable.
`timescale 1ps/1ps
module clock_control_tb;

  // bench code: initialised counters, blocking updates in clocked checkers and run-time delays
  /* verilator lint_off PROCASSINIT */
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off ZERODLY */
  /* verilator lint_off INITIALDLY */

  logic clk_core = 1'b0;
  always #452 clk_core = !clk_core;

  logic rst_n = 1'b0;
  logic fh_rst_n = 1'b0;
  logic core_arst_n;
  logic fh_arst_core_n;
  logic wake = 1'b0;
  logic all_idle = 1'b0;
  logic gate_enable_cfg = 1'b1;
  logic test_mode = 1'b0;
  logic div_clear;
  logic core_rst_n;
  logic clk_enable;

  int cycle = 0;
  int errors = 0;

  reset_sync u_core_rst (.clk(clk_core), .arst_n(rst_n), .test_mode(1'b0), .rst_n_out(core_arst_n));
  reset_sync u_fh_rst (.clk(clk_core), .arst_n(fh_rst_n), .test_mode(1'b0), .rst_n_out(fh_arst_core_n));

  clock_control dut (
    .clk_core        (clk_core),
    .core_arst_n     (core_arst_n),
    .fh_arst_core_n  (fh_arst_core_n),
    .wake            (wake),
    .all_idle        (all_idle),
    .gate_enable_cfg (gate_enable_cfg),
    .test_mode       (test_mode),
    .div_clear       (div_clear),
    .core_rst_n      (core_rst_n),
    .clk_enable      (clk_enable)
  );

  always @(posedge clk_core) cycle <= cycle + 1;

  // edge times of each signal, in clk_core cycles
  int arst_rise = 0;
  int fh_arst_rise = 0;
  int clear_fall = 0;
  int reset_rise = 0;
  int enable_fall = 0;
  int enable_rise = 0;
  logic core_arst_q = 1'b0;
  logic fh_arst_q = 1'b0;
  logic div_clear_q = 1'b1;
  logic core_rst_q = 1'b0;
  logic enable_q = 1'b1;

  always @(posedge clk_core) begin
    #1;
    if (core_arst_n && !core_arst_q) arst_rise = cycle;
    if (fh_arst_core_n && !fh_arst_q) fh_arst_rise = cycle;
    if (!div_clear && div_clear_q) clear_fall = cycle;
    if (core_rst_n && !core_rst_q) reset_rise = cycle;
    if (!clk_enable && enable_q) enable_fall = cycle;
    if (clk_enable && !enable_q) enable_rise = cycle;
    core_arst_q = core_arst_n;
    fh_arst_q = fh_arst_core_n;
    div_clear_q = div_clear;
    core_rst_q = core_rst_n;
    enable_q = clk_enable;
    if (cycle > 2 && (!core_arst_n || !fh_arst_core_n || !core_rst_n) && !clk_enable) begin
      $display("ERROR %0t: root gate closed during reset", $time);
      errors++;
    end
    if (cycle > 2 && !core_arst_n && (!div_clear || core_rst_n)) begin
      $display("ERROR %0t: rst_n asserted without div_clear and core_rst_n", $time);
      errors++;
    end
    if (cycle > 2 && !fh_arst_core_n && core_rst_n) begin
      $display("ERROR %0t: fh_rst_n asserted with core_rst_n released", $time);
      errors++;
    end
  end

  task automatic expect_equal(input string what, input int got, input int want);
    if (got != want) begin
      $display("ERROR: %s is %0d, expected %0d", what, got, want);
      errors++;
    end else begin
      $display("  %s: %0d", what, got);
    end
  endtask

  task automatic full_reset(input bit with_fh);
    @(negedge clk_core);
    rst_n = 1'b0;
    if (with_fh) fh_rst_n = 1'b0;
    repeat (40) @(negedge clk_core);
    rst_n = 1'b1;
    fh_rst_n = 1'b1;
    repeat (40) @(negedge clk_core);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  initial begin
    int fh_low_start;
    logic saw_clear;

    // rst_n with fh_rst_n at power-on
    $display("rst_n sequence");
    repeat (10) @(negedge clk_core);
    full_reset(1'b1);
    expect_equal("div_clear cycles after core_arst_n", clear_fall - arst_rise, 4);
    expect_equal("core_rst_n cycles after div_clear", reset_rise - clear_fall, 12);

    // rst_n alone
    full_reset(1'b0);
    expect_equal("div_clear cycles after core_arst_n, rst_n alone", clear_fall - arst_rise, 4);
    expect_equal("core_rst_n cycles after div_clear, rst_n alone", reset_rise - clear_fall, 12);

    // fh_rst_n alone keeps the dividers running
    $display("fh_rst_n alone");
    saw_clear = 1'b0;
    @(negedge clk_core);
    fh_rst_n = 1'b0;
    fh_low_start = cycle;
    fork
      begin
        repeat (60) begin
          @(negedge clk_core);
          if (div_clear) saw_clear = 1'b1;
        end
      end
      begin
        repeat (2) @(negedge clk_core);
        if (core_rst_n) begin
          $display("ERROR: core_rst_n not asserted two cycles after fh_rst_n");
          errors++;
        end
        repeat (30) @(negedge clk_core);
        fh_rst_n = 1'b1;
      end
    join
    if (saw_clear) begin
      $display("ERROR: div_clear asserted by fh_rst_n alone");
      errors++;
    end
    expect_equal("core_rst_n cycles after fh_arst_core_n", reset_rise - fh_arst_rise, 12);

    // root gate
    $display("root gate");
    @(negedge clk_core);
    all_idle = 1'b1;
    gate_enable_cfg = 1'b1;
    fh_low_start = cycle;
    wait (!clk_enable);
    @(negedge clk_core);
    expect_equal("cycles of idle before the gate closes", enable_fall - fh_low_start, 64);
    wait_cycles(5);
    wake = 1'b1;
    fh_low_start = cycle;
    wait (clk_enable);
    @(negedge clk_core);
    expect_equal("cycles from wake to the gate opening", enable_rise - fh_low_start, 1);
    wake = 1'b0;

    // an idle run of 63 cycles does not close the gate
    wait_cycles(62);
    all_idle = 1'b0;
    @(negedge clk_core);
    all_idle = 1'b1;
    wait_cycles(63);
    if (!clk_enable) begin
      $display("ERROR: gate closed after 63 idle cycles");
      errors++;
    end
    wait_cycles(2);
    if (clk_enable) begin
      $display("ERROR: gate open after 65 idle cycles");
      errors++;
    end

    // gating disabled, test mode and reset keep the gate open
    gate_enable_cfg = 1'b0;
    wait_cycles(2);
    if (!clk_enable) begin
      $display("ERROR: gate closed with gating disabled");
      errors++;
    end
    wait_cycles(100);
    if (!clk_enable) begin
      $display("ERROR: gate closed with gating disabled");
      errors++;
    end
    gate_enable_cfg = 1'b1;
    test_mode = 1'b1;
    wait_cycles(100);
    if (!clk_enable) begin
      $display("ERROR: gate closed in test mode");
      errors++;
    end
    test_mode = 1'b0;
    wait (!clk_enable);
    @(negedge clk_core);
    rst_n = 1'b0;
    wait_cycles(3);
    if (!clk_enable) begin
      $display("ERROR: gate not forced open by rst_n");
      errors++;
    end
    rst_n = 1'b1;
    wait_cycles(30);
    if (!clk_enable) begin
      $display("ERROR: gate closed while core_rst_n is still low");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #(100 * 1000 * 1000);
    $display("ERROR: watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
