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
  input  int           ready_lead_ps,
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
  // A section whose last flag comes inside a code block ends with that block cut; the design drops it.
  bit section_cut [MAX_FILE_SECTIONS];

  // replay state
  int beat;
  int section;
  bit in_section;
  int beats_accepted;

  // when each logical section's header, its beat PACE_BEATS before the last, and its last beat were taken
  localparam int PACE_BEATS = 32;
  real header_ns [MAX_SECTIONS];
  real pace_from_ns [MAX_SECTIONS];
  real last_beat_ns [MAX_SECTIONS];

  assign restart_section = in_section ? section + 1 : section;
  assign busy = section < section_limit;

  task automatic load(input string case_name);
    string path;
    int index;
    int res;
    int ncb;
    int data_beats;
    int cut_at;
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
      section_cut[section_total] = 0;
      closed = 0;
      while (!closed) begin
        if (index >= beat_total)
          bench_fail($sformatf("%s: the last section has no last flag", path));
        ncb = int'(beats[index][28:14]);
        res = int'(beats[index][11:0]);
        if (ncb < 64 || ncb > 25344 || res == 0)
          bench_fail($sformatf("%s line %0d: header out of range (Ncb %0d, E/Qm %0d)", path, index + 1, ncb, res));
        data_beats = (ncb + 127) / 128;
        cut_at = -1;
        for (int i = index; i < index + data_beats && i < beat_total; i++)
          if (beats[i][128] && cut_at < 0)
            cut_at = i;
        if (cut_at >= 0) begin
          section_cut[section_total] = 1;
          index = cut_at + 1;
          break;
        end
        if (index + data_beats >= beat_total)
          bench_fail($sformatf("%s line %0d: code block runs past the end of the file", path, index + 1));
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

    for (int k = 0; k < MAX_SECTIONS; k++) begin
      header_ns[k] = 0.0;
      pace_from_ns[k] = 0.0;
      last_beat_ns[k] = 0.0;
    end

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

  function automatic real header_time(input int logical);
    return logical < MAX_SECTIONS ? header_ns[logical] : 0.0;
  endfunction

  function automatic real last_beat_time(input int logical);
    return logical < MAX_SECTIONS ? last_beat_ns[logical] : 0.0;
  endfunction

  function automatic real pace_from_time(input int logical);
    return logical < MAX_SECTIONS ? pace_from_ns[logical] : 0.0;
  endfunction

  function automatic bit cut(input int logical);
    return section_cut[logical % section_total];
  endfunction

  function automatic int beats_of(input int logical);
    return section_first_beat[logical % section_total + 1] - section_first_beat[logical % section_total];
  endfunction

  function automatic void next_section();
    section++;
    beat = section_first_beat[section % section_total];
    in_section = 0;
  endfunction

  // MAC register at the edge
  // With ready_lead_ps above 0 the MAC side counts a beat by ing_ready as it stood that long before the clk_fh edge,
  // as a chip that uses the port's output budget does. The lane then checks at every edge that the design saw the
  // same ready at the edge itself, so both sides count the same transfers.
  logic ready_early = 0;
  real fh_period_ns = 0.0;

  initial begin : mac_sample
    real rise_ns;
    rise_ns = -1.0;
    forever begin
      @(posedge clk_fh);
      if (rise_ns >= 0.0)
        fh_period_ns = $realtime - rise_ns;
      rise_ns = $realtime;
      if (ready_lead_ps > 0 && fh_period_ns > 0.0) begin
        #(fh_period_ns - real'(ready_lead_ps) / 1000.0);
        ready_early = ing_ready;
      end
    end
  end

  // clk_fh edges so far at which each reset pin was low
  int fh_low_edges = 0;
  int core_low_edges = 0;

  always @(posedge clk_fh) begin
    fh_low_edges <= fh_rst_n ? 0 : fh_low_edges + 1;
    core_low_edges <= rst_n ? 0 : core_low_edges + 1;
  end

  // Replay state advances with blocking assignments inside the edge, the port signals with nonblocking ones.
  /* verilator lint_off BLKSEQ */
  always @(posedge clk_fh) begin
    if (!fh_rst_n) begin
      // The MAC side shares fh_rst_n, so it gives up the section it was sending and starts the next one afterwards.
      if (armed && ing_valid && ing_ready && fh_low_edges >= RESET_WINDOW_EDGES)
        bench_fail($sformatf("lane %0d: beat accepted while fh_rst_n is low", LANE));
      if (in_section)
        next_section();
      ing_valid <= 0;
    end
    else begin
      bit take;
      bit ready;

      ready = ready_lead_ps > 0 ? ready_early : ing_ready;
      if (armed && ready_lead_ps > 0 && ing_valid && ready != ing_ready) begin
        string counted;
        string kind;
        counted = ready ? "counts" : "does not count";
        kind = !in_section ? "a header" : ing_last ? "a last beat" : "a data beat";
        bench_flag($sformatf("lane %0d: ing_ready was %0d %0d ps before the clk_fh edge, where the MAC side samples it, and %0d at the edge, so the MAC side %s %s that the lane %s",
                             LANE, ready, ready_lead_ps, ing_ready, counted, kind, ready ? "does not take" : "takes"));
      end
      take = ing_valid && ready;
      if (take) begin
        if (armed && !rst_n && core_low_edges >= RESET_WINDOW_EDGES)
          bench_fail($sformatf("lane %0d: beat accepted while rst_n is low", LANE));
        beats_accepted++;
        if (!in_section && section < MAX_SECTIONS)
          header_ns[section] = $realtime;
        if (section < MAX_SECTIONS && beat == section_first_beat[section % section_total + 1] - 1 - PACE_BEATS)
          pace_from_ns[section] = $realtime;
        if (beats[beat][128]) begin
          if (section < MAX_SECTIONS)
            last_beat_ns[section] = $realtime;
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
