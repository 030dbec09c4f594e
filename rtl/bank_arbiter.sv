// Read arbiter for the eight buffer SRAMs. Each SRAM grants one of the registered
// row requests per cycle, the just-in-time word first and then the lowest-numbered
// row, and the grant is registered before it drives the SRAM, so the request and
// grant never share a cycle. A second register stage marks which row owns each
// SRAM's read data in the cycle it comes out.
module bank_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  req_valid,
  input  logic [23:0] req_sram,
  input  logic [63:0] req_addr,
  input  logic [7:0]  req_urgent,
  output logic [7:0]  grant,

  output logic [7:0]  rd_en,
  output logic [63:0] rd_addr,
  output logic [63:0] route,
  output logic        busy
);

  // per SRAM: [8n+i] is row i
  logic [63:0] wants;
  logic [63:0] picks;
  logic [63:0] issued;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      for (int i = 0; i < 8; i++) begin
        wants[8*n + i] = req_valid[i] && (req_sram[3*i +: 3] == 3'(n));
      end
    end
  end

  // priority at each SRAM
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      logic [7:0] urgent;
      logic [7:0] contenders;
      logic       taken;

      urgent = wants[8*n +: 8] & req_urgent;
      contenders = (urgent != '0) ? urgent : wants[8*n +: 8];
      taken = 1'b0;
      for (int i = 0; i < 8; i++) begin
        picks[8*n + i] = contenders[i] && !taken;
        taken = taken || contenders[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      grant[i] = 1'b0;
      for (int n = 0; n < 8; n++) begin
        grant[i] = grant[i] | picks[8*n + i];
      end
    end
  end

  // registered grants
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= '0;
      rd_addr <= '0;
      issued <= '0;
      route <= '0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        logic [7:0] address;

        address = '0;
        for (int i = 0; i < 8; i++) begin
          address = address | (req_addr[8*i +: 8] & {8{picks[8*n + i]}});
        end
        rd_en[n] <= picks[8*n +: 8] != '0;
        if (picks[8*n +: 8] != '0) begin
          rd_addr[8*n +: 8] <= address;
        end
      end
      issued <= picks;
      route <= issued;
    end
  end

  assign busy = (issued != '0) || (route != '0);

endmodule
