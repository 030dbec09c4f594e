// QAM mapping of two REs: level times amplitude times scale, rounded and saturated
module mapper_lane (
  input  logic [15:0] bits,
  input  logic [3:0]  qm,
  input  logic [15:0] scale,
  input  logic [1:0]  enable,
  output logic [63:0] data
);

  // amplitudes round(16384 / sqrt(2, 10, 42, 170)) for Qm 2, 4, 6, 8
  function automatic int amplitude(input int qm_code);
    case (qm_code)
      0: return 11585;
      1: return 5181;
      2: return 2528;
      default: return 1257;
    endcase
  endfunction

  // signed level times amplitude, indexed by {qm_code, b6, b4, b2, b0}
  function automatic logic [64 * 16 - 1:0] level_table();
    logic [64 * 16 - 1:0] table_bits;
    for (int index = 0; index < 64; index++) begin
      int qm_code;
      int d0;
      int d2;
      int d4;
      int d6;
      int level;
      qm_code = index / 16;
      d0 = 1 - 2 * (index % 2);
      d2 = 1 - 2 * ((index / 2) % 2);
      d4 = 1 - 2 * ((index / 4) % 2);
      d6 = 1 - 2 * ((index / 8) % 2);
      case (qm_code)
        0: level = d0;
        1: level = d0 * (2 - d2);
        2: level = d0 * (4 - d2 * (2 - d4));
        default: level = d0 * (8 - d2 * (4 - d4 * (2 - d6)));
      endcase
      table_bits[16 * index +: 16] = 16'(level * amplitude(qm_code));
    end
    return table_bits;
  endfunction

  localparam logic [64 * 16 - 1:0] LEVEL_TABLE = level_table();

  // one I or Q value: round((level * amplitude * scale) / 128), saturated to 16 bits
  function automatic logic [15:0] component(input logic [1:0] qm_code, input logic [3:0] level_bits, input logic [7:0] gain);
    logic signed [15:0] weight;
    logic signed [24:0] product;
    logic signed [17:0] rounded;
    weight = LEVEL_TABLE[16 * {qm_code, level_bits} +: 16];
    product = weight * $signed({1'b0, gain});
    rounded = 18'((product + 25'sd64) >>> 7);
    if (rounded > 18'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -18'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic [7:0] re_bits;
      re_bits = bits[8 * r +: 8];
      data[32 * r +: 16] = 16'd0;
      data[32 * r + 16 +: 16] = 16'd0;
      if (enable[r]) begin
        data[32 * r +: 16] = component(qm[2 * r +: 2], {re_bits[6], re_bits[4], re_bits[2], re_bits[0]}, scale[8 * r +: 8]);
        data[32 * r + 16 +: 16] = component(qm[2 * r +: 2], {re_bits[7], re_bits[5], re_bits[3], re_bits[1]}, scale[8 * r +: 8]);
      end
    end
  end

endmodule
