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

  // |level| times amplitude, indexed by {qm_code, b6, b4, b2}; b0 gives the sign
  function automatic logic [32 * 15 - 1:0] weight_table();
    logic [32 * 15 - 1:0] table_bits;
    for (int index = 0; index < 32; index++) begin
      int qm_code;
      int d2;
      int d4;
      int d6;
      int magnitude;
      qm_code = index / 8;
      d2 = 1 - 2 * (index % 2);
      d4 = 1 - 2 * ((index / 2) % 2);
      d6 = 1 - 2 * ((index / 4) % 2);
      case (qm_code)
        0: magnitude = 1;
        1: magnitude = 2 - d2;
        2: magnitude = 4 - d2 * (2 - d4);
        default: magnitude = 8 - d2 * (4 - d4 * (2 - d6));
      endcase
      table_bits[15 * index +: 15] = 15'(magnitude * amplitude(qm_code));
    end
    return table_bits;
  endfunction

  localparam logic [32 * 15 - 1:0] WEIGHT_TABLE = weight_table();

  // one I or Q value, sat16((level * amplitude * scale + 64) >> 7): the
  // magnitude is rounded with 64 for a positive level and 63 for a negative
  // one, which gives the same result as the arithmetic shift of the signed value
  function automatic logic [15:0] component(input logic [1:0] qm_code, input logic [3:0] level_bits, input logic [7:0] re_scale);
    logic [14:0] weight;
    logic [22:0] product;
    logic [15:0] rounded;
    logic        negative;
    weight = WEIGHT_TABLE[15 * {qm_code, level_bits[3:1]} +: 15];
    negative = level_bits[0];
    product = 23'(weight) * 23'(re_scale);
    rounded = 16'((product + (negative ? 23'd63 : 23'd64)) >> 7);
    if (!negative) begin
      return (rounded > 16'd32767) ? 16'h7fff : rounded;
    end
    return (rounded > 16'd32768) ? 16'h8000 : 16'(-rounded);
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
