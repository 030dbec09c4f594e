// One ingress lane from clk_fh to clk_div4, with the interrupted-section discard on the write side.
// Eight entries cover the pointer round trip through both synchronizers (about five div4 cycles),
// so the lane delivers a beat every div4 cycle; four entries give only about 0.83.
// in_section follows the accepted beats and is cleared only by fh_rst_n, so when the FIFO is
// flushed by the core-side reset in mid-section, the lane accepts and drops the rest of that
// section up to and including its last beat, and the next section starts clean.
module ingress_fifo (
  input  logic         test_mode,

  input  logic         clk_fh,
  input  logic         fh_rst_n,
  input  logic         wr_rst_n,
  input  logic         port_rst_n,
  input  logic         ing_valid,
  input  logic [127:0] ing_data,
  input  logic         ing_last,
  output logic         ing_ready,
  output logic         pending,

  input  logic         clk_div4,
  input  logic         rd_rst_n,
  input  logic         rd_rst_raw_n,
  output logic         rd_valid,
  output logic [127:0] rd_data,
  output logic         rd_last,
  input  logic         rd_ready
);

  logic       port_open;
  logic       fifo_ready;
  logic       fifo_active;
  logic [3:0] fifo_level;
  logic       in_section;
  logic       discard;
  logic       accept;

  async_fifo #(
    .WIDTH (129),
    .DEPTH (8)
  ) u_fifo (
    .test_mode    (test_mode),
    .wr_clk       (clk_fh),
    .wr_rst_n     (wr_rst_n),
    .wr_rst_raw_n (wr_rst_n),
    .wr_valid     (ing_valid && port_open && !discard),
    .wr_ready     (fifo_ready),
    .wr_data      ({ing_last, ing_data}),
    .wr_active    (fifo_active),
    .wr_level     (fifo_level),
    .rd_clk       (clk_div4),
    .rd_rst_n     (rd_rst_n),
    .rd_rst_raw_n (rd_rst_raw_n),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_data      ({rd_last, rd_data})
  );

  // port gate
  // One flop samples the raw reset pins, so the port closes on the first clk_fh edge at which one is
  // low and the write side, reset through its synchronizer, follows an edge later. The flop's output
  // has the rest of the clk_fh cycle to settle before the MAC or the section flags sample ready.
  always_ff @(posedge clk_fh) begin
    port_open <= port_rst_n;
  end

  assign ing_ready = port_open && (discard ? fifo_active : fifo_ready);
  assign accept = ing_valid && ing_ready;

  // section tracking
  always_ff @(posedge clk_fh) begin
    if (!fh_rst_n) begin
      in_section <= 1'b0;
      discard <= 1'b0;
    end else begin
      if (accept) begin
        in_section <= !ing_last;
      end
      if (!fifo_active && in_section) begin
        discard <= 1'b1;
      end else if (accept && ing_last) begin
        discard <= 1'b0;
      end
    end
  end

  // wake source
  // The level reads the read pointer's synchronizer, which holds no known value until the read side has left
  // reset, so the flag waits for the write side to be active.
  always_ff @(posedge clk_fh) begin
    if (!fifo_active) begin
      pending <= 1'b0;
    end else begin
      pending <= (fifo_level != 4'd0);
    end
  end

endmodule
