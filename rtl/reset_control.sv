// Reset synchronizers of the top, one per reset and clock that needs it.
module reset_control (
  input  logic clk_core,
  input  logic clk_fh,
  input  logic hclk,
  input  logic rst_n,
  input  logic fh_rst_n,
  input  logic hresetn,
  input  logic test_mode,
  output logic core_arst_n,
  output logic fh_arst_core_n,
  output logic fh_arst_n,
  output logic fifo_fh_rst_n,
  output logic hrst_n
);

  // clk_core: rst_n, and fh_rst_n for the logic reset
  reset_sync u_core_rst_sync (
    .clk       (clk_core),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_arst_n)
  );

  reset_sync u_fh_core_rst_sync (
    .clk       (clk_core),
    .arst_n    (fh_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fh_arst_core_n)
  );

  // clk_fh: fh_rst_n alone for the ingress section flags
  reset_sync u_fh_rst_sync (
    .clk       (clk_fh),
    .arst_n    (fh_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fh_arst_n)
  );

  // clk_fh: either reset for the FIFO sides on clk_fh, so ing_ready and egress valid drop as
  // soon as rst_n is asserted rather than after the core reset has crossed over
  reset_sync u_fifo_fh_rst_sync (
    .clk       (clk_fh),
    .arst_n    (rst_n && fh_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fifo_fh_rst_n)
  );

  // hclk
  reset_sync u_ahb_rst_sync (
    .clk       (hclk),
    .arst_n    (hresetn),
    .test_mode (test_mode),
    .rst_n_out (hrst_n)
  );

endmodule
