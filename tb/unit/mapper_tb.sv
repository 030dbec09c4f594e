// Unit testbench for mapper: every level of every Qm at boundary and random
// scales against the mapping formula, saturation, partial words and flags.
module mapper_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic         pk_valid;
  logic [63:0]  pk_bits;
  logic [15:0]  pk_qm;
  logic [63:0]  pk_scale;
  logic [3:0]   pk_count;
  logic         pk_first;
  logic         pk_last;
  logic         grid_valid;
  logic [255:0] grid_data;
  logic         grid_first;
  logic         grid_last;
  logic         busy;

  int errors = 0;
  int checks = 0;
  int saturated = 0;
  int words_checked = 0;

  always #904 clk = ~clk;

  mapper u_dut (.*);

  task automatic check(input bit cond, input string what);
    checks++;
    if (!cond) begin
      errors++;
      if (errors < 20) $display("ERROR: %s at %0t", what, $time);
    end
  endtask

  // reference: I = sat16((L * A * scale + 64) >> 7) with an arithmetic shift
  function automatic int reference(input int qm_code, input logic [7:0] re_bits, input int quadrature, input int scale);
    int d [8];
    int level;
    int amplitude [4] = '{11585, 5181, 2528, 1257};
    longint value;
    for (int i = 0; i < 8; i++) d[i] = 1 - 2 * re_bits[i];
    case (qm_code)
      0: level = d[quadrature];
      1: level = d[quadrature] * (2 - d[quadrature + 2]);
      2: level = d[quadrature] * (4 - d[quadrature + 2] * (2 - d[quadrature + 4]));
      default: level = d[quadrature] * (8 - d[quadrature + 2] * (4 - d[quadrature + 4] * (2 - d[quadrature + 6])));
    endcase
    value = (longint'(level) * amplitude[qm_code] * scale + 64) >>> 7;
    if (value > 32767) value = 32767;
    if (value < -32768) value = -32768;
    return int'(value);
  endfunction

  typedef struct {
    logic [255:0] data;
    logic         first;
    logic         last;
  } word_t;

  word_t expected [$];

  always @(posedge clk) begin
    if (rst_n && grid_valid) begin
      word_t e;
      if (expected.size() == 0) begin
        check(1'b0, "unexpected grid word");
      end else begin
        e = expected.pop_front();
        for (int n = 0; n < 8; n++) begin
          check(grid_data[32 * n +: 32] == e.data[32 * n +: 32],
                $sformatf("RE %0d got %h expected %h", n, grid_data[32 * n +: 32], e.data[32 * n +: 32]));
        end
        check(grid_first == e.first && grid_last == e.last, "word flags");
        words_checked++;
      end
    end
  end

  task automatic send_word(input logic [63:0] bits, input logic [15:0] qm, input logic [63:0] scale, input int count, input bit first, input bit last);
    word_t e;
    pk_valid = 1'b1;
    pk_bits = bits;
    pk_qm = qm;
    pk_scale = scale;
    pk_count = 4'(count);
    pk_first = first;
    pk_last = last;
    e.data = '0;
    for (int n = 0; n < count; n++) begin
      int i_value;
      int q_value;
      i_value = reference(int'(qm[2 * n +: 2]), bits[8 * n +: 8], 0, int'(scale[8 * n +: 8]));
      q_value = reference(int'(qm[2 * n +: 2]), bits[8 * n +: 8], 1, int'(scale[8 * n +: 8]));
      if (i_value == 32767 || i_value == -32768 || q_value == 32767 || q_value == -32768) saturated++;
      e.data[32 * n +: 32] = {16'(q_value), 16'(i_value)};
    end
    e.first = first;
    e.last = last;
    expected.push_back(e);
    @(posedge clk);
    #100;
  endtask

  int scales [6] = '{0, 1, 127, 128, 200, 255};

  initial begin
    logic [63:0] bits;
    logic [15:0] qm;
    logic [63:0] scale;
    pk_valid = 1'b0;
    pk_bits = '0;
    pk_qm = '0;
    pk_scale = '0;
    pk_count = '0;
    pk_first = 1'b0;
    pk_last = 1'b0;
    repeat (3) @(posedge clk);
    #100;
    rst_n = 1'b1;
    @(posedge clk);
    #100;

    // every bit pattern of every Qm at boundary scales, eight REs a word
    for (int qm_code = 0; qm_code < 4; qm_code++) begin
      for (int s = 0; s < 6; s++) begin
        for (int base = 0; base < 256; base += 8) begin
          for (int n = 0; n < 8; n++) begin
            bits[8 * n +: 8] = 8'(base + n);
            qm[2 * n +: 2] = 2'(qm_code);
            scale[8 * n +: 8] = 8'(scales[s]);
          end
          send_word(bits, qm, scale, 8, base == 0, base == 248);
        end
      end
    end

    // random mixes, partial words, idle gaps
    for (int w = 0; w < 3000; w++) begin
      for (int n = 0; n < 8; n++) begin
        bits[8 * n +: 8] = 8'($urandom);
        qm[2 * n +: 2] = 2'($urandom);
        scale[8 * n +: 8] = 8'($urandom);
      end
      send_word(bits, qm, scale, 1 + ($urandom % 8), 1'($urandom), 1'($urandom));
      if (($urandom % 5) == 0) begin
        pk_valid = 1'b0;
        pk_bits = '1;
        @(posedge clk);
        #100;
      end
    end
    pk_valid = 1'b0;
    repeat (4) @(posedge clk);
    check(expected.size() == 0, "every word came out");
    check(saturated > 0, "saturation exercised");
    check(!busy, "idle at the end");
    $display("mapper_tb: %0d words, %0d saturating REs, %0d checks, %0d errors", words_checked, saturated, checks, errors);
    if (errors != 0) begin
      $fatal(1, "mapper_tb FAILED");
    end
    $display("mapper_tb PASSED");
    $finish;
  end

endmodule
