// One prefetch row of the bit selector. The row walks its part of each code block
// through the circular buffer and asks for one 32-bit word at a time, in order, as
// soon as a word slot is free. Returned words wait in the slots until the bit queue
// has room, and the queue gives four bits a cycle to the RE groups, taking the next
// block's bits right behind the current block's so that blocks follow without a gap.
module prefetch_row #(
  parameter int SLOTS = 2,
  parameter int LAST_READ_GROUPS = 11
) (
  input  logic         clk,
  input  logic         rst_n,

  // next block start {set, before filler, position}
  input  logic         start_valid,
  input  logic [16:0]  start_data,
  output logic         start_ready,

  // walk constants of both sets
  input  logic [23:0]  set_count,
  input  logic [99:0]  set_walk,
  input  logic [1:0]   set_full,
  input  logic [1:0]   set_header_valid,
  input  logic [1:0]   set_just_in_time,
  input  logic [1:0]   set_others_done,
  input  logic [25:0]  set_to_last,
  input  logic [1:0]   set_two_words,
  input  logic [1:0]   set_clear_ahead,
  input  logic [1:0]   set_no_terminator,
  input  logic         group_flowing,

  // word request
  output logic         req_valid,
  output logic [2:0]   req_sram,
  output logic [7:0]   req_addr,
  output logic [4:0]   req_shift,
  output logic         req_urgent,
  input  logic         grant,
  output logic         done_valid,
  output logic         done_set,

  // read data, one word per bank, shifted down to the segment's first bit
  input  logic [127:0] bank_data,
  input  logic [3:0]   route,

  // RE groups
  input  logic         consume,
  output logic [3:0]   group_bits,
  output logic         ready,
  output logic         busy
);

  localparam int QUEUE_BITS = 40;
  localparam int ABSORB_BELOW = 16;
  localparam int POINTER_BITS = (SLOTS > 1) ? $clog2(SLOTS) : 1;
  localparam int WALK_BITS = 50;

  // pending block start
  logic        pending_valid;
  logic [16:0] pending_data;
  logic        pending_set;
  logic        pending_before;

  assign start_ready = !pending_valid;
  assign pending_set = pending_data[16];
  assign pending_before = pending_data[15];

  // walk state: the word holding the end of the current run, and the bits from
  // the current word's bit 0 to the block end
  logic        walk_valid;
  logic        walk_stale;
  logic        walk_set;
  logic [14:0] walk_position;
  logic        walk_before;
  logic [9:0]  walk_last_word;
  logic [5:0]  walk_last_end;
  logic [11:0] walk_reach;

  // constants of the set being walked, and of the pending block's set
  logic [14:0] filler_end;
  logic        filler_at_end;
  logic        wrap_before;
  logic        wrap_to_filler_end;
  logic [15:0] before_run;
  logic [15:0] after_run;
  logic [15:0] pending_run;
  logic [11:0] pending_count;

  logic [WALK_BITS-1:0] walk_constants;
  logic [31:0]          pending_runs;

  assign walk_constants = walk_set ? set_walk[2*WALK_BITS-1:WALK_BITS] : set_walk[WALK_BITS-1:0];
  assign pending_runs = pending_set ? set_walk[2*WALK_BITS-1:WALK_BITS+18] : set_walk[WALK_BITS-1:18];
  assign filler_end = walk_constants[14:0];
  assign filler_at_end = walk_constants[15];
  assign wrap_before = walk_constants[16];
  assign wrap_to_filler_end = walk_constants[17];
  assign before_run = walk_constants[33:18];
  assign after_run = walk_constants[49:34];
  assign pending_run = pending_before ? pending_runs[15:0] : pending_runs[31:16];
  assign pending_count = pending_set ? set_count[23:12] : set_count[11:0];

  // next segment: up to the word end, the filler or buffer end, or the block end
  logic       hits_jump;
  logic [5:0] word_start;
  logic       reach_in_run;
  logic       reach_in_word;
  logic       ends_block;
  logic [5:0] segment_size;

  assign hits_jump = walk_position[14:5] == walk_last_word;
  assign word_start = {1'b0, walk_position[4:0]};
  assign reach_in_run = (walk_reach[11:6] == '0) && (walk_reach[5:0] <= walk_last_end);
  assign reach_in_word = walk_reach <= 12'd32;
  assign ends_block = hits_jump ? reach_in_run : reach_in_word;

  // both outcomes of the word compare are ready before it settles
  logic [5:0] size_to_end;
  logic [5:0] size_in_run;
  logic [5:0] size_in_word;

  assign size_to_end = walk_reach[5:0] - word_start;
  assign size_in_run = reach_in_run ? size_to_end : (walk_last_end - word_start);
  assign size_in_word = reach_in_word ? size_to_end : (6'd32 - word_start);
  assign segment_size = hits_jump ? size_in_run : size_in_word;

  // next run after a jump
  logic [14:0] jump_position;
  logic        jump_before;
  logic [15:0] jump_run;

  assign jump_position = walk_before ? (filler_at_end ? 15'd0 : filler_end)
                                     : (wrap_to_filler_end ? filler_end : 15'd0);
  assign jump_before = walk_before ? filler_at_end : wrap_before;
  assign jump_run = jump_before ? before_run : after_run;

  // candidate word
  logic        cand_valid;
  logic        cand_set;
  logic [14:0] cand_position;
  logic [5:0]  cand_size;
  logic        cand_last;
  logic        cand_jump;
  logic [11:0] cand_reach;
  logic [4:0]  cand_jump_start;

  // request state
  logic                  commit;
  logic                  compute;
  logic                  take_pending;
  logic                  cand_urgent;
  logic [POINTER_BITS:0] used;
  logic [POINTER_BITS:0] in_flight;
  logic                  req_last;

  // groups after the final word's first group, registered while the candidate waits
  logic [1:0]  count_phase;
  logic [4:0]  size_less;
  logic [3:0]  word_groups;
  logic [3:0]  cand_groups;
  logic [12:0] to_last;
  logic        urgent_due;

  assign count_phase = (cand_set ? set_count[13:12] : set_count[1:0]) - 2'd1;
  assign size_less = 5'(cand_size - 6'd1);
  assign word_groups = (size_less > 5'(count_phase)) ? 4'((6'(size_less) - 6'(count_phase) + 6'd3) >> 2) : 4'd0;
  assign to_last = cand_set ? set_to_last[25:13] : set_to_last[12:0];

  // The symbol's final word is read once every other row has been granted its last
  // word of the block, this row has no read in flight, and at most LAST_READ_GROUPS
  // groups follow the next one: its read then comes at most 9 cycles before the last
  // group while groups flow, with one cycle to spare for a stall. Read any earlier and
  // the latency grows; read it just before its own group and a short final word
  // leaves this row no time to fetch the next block. If its own group is next it goes
  // at once, because then the groups wait for it. set_to_last still counts the group
  // issued last cycle.
  //
  // The early read also waits for set_clear_ahead (no terminator owed, every read of
  // an earlier block granted), so that only holds can stop the groups after it. A
  // read at once waits for the terminators ahead of its own block. When the symbol's
  // last group closes two link words, the second leaves the packer one clk_div2
  // period late, so the final word is read two groups later and its just-in-time
  // part spans at most six groups.
  logic [3:0] lead_groups;
  logic [3:0] split_above;

  assign lead_groups = set_two_words[cand_set] ? 4'(LAST_READ_GROUPS - 1) : 4'(LAST_READ_GROUPS + 1);
  assign split_above = set_two_words[cand_set] ? 4'd5 : 4'd7;
  assign urgent_due = !walk_stale
                      && (((to_last <= 13'(5'(cand_groups) + 5'(group_flowing))) && set_no_terminator[cand_set])
                          || (set_others_done[cand_set] && set_clear_ahead[cand_set] && group_flowing
                              && (in_flight == '0) && (to_last <= 13'(lead_groups))));

  // A longer final word is read in two parts: the bits of its first groups at the
  // normal lead, and the last eight (or six) groups just in time. Its first group
  // leaves three cycles after the read at the earliest, so a nine-group word read
  // at once would put the symbol's last RE 17 cycles after the read.
  logic       split;
  logic [5:0] first_size;

  assign first_size = 6'(size_less) - 6'(count_phase) - {split_above, 2'b00};

  // commit into the request register and a slot
  assign cand_urgent = cand_last && set_just_in_time[cand_set];
  assign split = cand_urgent && (word_groups > split_above);
  assign commit = cand_valid && !req_valid && (used != (POINTER_BITS+1)'(SLOTS))
                  && set_full[cand_set] && (!cand_urgent || split || urgent_due);
  assign compute = walk_valid && !walk_stale && !cand_valid;
  assign take_pending = pending_valid && (!walk_valid || (walk_stale && cand_last));

  assign done_valid = grant && req_last;
  assign done_set = req_sram[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_data <= '0;
      walk_valid <= 1'b0;
      walk_stale <= 1'b0;
      walk_set <= 1'b0;
      walk_position <= '0;
      walk_before <= 1'b0;
      walk_last_word <= '0;
      walk_last_end <= '0;
      walk_reach <= '0;
      cand_valid <= 1'b0;
      cand_set <= 1'b0;
      cand_position <= '0;
      cand_size <= '0;
      cand_last <= 1'b0;
      cand_jump <= 1'b0;
      cand_reach <= '0;
      cand_jump_start <= '0;
      req_valid <= 1'b0;
      req_sram <= '0;
      req_addr <= '0;
      req_shift <= '0;
      req_urgent <= 1'b0;
      req_last <= 1'b0;
      cand_groups <= '0;
    end else begin
      // pending start
      if (start_valid) begin
        pending_valid <= set_header_valid[start_data[16]];
        pending_data <= start_data;
      end else if (take_pending || !set_header_valid[pending_set]) begin
        pending_valid <= 1'b0;
      end

      // walk
      if (take_pending) begin
        walk_valid <= 1'b1;
        walk_stale <= 1'b0;
        walk_set <= pending_set;
        walk_before <= pending_before;
        walk_position <= pending_data[14:0];
        walk_last_word <= pending_run[9:0];
        walk_last_end <= pending_run[15:10];
        walk_reach <= pending_count + 12'(pending_data[4:0]);
      end else if (walk_stale) begin
        walk_stale <= 1'b0;
        if (cand_last) begin
          walk_valid <= 1'b0;
        end else if (cand_jump) begin
          walk_position <= jump_position;
          walk_before <= jump_before;
          walk_last_word <= jump_run[9:0];
          walk_last_end <= jump_run[15:10];
          walk_reach <= cand_reach + 12'(cand_jump_start);
        end else begin
          walk_position <= {walk_position[14:5] + 10'd1, 5'd0};
          walk_reach <= walk_reach - 12'd32;
        end
      end else if (compute) begin
        walk_stale <= 1'b1;
      end

      // the set's header fell without a release, so its block was dropped
      if (!take_pending && !set_header_valid[walk_set]) begin
        walk_valid <= 1'b0;
      end

      // candidate
      if (compute) begin
        cand_valid <= 1'b1;
        cand_set <= walk_set;
        cand_position <= walk_position;
        cand_size <= segment_size;
        cand_last <= ends_block;
        cand_jump <= hits_jump;
        cand_reach <= walk_reach - 12'(walk_last_end);
        cand_jump_start <= jump_position[4:0];
      end else if (commit && split) begin
        cand_position <= cand_position + 15'(first_size);
        cand_size <= cand_size - first_size;
      end else if (commit || !set_header_valid[cand_set]) begin
        cand_valid <= 1'b0;
      end

      cand_groups <= word_groups;

      // request register
      if (commit) begin
        req_valid <= 1'b1;
        req_sram <= {cand_set, cand_position[6:5]};
        req_addr <= cand_position[14:7];
        req_shift <= cand_position[4:0];
        req_urgent <= cand_urgent && !split;
        req_last <= cand_last && !split;
      end else if (grant) begin
        req_valid <= 1'b0;
      end
    end
  end

  // word slots
  logic [31:0]             slot_word [SLOTS];
  logic [5:0]              slot_size [SLOTS];
  logic [SLOTS-1:0]        slot_last;
  logic [SLOTS-1:0]        slot_whole;
  logic [SLOTS-1:0]        slot_short;
  logic [SLOTS-1:0]        slot_loaded;
  logic [POINTER_BITS-1:0] reserve_pointer;
  logic [POINTER_BITS-1:0] arrive_pointer;
  logic [POINTER_BITS-1:0] head_pointer;
  logic [31:0]             arrive_word;
  logic                    arrive;

  always_comb begin
    arrive_word = '0;
    for (int k = 0; k < 4; k++) begin
      arrive_word = arrive_word | (bank_data[32*k +: 32] & {32{route[k]}});
    end
  end

  assign arrive = |route;

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(SLOTS - 1)) begin
      next_pointer = '0;
    end else begin
      next_pointer = pointer + 1'b1;
    end
  endfunction

  // bit queue
  logic [QUEUE_BITS-1:0] queue;
  logic [5:0]            queue_fill;
  logic                  head_loaded;
  logic [31:0]           head_word;
  logic [5:0]            head_size;
  logic                  head_last;
  logic                  head_short;
  logic                  absorb;
  logic [QUEUE_BITS-1:0] placed;
  logic [QUEUE_BITS-1:0] merged;
  logic [5:0]            sum_fill;
  logic [5:0]            merged_fill;

  assign head_loaded = slot_loaded[head_pointer];
  assign head_word = slot_word[head_pointer];
  assign head_size = slot_size[head_pointer];
  assign head_last = slot_last[head_pointer];
  assign head_short = slot_short[head_pointer];

  // A full word is taken in below 8 bits of fill, a segment of at most 24 bits
  // below 16, so that a short segment (a block's first bits, a run before a jump)
  // frees its slot early. Either way it fits in the queue.
  assign absorb = head_loaded && ((queue_fill < 6'd8) || ((queue_fill < 6'(ABSORB_BELOW)) && head_short));

  // Bits at and above the fill level are don't-care, so a word is placed at the
  // fill level without masking its bits past the segment. Below four bits of fill
  // any loaded word fits, which keeps the group bits off the fit test.
  assign placed = QUEUE_BITS'(head_word) << queue_fill[3:0];

  always_comb begin
    for (int b = 0; b < QUEUE_BITS; b++) begin
      if (b < 4) begin
        merged[b] = (head_loaded && (6'(b) >= queue_fill)) ? placed[b] : queue[b];
      end else if (b < ABSORB_BELOW) begin
        merged[b] = (absorb && (6'(b) >= queue_fill)) ? placed[b] : queue[b];
      end else begin
        merged[b] = absorb ? placed[b] : queue[b];
      end
    end
  end

  // A block's last word pads the queue to a whole group, so that every group
  // takes four bits of every active row and the next block starts on a group.
  assign sum_fill = queue_fill + head_size;
  assign merged_fill = !absorb ? queue_fill
                     : head_last ? {sum_fill[5:2] + 4'(sum_fill[1:0] != 2'b00), 2'b00}
                     : sum_fill;
  assign group_bits = merged[3:0];

  // Readiness is registered: four bits next cycle, from the queue or with the next
  // head word, worked out both for a group taken this cycle and for none.
  logic [SLOTS-1:0]        next_loaded;
  logic [POINTER_BITS-1:0] next_head;
  logic                    next_head_fits;
  logic                    ready_hold;
  logic                    ready_take;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      next_loaded[k] = (arrive && (arrive_pointer == POINTER_BITS'(k)))
                       || (slot_loaded[k] && !(absorb && (head_pointer == POINTER_BITS'(k))));
    end
  end

  assign next_head = absorb ? next_pointer(head_pointer) : head_pointer;
  assign next_head_fits = next_loaded[next_head]
                          && (slot_whole[next_head]
                              || ((3'(merged_fill[1:0]) + 3'(slot_size[next_head][1:0])) >= 3'd4));
  assign ready_hold = (merged_fill[5:2] != '0) || next_head_fits;
  assign ready_take = (merged_fill[5:3] != '0) || next_head_fits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_last <= '0;
      slot_whole <= '0;
      slot_short <= '0;
      slot_loaded <= '0;
      reserve_pointer <= '0;
      arrive_pointer <= '0;
      head_pointer <= '0;
      used <= '0;
      in_flight <= '0;
      queue <= '0;
      queue_fill <= '0;
      ready <= 1'b0;
      for (int k = 0; k < SLOTS; k++) begin
        slot_word[k] <= '0;
        slot_size[k] <= '0;
      end
    end else begin
      if (commit && split) begin
        slot_size[reserve_pointer] <= first_size;
        slot_last[reserve_pointer] <= 1'b0;
        slot_whole[reserve_pointer] <= 1'b0;
        slot_short[reserve_pointer] <= 1'b1;
        reserve_pointer <= next_pointer(reserve_pointer);
      end else if (commit) begin
        slot_size[reserve_pointer] <= cand_size;
        slot_last[reserve_pointer] <= cand_last;
        slot_whole[reserve_pointer] <= cand_last || (cand_size[5:2] != '0);
        slot_short[reserve_pointer] <= cand_size <= 6'd24;
        reserve_pointer <= next_pointer(reserve_pointer);
      end

      if (arrive) begin
        slot_word[arrive_pointer] <= arrive_word;
        arrive_pointer <= next_pointer(arrive_pointer);
      end

      for (int k = 0; k < SLOTS; k++) begin
        if (arrive && (arrive_pointer == POINTER_BITS'(k))) begin
          slot_loaded[k] <= 1'b1;
        end else if (absorb && (head_pointer == POINTER_BITS'(k))) begin
          slot_loaded[k] <= 1'b0;
        end
      end

      if (absorb) begin
        head_pointer <= next_pointer(head_pointer);
      end

      if (commit && !arrive) begin
        in_flight <= in_flight + 1'b1;
      end else if (!commit && arrive) begin
        in_flight <= in_flight - 1'b1;
      end

      if (commit && !absorb) begin
        used <= used + 1'b1;
      end else if (!commit && absorb) begin
        used <= used - 1'b1;
      end

      if (consume) begin
        queue <= {4'b0000, merged[QUEUE_BITS-1:4]};
        queue_fill <= merged_fill - 6'd4;
        ready <= ready_take;
      end else begin
        queue <= merged;
        queue_fill <= merged_fill;
        ready <= ready_hold;
      end
    end
  end

  assign busy = pending_valid || walk_valid || cand_valid || req_valid || (used != '0) || (queue_fill != '0);

endmodule
