// clk_div2 mapper: an input register takes each packed word, four lanes map
// two REs each, and the output register drives the grid link. REs past
// pk_count come out as zero.
module mapper (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pk_valid,
  input  logic [63:0]  pk_bits,
  input  logic [15:0]  pk_qm,
  input  logic [63:0]  pk_scale,
  input  logic [3:0]   pk_count,
  input  logic         pk_first,
  input  logic         pk_last,
  output logic         grid_valid,
  output logic [255:0] grid_data,
  output logic         grid_first,
  output logic         grid_last,
  output logic         busy
);

  logic        in_valid_reg;
  logic [63:0] in_bits_reg;
  logic [15:0] in_qm_reg;
  logic [63:0] in_scale_reg;
  logic [3:0]  in_count_reg;
  logic        in_first_reg;
  logic        in_last_reg;
  logic [7:0]   re_enable;
  logic [255:0] mapped;

  // word capture from the core side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_reg <= 1'b0;
    end else begin
      in_valid_reg <= pk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pk_valid) begin
      in_bits_reg <= pk_bits;
      in_qm_reg <= pk_qm;
      in_scale_reg <= pk_scale;
      in_count_reg <= pk_count;
      in_first_reg <= pk_first;
      in_last_reg <= pk_last;
    end
  end

  // lanes
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      re_enable[n] = (4'(n) < in_count_reg);
    end
  end

  mapper_lane u_lane0 (
    .bits   (in_bits_reg[15:0]),
    .qm     (in_qm_reg[3:0]),
    .scale  (in_scale_reg[15:0]),
    .enable (re_enable[1:0]),
    .data   (mapped[63:0])
  );

  mapper_lane u_lane1 (
    .bits   (in_bits_reg[31:16]),
    .qm     (in_qm_reg[7:4]),
    .scale  (in_scale_reg[31:16]),
    .enable (re_enable[3:2]),
    .data   (mapped[127:64])
  );

  mapper_lane u_lane2 (
    .bits   (in_bits_reg[47:32]),
    .qm     (in_qm_reg[11:8]),
    .scale  (in_scale_reg[47:32]),
    .enable (re_enable[5:4]),
    .data   (mapped[191:128])
  );

  mapper_lane u_lane3 (
    .bits   (in_bits_reg[63:48]),
    .qm     (in_qm_reg[15:12]),
    .scale  (in_scale_reg[63:48]),
    .enable (re_enable[7:6]),
    .data   (mapped[255:192])
  );

  // grid link register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_valid <= 1'b0;
    end else begin
      grid_valid <= in_valid_reg;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid_reg) begin
      grid_data <= mapped;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_first <= 1'b0;
      grid_last <= 1'b0;
    end else if (in_valid_reg) begin
      grid_first <= in_first_reg;
      grid_last <= in_last_reg;
    end
  end

  assign busy = in_valid_reg | grid_valid;

endmodule
