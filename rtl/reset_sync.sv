// Reset synchronizer: asynchronous assert, release after two clock edges.
// The first stage is held by its set pin and stores the released level on QN,
// the second is held by its reset pin and stores the inverted level, so the
// pair needs a single inverter at the output. test_mode passes arst_n through
// so that scan shift controls the reset directly.
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_qn;
  logic stage2_qn;

  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (arst_n),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (arst_n),
    .SETN   (1'b1),
    .QN     (stage2_qn)
  );

  assign rst_n_out = test_mode ? arst_n : ~stage2_qn;

endmodule
