// Root clock gate and the divide-by-2 and divide-by-4 clocks of one level.
// div4_reg toggles only on edges where div2_reg is low, so every clk_div4 rise
// coincides with a clk_div2 rise. In shift mode the gate is held open and both
// divided clocks are replaced by the gated core clock.
module clock_root (
  input  logic clk_core,
  input  logic clk_enable,
  input  logic div_clear,
  input  logic test_mode,
  // scan shift enable, not used by the root itself
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic clk_core_gated,
  output logic clk_div2,
  output logic clk_div4
);

  logic div2_reg;
  logic div4_reg;
  logic div2_buffered;
  logic div4_buffered;

  // root gate
  clock_gate u_root_gate (
    .clk         (clk_core),
    .enable      (clk_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_core_gated)
  );

  // dividers
  always_ff @(posedge clk_core_gated) begin
    if (div_clear) begin
      div2_reg <= 1'b0;
    end else begin
      div2_reg <= ~div2_reg;
    end
  end

  always_ff @(posedge clk_core_gated) begin
    if (div_clear) begin
      div4_reg <= 1'b0;
    end else if (!div2_reg) begin
      div4_reg <= ~div4_reg;
    end
  end

  // generated clock anchors
  clock_buffer u_div2_buf (
    .clk_in  (div2_reg),
    .clk_out (div2_buffered)
  );

  clock_buffer u_div4_buf (
    .clk_in  (div4_reg),
    .clk_out (div4_buffered)
  );

  // shift mode bypass
  clock_mux u_div2_mux (
    .clk0    (div2_buffered),
    .clk1    (clk_core_gated),
    .select  (test_mode),
    .clk_out (clk_div2)
  );

  clock_mux u_div4_mux (
    .clk0    (div4_buffered),
    .clk1    (clk_core_gated),
    .select  (test_mode),
    .clk_out (clk_div4)
  );

endmodule
