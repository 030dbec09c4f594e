`timescale 1ns/1ps
// MAC-side egress sink for one port, checking every word against tests/cases/<case>/egress<p>.hex
module dlenc_egress_sink
  import dlenc_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk_fh,
  input  logic         rst_n,
  input  logic         fh_rst_n,
  input  logic         armed,
  input  logic         egr_valid,
  input  logic [511:0] egr_data,
  input  logic         egr_last,
  output logic         egr_ready,
  input  int           stall_percent,
  input  logic         hold_low,
  input  int           restart_section,
  input  int           section_limit,
  output logic         done,
  output int           words_received
);

  // vector file
  logic [515:0] words [MAX_WORDS];
  int word_total;
  int symbol_total;
  int symbol_first_word [MAX_FILE_SECTIONS + 1];

  // position in the expected stream
  int symbol;
  int offset;
  bit in_reset;

  // a word offered but not taken must stay until it is
  bit offered;
  logic [512:0] offered_word;

  // arrival of each logical symbol's words
  int symbol_words [MAX_SECTIONS];
  real symbol_last_ns [MAX_SECTIONS];
  real symbol_first_ns [MAX_SECTIONS];

  assign done = !in_reset && offset == 0 && symbol >= section_limit;

  task automatic load(input string case_name);
    string path;

    path = $sformatf("tests/cases/%s/egress%0d.hex", case_name, PORT);
    for (int i = 0; i < MAX_WORDS; i++)
      words[i] = {UNUSED_FLAG, 512'b0};
    $readmemh(path, words);

    word_total = 0;
    symbol_total = 0;
    symbol_first_word[0] = 0;
    while (word_total < MAX_WORDS && words[word_total][515:512] != UNUSED_FLAG) begin
      if (words[word_total][515:513] != 3'b000)
        bench_fail($sformatf("%s line %0d: last flag digit is not 0 or 1", path, word_total + 1));
      word_total++;
      if (words[word_total - 1][512]) begin
        if (symbol_total == MAX_FILE_SECTIONS)
          bench_fail($sformatf("%s: more than %0d symbols", path, MAX_FILE_SECTIONS));
        symbol_total++;
        symbol_first_word[symbol_total] = word_total;
      end
    end
    if (word_total == 0)
      bench_fail($sformatf("%s: missing or empty", path));
    if (word_total == MAX_WORDS)
      bench_fail($sformatf("%s: longer than %0d words", path, MAX_WORDS - 1));
    if (symbol_first_word[symbol_total] != word_total)
      bench_fail($sformatf("%s: the last symbol has no last flag", path));

    symbol = 0;
    offset = 0;
    in_reset = 1;
    offered = 0;
    words_received = 0;
    egr_ready = 0;
    for (int k = 0; k < MAX_SECTIONS; k++)
      symbol_words[k] = 0;
  endtask

  function automatic int file_symbol(input int logical);
    return logical % symbol_total;
  endfunction

  function automatic int words_of(input int logical);
    return symbol_first_word[file_symbol(logical) + 1] - symbol_first_word[file_symbol(logical)];
  endfunction

  // words received at the middle of logical symbol k, with no reset before it
  function automatic int middle_word(input int k);
    int total;
    total = words_of(k) / 2;
    for (int i = 0; i < k; i++)
      total += words_of(i);
    return total;
  endfunction

  // words received at the end of logical symbol k, with no reset before it
  function automatic int end_word(input int k);
    int total;
    total = 0;
    for (int i = 0; i <= k; i++)
      total += words_of(i);
    return total;
  endfunction

  // a symbol counts once all its words have arrived since the last reset
  function automatic bit complete(input int logical);
    return logical < MAX_SECTIONS && symbol_words[logical] == words_of(logical);
  endfunction

  function automatic real last_ns(input int logical);
    return complete(logical) ? symbol_last_ns[logical] : 0.0;
  endfunction

  function automatic real first_ns(input int logical);
    return complete(logical) ? symbol_first_ns[logical] : 0.0;
  endfunction

  function automatic string describe_mismatch(input logic [515:0] expected, input logic [515:0] got);
    int first_re;
    int differing;

    first_re = -1;
    differing = 0;
    for (int n = 15; n >= 0; n--)
      if (expected[32 * n +: 32] != got[32 * n +: 32]) begin
        first_re = n;
        differing++;
      end
    if (first_re < 0)
      return $sformatf("last flag %0d, expected %0d", got[512], expected[512]);
    return $sformatf("%0d of 16 REs differ, first RE %0d got I %0d Q %0d expected I %0d Q %0d (last flag %0d, expected %0d)",
                     differing, first_re,
                     $signed(got[32 * first_re +: 16]), $signed(got[32 * first_re + 16 +: 16]),
                     $signed(expected[32 * first_re +: 16]), $signed(expected[32 * first_re + 16 +: 16]),
                     got[512], expected[512]);
  endfunction

  // clk_fh edges so far at which a reset pin was low
  int low_edges = 0;

  always @(posedge clk_fh)
    low_edges <= rst_n && fh_rst_n ? 0 : low_edges + 1;

  /* verilator lint_off BLKSEQ */
  always @(posedge clk_fh) begin
    // the MAC side is held in fh_rst_n too
    if (!fh_rst_n)
      egr_ready <= 0;
    else
      egr_ready <= !hold_low && $urandom_range(99) >= stall_percent;

    if (!rst_n || !fh_rst_n) begin
      if (armed && egr_valid && low_edges >= RESET_WINDOW_EDGES)
        bench_fail($sformatf("port %0d: egress valid while a reset is asserted", PORT));
      in_reset = 1;
      offered = 0;
    end
    else begin
      // Everything in flight at a reset is lost, so the stream resumes with the first section sent after it.
      if (in_reset) begin
        in_reset = 0;
        symbol = restart_section;
        offset = 0;
        for (int k = symbol; k < MAX_SECTIONS; k++)
          symbol_words[k] = 0;
      end

      if (offered && (!egr_valid || {egr_last, egr_data} != offered_word))
        bench_fail($sformatf("port %0d: symbol %0d word %0d was %s before egr%0d_ready took it", PORT, symbol, offset,
                             egr_valid ? "changed" : "withdrawn", PORT));
      offered = egr_valid && !egr_ready;
      offered_word = {egr_last, egr_data};

      if (egr_valid && egr_ready) begin
        logic [515:0] expected;
        logic [515:0] got;

        if (symbol >= section_limit)
          bench_fail($sformatf("port %0d: word %0d arrived after the last expected symbol %0d",
                               PORT, words_received, section_limit - 1));
        expected = words[symbol_first_word[file_symbol(symbol)] + offset];
        got = {3'b000, egr_last, egr_data};
        if (got != expected)
          bench_fail($sformatf("port %0d: symbol %0d (file symbol %0d) word %0d of %0d: %s",
                               PORT, symbol, file_symbol(symbol), offset, words_of(symbol),
                               describe_mismatch(expected, got)));

        if (symbol < MAX_SECTIONS) begin
          if (offset == 0)
            symbol_first_ns[symbol] = $realtime;
          symbol_words[symbol]++;
          symbol_last_ns[symbol] = $realtime;
        end
        words_received++;
        if (egr_last) begin
          symbol++;
          offset = 0;
        end
        else begin
          offset++;
        end
      end
    end
  end
  /* verilator lint_on BLKSEQ */

endmodule
