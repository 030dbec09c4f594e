`timescale 1ns/1ps
// Shared sizes and helpers of the quince_dlenc testbench
package dlenc_tb_pkg;

  // vector file bounds
  localparam int MAX_BEATS = 16384;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_FILE_SECTIONS = 512;

  // logical sections (a source may replay its file)
  localparam int MAX_SECTIONS = 1024;

  // A port may still transfer on the first clk_fh edge at which rst_n or fh_rst_n is low, because each port closes through a
  // flop that samples the pins at that edge.
  localparam int RESET_WINDOW_EDGES = 1;

  // An entry whose flag digit is F marks the end of the lines read, because a real flag digit is 0 or 1.
  localparam logic [3:0] UNUSED_FLAG = 4'hF;

  // verdict, printed by the bench's final block so that it is the last line
  bit bench_failed = 0;
  bit bench_passed = 0;
  bit bench_stopped = 0;
  string bench_fail_reason = "";

  // A flagged failure lets the run go on, so the log also shows what the fault leads to.
  function automatic void bench_flag(input string reason);
    $display("%0d ns: %s", longint'($realtime), reason);
    if (!bench_failed)
      bench_fail_reason = reason;
    bench_failed = 1;
  endfunction

  function automatic void bench_fail(input string reason);
    if (!bench_stopped)
      $display("%0d ns: %s", longint'($realtime), reason);
    if (!bench_failed)
      bench_fail_reason = reason;
    bench_failed = 1;
    bench_stopped = 1;
    $finish;
  endfunction

endpackage
