// One egress port from clk_div2 to clk_fh, 512-bit words with the symbol's last flag.
module egress_fifo (
  input  logic         test_mode,

  input  logic         clk_div2,
  input  logic         wr_rst_n,
  input  logic         wr_rst_raw_n,
  input  logic         wr_valid,
  input  logic [511:0] wr_data,
  input  logic         wr_last,
  output logic         wr_ready,
  output logic [2:0]   wr_level,
  output logic         wr_empty,

  input  logic         clk_fh,
  input  logic         rd_rst_n,
  input  logic         port_rst_n,
  output logic         egr_valid,
  output logic [511:0] egr_data,
  output logic         egr_last,
  input  logic         egr_ready
);

  logic port_open;
  logic fifo_valid;
  logic stored_last;

  // port gate
  // As on the ingress lanes, one flop samples the raw reset pins so that valid drops on the first
  // clk_fh edge at which one is low, an edge before the read side enters reset.
  always_ff @(posedge clk_fh) begin
    port_open <= port_rst_n;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(
    .WIDTH      (513),
    .DEPTH      (4),
    .GATE_WIDTH (32)
  ) u_fifo (
    .test_mode    (test_mode),
    .wr_clk       (clk_div2),
    .wr_rst_n     (wr_rst_n),
    .wr_rst_raw_n (wr_rst_raw_n),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_data      ({wr_last, wr_data}),
    .wr_active    (),
    .wr_level     (wr_level),
    .rd_clk       (clk_fh),
    .rd_rst_n     (rd_rst_n),
    .rd_rst_raw_n (rd_rst_n),
    .rd_valid     (fifo_valid),
    .rd_ready     (egr_ready && port_open),
    .rd_data      ({stored_last, egr_data})
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign egr_valid = fifo_valid && port_open;

  // The entries have no reset, so the flag is held low while no word is offered.
  assign egr_last = egr_valid & stored_last;

  assign wr_empty = (wr_level == 3'd0);

endmodule
