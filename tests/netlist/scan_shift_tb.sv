`timescale 1ns/1ps
// Scan shift through every chain of the stitched partition (SCAN_CHANNEL) or of the whole chip
module scan_shift_tb;

  // CHAINS, LONGEST, CHAIN_LENGTH and CHAIN_NAME, from the flow's scan reports
  `include "scan_chains.svh"

  localparam real SHIFT_HALF_NS = 2.5;
  localparam int PATTERN = 64;
  localparam int CYCLES = LONGEST + PATTERN + 16;

  // Shift runs at 200 MHz, and every clock port takes the same waveform.
  logic clk = 0;
  always #(SHIFT_HALF_NS) clk = !clk;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_CHANNEL
  dlenc_channel dut (
    .clk_core   (clk),
    .clk_enable (1'b1),
    .div_clear  (1'b0),
    .core_rst_n (1'b1),
    .dist_valid (1'b0),
    .dist_data  (128'h0),
    .dist_last  (1'b0),
    .dist_ready (),
    .grid_valid (),
    .grid_data  (),
    .grid_first (),
    .grid_last  (),
    .grid_ready (1'b1),
    .chan_idle  (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  quince_dlenc dut (
    .clk_core   (clk),
    .clk_fh     (clk),
    .hclk       (clk),
    .rst_n      (1'b1),
    .fh_rst_n   (1'b1),
    .hresetn    (1'b1),
    .ing_valid  (4'h0),
    .ing_last   (4'h0),
    .ing_ready  (),
    .ing_data   (512'h0),
    .egr0_valid (),
    .egr1_valid (),
    .egr2_valid (),
    .egr3_valid (),
    .egr0_data  (),
    .egr1_data  (),
    .egr2_data  (),
    .egr3_data  (),
    .egr0_last  (),
    .egr1_last  (),
    .egr2_last  (),
    .egr3_last  (),
    .egr0_ready (1'b1),
    .egr1_ready (1'b1),
    .egr2_ready (1'b1),
    .egr3_ready (1'b1),
    .hsel       (1'b0),
    .hwrite     (1'b0),
    .hready     (1'b1),
    .haddr      (12'h000),
    .htrans     (2'b00),
    .hsize      (3'b010),
    .hburst     (3'b000),
    .hprot      (4'b0011),
    .hwdata     (32'h0),
    .hreadyout  (),
    .hresp      (),
    .hrdata     (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // Pattern of each chain: 0011 repeated, with a marker of 0xA5 and the
  // chain's index at bits 32 to 47, so a chain that turns up at another
  // chain's output is caught even at equal length.
  function automatic logic pattern_bit(input int chain, input int position);
    logic [15:0] marker;
    marker = {8'hA5, 8'(chain)};
    if (position >= 32 && position < 48) return marker[47 - position];
    return position % 4 >= 2;
  endfunction

  logic out_bits [CHAINS][CYCLES];

  // Inputs change and outputs are taken at the falling edge, so out_bits[c][k]
  // holds scan_out after k shift edges.
  initial begin
    for (int k = 0; k < CYCLES; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        out_bits[c][k] = scan_out[c];
        scan_in[c] = pattern_bit(c, k % PATTERN);
      end
    end
    check();
    $finish;
  end

  // The pattern must come out after exactly the reported number of flops.
  // Each SDFH passes on its QN, so a chain inverts when its length is odd.
  function automatic bit pattern_at(input int chain, input int source, input int delay, input logic invert);
    for (int k = delay; k < delay + PATTERN; k++) begin
      if (out_bits[chain][k] !== (pattern_bit(source, (k - delay) % PATTERN) ^ invert)) return 0;
    end
    return 1;
  endfunction

  // Where a chain's own pattern is missing, its output is searched for any
  // chain's pattern at any delay, to tell a wrong length from a crossed chain.
  task automatic explain(input int chain);
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 1; delay + PATTERN <= CYCLES; delay++) begin
        if (pattern_at(chain, source, delay, 1'b0) || pattern_at(chain, source, delay, 1'b1)) begin
          if (source == chain && delay == CHAIN_LENGTH[chain]) begin
            $display("FAIL  %s: %0d flops, pattern out with the wrong inversion", CHAIN_NAME[chain], delay);
          end else begin
            $display("FAIL  %s: reported %0d flops, the pattern of %s comes out after %0d shifts",
                     CHAIN_NAME[chain], CHAIN_LENGTH[chain], source == chain ? "this chain" : CHAIN_NAME[source], delay);
          end
          return;
        end
      end
    end
    $display("FAIL  %s: reported %0d flops, no chain's pattern comes out", CHAIN_NAME[chain], CHAIN_LENGTH[chain]);
  endtask

  task automatic check();
    int failed;
    logic invert;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      invert = CHAIN_LENGTH[c] % 2;
      if (pattern_at(c, c, CHAIN_LENGTH[c], invert)) begin
        $display("PASS  %s: %0d flops, pattern and marker out intact%s", CHAIN_NAME[c], CHAIN_LENGTH[c],
                 invert ? ", inverted" : "");
      end else begin
        failed++;
        explain(c);
      end
    end
    $display("%0d chains, %0d shift cycles", CHAINS, CYCLES);
    if (failed == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    end
  endtask

endmodule
