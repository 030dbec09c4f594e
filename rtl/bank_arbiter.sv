// Read arbiter for the buffer banks. Each bank position (its SRAM in set 0 and in
// set 1) grants one of the registered row requests per cycle, the just-in-time word
// first and then the lowest-numbered row, and the grant is registered before it
// drives the SRAM, so a request and its grant never share a cycle. The owner row,
// set and first bit of each read are kept one more cycle to steer the returned
// word, which leaves here shifted down to its first bit.
module bank_arbiter (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   req_valid,
  input  logic [23:0]  req_sram,
  input  logic [63:0]  req_addr,
  input  logic [39:0]  req_shift,
  input  logic [7:0]   req_urgent,
  output logic [7:0]   grant,

  output logic [7:0]   rd_en,
  output logic [63:0]  rd_addr,
  input  logic [255:0] rd_data,

  // returned word of each bank and its owner row [8k+i]
  output logic [127:0] bank_data,
  output logic [31:0]  route,
  output logic         busy
);

  logic [31:0] picks;
  logic [3:0]  pick_set;
  logic [31:0] issued;
  logic [3:0]  issued_set;
  logic [3:0]  route_set;
  logic [31:0] bank_addr;
  logic [19:0] issued_shift;
  logic [19:0] route_shift;

  // priority at each bank
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [7:0] wants;
      logic [7:0] urgent;
      logic [7:0] contenders;
      logic       taken;

      for (int i = 0; i < 8; i++) begin
        wants[i] = req_valid[i] && (req_sram[3*i +: 2] == 2'(k));
      end
      urgent = wants & req_urgent;
      contenders = (urgent != '0) ? urgent : wants;
      taken = 1'b0;
      pick_set[k] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        picks[8*k + i] = contenders[i] && !taken;
        pick_set[k] = pick_set[k] | (picks[8*k + i] && req_sram[3*i + 2]);
        taken = taken || contenders[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      grant[i] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        grant[i] = grant[i] | picks[8*k + i];
      end
    end
  end

  // registered grants
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= '0;
      bank_addr <= '0;
      issued <= '0;
      issued_set <= '0;
      route <= '0;
      route_set <= '0;
      issued_shift <= '0;
      route_shift <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        logic [7:0] address;
        logic [4:0] shift;
        logic       granted;

        address = '0;
        shift = '0;
        for (int i = 0; i < 8; i++) begin
          address = address | (req_addr[8*i +: 8] & {8{picks[8*k + i]}});
          shift = shift | (req_shift[5*i +: 5] & {5{picks[8*k + i]}});
        end
        issued_shift[5*k +: 5] <= shift;
        granted = picks[8*k +: 8] != '0;
        rd_en[k] <= granted && !pick_set[k];
        rd_en[4 + k] <= granted && pick_set[k];
        if (granted) begin
          bank_addr[8*k +: 8] <= address;
        end
      end
      issued <= picks;
      issued_set <= pick_set;
      route <= issued;
      route_set <= issued_set;
      route_shift <= issued_shift;
    end
  end

  // both sets of a bank share its address register
  assign rd_addr = {bank_addr, bank_addr};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [31:0] word;

      word = route_set[k] ? rd_data[32*(4 + k) +: 32] : rd_data[32*k +: 32];
      bank_data[32*k +: 32] = word >> route_shift[5*k +: 5];
    end
  end

  assign busy = (issued != '0) || (route != '0);

endmodule
