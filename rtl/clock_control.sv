// Divider clear, logic reset and root-gate enable for all five clock roots, on ungated clk_core.
// After rst_n the dividers are held clear for four more cycles and the logic reset is released
// twelve cycles after them, so every divided register sees two edges of its own clock in reset;
// fh_rst_n alone holds the logic reset without touching the dividers. The root gates close after
// 64 idle cycles when gating is enabled, reopen on a wake, and stay open during any reset.
module clock_control #(
  parameter int IDLE_CYCLES = 64
) (
  input  logic clk_core,
  input  logic core_arst_n,
  input  logic fh_arst_core_n,
  input  logic wake,
  input  logic all_idle,
  input  logic gate_enable_cfg,
  input  logic test_mode,
  output logic div_clear,
  output logic core_rst_n,
  output logic clk_enable
);

  localparam int CLEAR_CYCLES = 4;
  localparam int SETTLE_CYCLES = 12;

  logic [1:0] clear_count;
  logic [3:0] settle_count;
  logic [6:0] idle_count;
  logic       hold_reset;
  logic       in_reset;
  logic       idle_now;

  // divider clear
  always_ff @(posedge clk_core) begin
    if (!core_arst_n) begin
      clear_count <= 2'd0;
      div_clear <= 1'b1;
    end else if (div_clear) begin
      clear_count <= clear_count + 2'd1;
      if (clear_count == 2'(CLEAR_CYCLES - 1)) begin
        div_clear <= 1'b0;
      end
    end
  end

  // logic reset
  assign hold_reset = !core_arst_n || !fh_arst_core_n || div_clear;

  always_ff @(posedge clk_core) begin
    if (hold_reset) begin
      settle_count <= 4'd0;
      core_rst_n <= 1'b0;
    end else if (settle_count != 4'(SETTLE_CYCLES - 1)) begin
      settle_count <= settle_count + 4'd1;
    end else begin
      core_rst_n <= 1'b1;
    end
  end

  // root gate enable
  assign in_reset = hold_reset || !core_rst_n;
  assign idle_now = all_idle && gate_enable_cfg && !wake;

  always_ff @(posedge clk_core) begin
    if (in_reset || test_mode || !idle_now) begin
      idle_count <= 7'd0;
    end else if (idle_count != 7'(IDLE_CYCLES - 1)) begin
      idle_count <= idle_count + 7'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (in_reset || test_mode || !idle_now) begin
      clk_enable <= 1'b1;
    end else if (idle_count == 7'(IDLE_CYCLES - 1)) begin
      clk_enable <= 1'b0;
    end
  end

endmodule
