`timescale 1ns/1ps
// MAC-side ingress source for one lane, replaying tests/cases/<case>/lane<p>.hex
module dlenc_lane_source
  import dlenc_tb_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk_fh,
  input  logic         rst_n,
  input  logic         fh_rst_n,
  input  logic         armed,
  input  int           section_limit,
  input  int           gap_percent,
  output logic         ing_valid,
  output logic [127:0] ing_data,
  output logic         ing_last,
  input  logic         ing_ready,
  output int           restart_section,
  output int           sections_sent,
  output logic         busy
);

  // vector file
  logic [131:0] beats [MAX_BEATS];
  int beat_total;
  int section_total;
  int section_first_beat [MAX_FILE_SECTIONS + 1];
  int section_res [MAX_FILE_SECTIONS];
  real section_cycles [MAX_FILE_SECTIONS];
  real section_longest_block [MAX_FILE_SECTIONS];

  // replay state
  int beat;
  int section;
  bit in_section;
  int beats_accepted;

  // when each logical section's header was taken
  real header_ns [MAX_SECTIONS];

  assign restart_section = in_section ? section + 1 : section;
  assign busy = section < section_limit;

  task automatic load(input string case_name);
    string path;
    int index;
    int res;
    int ncb;
    int data_beats;
    bit closed;
    real block_cycles;

    path = $sformatf("tests/cases/%s/lane%0d.hex", case_name, LANE);
    for (int i = 0; i < MAX_BEATS; i++)
      beats[i] = {UNUSED_FLAG, 128'b0};
    $readmemh(path, beats);

    beat_total = 0;
    while (beat_total < MAX_BEATS && beats[beat_total][131:128] != UNUSED_FLAG) begin
      if (beats[beat_total][131:129] != 3'b000)
        bench_fail($sformatf("%s line %0d: last flag digit is not 0 or 1", path, beat_total + 1));
      beat_total++;
    end
    if (beat_total == 0)
      bench_fail($sformatf("%s: missing or empty", path));
    if (beat_total == MAX_BEATS)
      bench_fail($sformatf("%s: longer than %0d beats", path, MAX_BEATS - 1));

    // split into sections and code blocks by counting beats
    section_total = 0;
    index = 0;
    while (index < beat_total) begin
      if (section_total == MAX_FILE_SECTIONS)
        bench_fail($sformatf("%s: more than %0d sections", path, MAX_FILE_SECTIONS));
      section_first_beat[section_total] = index;
      section_res[section_total] = 0;
      section_cycles[section_total] = 0.0;
      section_longest_block[section_total] = 0.0;
      closed = 0;
      while (!closed) begin
        if (index >= beat_total)
          bench_fail($sformatf("%s: the last section has no last flag", path));
        ncb = int'(beats[index][28:14]);
        res = int'(beats[index][11:0]);
        if (ncb < 64 || ncb > 25344 || res == 0)
          bench_fail($sformatf("%s line %0d: header out of range (Ncb %0d, E/Qm %0d)", path, index + 1, ncb, res));
        data_beats = (ncb + 127) / 128;
        if (index + data_beats >= beat_total)
          bench_fail($sformatf("%s line %0d: code block runs past the end of the file", path, index + 1));
        for (int i = index; i < index + data_beats; i++)
          if (beats[i][128])
            bench_fail($sformatf("%s line %0d: last flag inside a code block", path, i + 1));
        closed = beats[index + data_beats][128];

        // input link time against mapper time of this block
        block_cycles = real'(ncb + 128) / 32.0;
        if (real'(res) / 4.0 > block_cycles)
          block_cycles = real'(res) / 4.0;
        section_res[section_total] += res;
        section_cycles[section_total] += block_cycles;
        if (block_cycles > section_longest_block[section_total])
          section_longest_block[section_total] = block_cycles;
        index += data_beats + 1;
      end
      section_total++;
    end
    section_first_beat[section_total] = beat_total;

    beat = 0;
    section = 0;
    in_section = 0;
    beats_accepted = 0;
    sections_sent = 0;
    ing_valid = 0;
    ing_data = '0;
    ing_last = 0;
  endtask

  // input link and mapper time of logical sections first + 1 to last
  function automatic void window(input int first, input int last, output int res, output real cycles,
                                 output real longest_block);
    res = 0;
    cycles = 0.0;
    longest_block = 0.0;
    for (int k = first + 1; k <= last; k++) begin
      res += section_res[k % section_total];
      cycles += section_cycles[k % section_total];
      if (section_longest_block[k % section_total] > longest_block)
        longest_block = section_longest_block[k % section_total];
    end
  endfunction

  function automatic bit uniform(input int first, input int last);
    for (int k = first + 1; k <= last; k++)
      if (section_res[k % section_total] != section_res[first % section_total]
          || section_cycles[k % section_total] != section_cycles[first % section_total])
        return 0;
    return 1;
  endfunction

  function automatic real header_time(input int logical);
    return logical < MAX_SECTIONS ? header_ns[logical] : 0.0;
  endfunction

  function automatic void next_section();
    section++;
    beat = section_first_beat[section % section_total];
    in_section = 0;
  endfunction

  // Replay state advances with blocking assignments inside the edge, the port signals with nonblocking ones.
  /* verilator lint_off BLKSEQ */
  always @(posedge clk_fh) begin
    if (!fh_rst_n) begin
      // The MAC side shares fh_rst_n, so it gives up the section it was sending and starts the next one afterwards.
      if (armed && ing_valid && ing_ready)
        bench_fail($sformatf("lane %0d: beat accepted while fh_rst_n is low", LANE));
      if (in_section)
        next_section();
      ing_valid <= 0;
    end
    else begin
      bit take;

      take = ing_valid && ing_ready;
      if (take) begin
        if (armed && !rst_n)
          bench_fail($sformatf("lane %0d: beat accepted while rst_n is low", LANE));
        beats_accepted++;
        if (!in_section && section < MAX_SECTIONS)
          header_ns[section] = $realtime;
        if (beats[beat][128]) begin
          sections_sent++;
          next_section();
        end
        else begin
          beat++;
          in_section = 1;
        end
      end

      // valid holds until the beat is taken, gaps come only between beats
      if (take || !ing_valid) begin
        if (section < section_limit && $urandom_range(99) >= gap_percent) begin
          ing_valid <= 1;
          ing_data <= beats[beat][127:0];
          ing_last <= beats[beat][128];
        end
        else begin
          ing_valid <= 0;
        end
      end
    end
  end
  /* verilator lint_on BLKSEQ */

endmodule
