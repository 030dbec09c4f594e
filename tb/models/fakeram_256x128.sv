// Behavioural model of the fakeram_256x128 macro: a write replaces the word, the word at the
// address (the old one during a write) is read on the clock edge, and read data holds while ce_in
// is low.
// The read word reaches rd_out on the falling clock edge. The macro's own output follows the
// rising edge by about 230 ps, and registers on a clock divided from the macro's may capture it
// on that same rising edge; in a zero-delay run they would otherwise see the new word.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];
  logic [127:0] read_word;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      read_word <= mem[addr_in];
    end
  end

  always_ff @(negedge clk) begin
    rd_out <= read_word;
  end

endmodule
