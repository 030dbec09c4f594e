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
  output logic lane_fh_rst_n,
  output logic fifo_fh_rst_n,
  output logic port_rst_raw_n,
  output logic hrst_n
);

  logic fh_rst_fh_n;
  logic rst_fh_n;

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

  // clk_fh: both pins sampled, with no asynchronous assertion
  // The section flags and the FIFO sides enter reset only on a clk_fh edge, one edge after the
  // ports have closed, so no port transfers while the logic behind it is in reset.
  sync_2ff u_fh_rst_sync (
    .clk   (clk_fh),
    .rst_n (1'b1),
    .d     (fh_rst_n),
    .q     (fh_rst_fh_n)
  );

  sync_2ff u_rst_fh_sync (
    .clk   (clk_fh),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (rst_fh_n)
  );

  // Both outputs take fh_rst_n from the same synchronizer, so the section flags and the FIFO
  // sides enter reset on the same edge.
  assign lane_fh_rst_n = fh_rst_fh_n;
  assign fifo_fh_rst_n = fh_rst_fh_n && rst_fh_n;

  // clk_fh ports: both pins, not synchronized
  // Each ingress lane and egress port samples this with one flop of its own, so that it closes on
  // the first clk_fh edge at which either pin is low.
  assign port_rst_raw_n = rst_n && fh_rst_n;

  // hclk
  reset_sync u_ahb_rst_sync (
    .clk       (hclk),
    .arst_n    (hresetn),
    .test_mode (test_mode),
    .rst_n_out (hrst_n)
  );

endmodule
