// Circular-buffer banks: two sets of four 256 x 32 SRAMs. A set belongs to the
// write port while its set_full flag is low and to the read ports otherwise,
// so a write and a read never meet in one SRAM.
module cb_banks (
  input  logic         clk,
  input  logic         wr_en,
  input  logic         wr_set,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  input  logic [1:0]   set_full,
  input  logic [7:0]   rd_en,
  input  logic [63:0]  rd_addr,
  output logic [255:0] rd_data
);

  logic [7:0]  sram_ce;
  logic [7:0]  sram_we;
  logic [7:0]  sram_addr [8];
  logic [31:0] sram_wdata [8];
  logic [31:0] sram_rdata [8];

  // port select per SRAM
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      if (set_full[n / 4]) begin
        sram_ce[n] = rd_en[n];
        sram_we[n] = 1'b0;
        sram_addr[n] = rd_addr[8 * n +: 8];
      end else begin
        sram_ce[n] = wr_en & (wr_set == n[2]);
        sram_we[n] = 1'b1;
        sram_addr[n] = wr_addr;
      end
      sram_wdata[n] = wr_data[32 * (n % 4) +: 32];
      rd_data[32 * n +: 32] = sram_rdata[n];
    end
  end

  sram_256x32 u_set0_bank0 (.clk(clk), .ce(sram_ce[0]), .we(sram_we[0]), .addr(sram_addr[0]), .wdata(sram_wdata[0]), .rdata(sram_rdata[0]));
  sram_256x32 u_set0_bank1 (.clk(clk), .ce(sram_ce[1]), .we(sram_we[1]), .addr(sram_addr[1]), .wdata(sram_wdata[1]), .rdata(sram_rdata[1]));
  sram_256x32 u_set0_bank2 (.clk(clk), .ce(sram_ce[2]), .we(sram_we[2]), .addr(sram_addr[2]), .wdata(sram_wdata[2]), .rdata(sram_rdata[2]));
  sram_256x32 u_set0_bank3 (.clk(clk), .ce(sram_ce[3]), .we(sram_we[3]), .addr(sram_addr[3]), .wdata(sram_wdata[3]), .rdata(sram_rdata[3]));
  sram_256x32 u_set1_bank0 (.clk(clk), .ce(sram_ce[4]), .we(sram_we[4]), .addr(sram_addr[4]), .wdata(sram_wdata[4]), .rdata(sram_rdata[4]));
  sram_256x32 u_set1_bank1 (.clk(clk), .ce(sram_ce[5]), .we(sram_we[5]), .addr(sram_addr[5]), .wdata(sram_wdata[5]), .rdata(sram_rdata[5]));
  sram_256x32 u_set1_bank2 (.clk(clk), .ce(sram_ce[6]), .we(sram_we[6]), .addr(sram_addr[6]), .wdata(sram_wdata[6]), .rdata(sram_rdata[6]));
  sram_256x32 u_set1_bank3 (.clk(clk), .ce(sram_ce[7]), .we(sram_we[7]), .addr(sram_addr[7]), .wdata(sram_wdata[7]), .rdata(sram_rdata[7]));

endmodule
