// Unit testbench for clock_root: division, phase, clear, gating and shift bypass
module clock_root_tb;

  logic clk_core = 1'b0;
  logic clk_enable = 1'b1;
  logic div_clear = 1'b1;
  logic test_mode = 1'b0;
  logic clk_core_gated;
  logic clk_div2;
  logic clk_div4;
  int errors = 0;
  int checks = 0;

  clock_root u_dut (
    .clk_core       (clk_core),
    .clk_enable     (clk_enable),
    .div_clear      (div_clear),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .clk_core_gated (clk_core_gated),
    .clk_div2       (clk_div2),
    .clk_div4       (clk_div4)
  );

  always #452 clk_core = ~clk_core;

  // edge bookkeeping
  time last_div2_rise;
  int gated_edges;
  int div2_rises;
  int div4_rises;

  initial begin
    last_div2_rise = 0;
    gated_edges = 0;
    div2_rises = 0;
    div4_rises = 0;
  end

  always @(posedge clk_core_gated) gated_edges <= gated_edges + 1;

  always @(posedge clk_div2) begin
    last_div2_rise = $time;
    div2_rises++;
  end

  // every div4 rise must coincide with a div2 rise (outside shift mode)
  always @(posedge clk_div4) begin
    div4_rises++;
    #0;
    checks++;
    if (!test_mode && last_div2_rise != $time) begin
      errors++;
      $display("ERROR: clk_div4 rose at %0t without clk_div2", $time);
    end
  end

  task automatic check(input bit cond, input string what);
    checks++;
    if (!cond) begin
      errors++;
      $display("ERROR: %s at %0t", what, $time);
    end
  endtask

  // expected divider state after n gated edges since clear
  task automatic check_phase(input int n, input string what);
    check(clk_div2 == n[0], {what, ": clk_div2 phase"});
    check(clk_div4 == ((n + 1) >> 1) % 2, {what, ": clk_div4 phase"});
  endtask

  int start_edges;
  logic held_div2;
  logic held_div4;
  int rises_before;

  initial begin
    // clear holds both dividers low
    repeat (6) @(posedge clk_core);
    #10;
    check(clk_div2 == 1'b0 && clk_div4 == 1'b0, "dividers low under div_clear");

    // free run: divided clocks follow the edge count
    @(negedge clk_core);
    div_clear = 1'b0;
    start_edges = gated_edges;
    repeat (40) begin
      @(posedge clk_core);
      #10;
      check_phase(gated_edges - start_edges, "free run");
    end
    check(div2_rises == 20, "20 clk_div2 rises in 40 core cycles");
    check(div4_rises == 10, "10 clk_div4 rises in 40 core cycles");

    // gate closed for a while: no edge, state held
    @(negedge clk_core);
    clk_enable = 1'b0;
    @(posedge clk_core);
    #10;
    held_div2 = clk_div2;
    held_div4 = clk_div4;
    rises_before = gated_edges;
    repeat (13) begin
      @(posedge clk_core);
      #10;
      check(clk_core_gated == 1'b0, "gated clock stopped");
      check(clk_div2 == held_div2 && clk_div4 == held_div4, "dividers hold while gated");
    end
    check(gated_edges == rises_before, "no gated edge while disabled");

    // reopened: the count continues from where it stopped
    @(negedge clk_core);
    clk_enable = 1'b1;
    repeat (23) begin
      @(posedge clk_core);
      #10;
      check_phase(gated_edges - start_edges, "after reopening");
    end

    // clear in mid count
    @(negedge clk_core);
    div_clear = 1'b1;
    repeat (3) @(posedge clk_core);
    #10;
    check(clk_div2 == 1'b0 && clk_div4 == 1'b0, "clear in mid count");
    @(negedge clk_core);
    div_clear = 1'b0;
    start_edges = gated_edges;
    repeat (9) begin
      @(posedge clk_core);
      #10;
      check_phase(gated_edges - start_edges, "after second clear");
    end

    // shift mode: gate open, both divided clocks are the core clock
    @(negedge clk_core);
    test_mode = 1'b1;
    clk_enable = 1'b0;
    repeat (8) begin
      @(posedge clk_core);
      #10;
      check(clk_core_gated && clk_div2 && clk_div4, "shift mode high phase");
      @(negedge clk_core);
      #10;
      check(!clk_core_gated && !clk_div2 && !clk_div4, "shift mode low phase");
    end

    $display("clock_root_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "clock_root_tb FAILED");
    end
    $display("clock_root_tb PASSED");
    $finish;
  end

endmodule
