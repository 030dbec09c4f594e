// One prefetch row of the bit selector. The row walks its part of each code block
// through the circular buffer and asks for one 32-bit word at a time, in order, as
// soon as a word slot is free. Returned words wait in the slots until the bit queue
// has room, and the queue gives four bits a cycle to the RE groups, taking the next
// block's bits right behind the current block's so that blocks follow without a gap.
module prefetch_row #(
  parameter int SLOTS = 2,
  parameter int JUST_IN_TIME_LEAD = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // next block start {set, before filler, distance, position}
  input  logic         start_valid,
  input  logic [31:0]  start_data,
  output logic         start_ready,

  // walk constants of both sets
  input  logic [147:0] set_walk,
  input  logic [1:0]   set_full,
  input  logic [1:0]   set_just_in_time,
  input  logic [25:0]  set_first_group,
  input  logic [12:0]  group_index,
  input  logic         group_flowing,

  // word request
  output logic         req_valid,
  output logic [2:0]   req_sram,
  output logic [7:0]   req_addr,
  output logic         req_urgent,
  input  logic         grant,
  output logic         done_valid,
  output logic         done_set,

  // read data
  input  logic [255:0] rd_data,
  input  logic [7:0]   route,

  // RE groups
  input  logic [2:0]   need,
  input  logic         consume,
  output logic [3:0]   group_bits,
  output logic         ready,
  output logic         busy
);

  localparam int QUEUE_BITS = 48;
  localparam int ABSORB_BELOW = 16;
  localparam int POINTER_BITS = (SLOTS > 1) ? $clog2(SLOTS) : 1;
  localparam int WALK_BITS = 74;

  // pending block start
  logic        pending_valid;
  logic [31:0] pending_data;
  logic        pending_set;

  assign start_ready = !pending_valid;
  assign pending_set = pending_data[31];

  // walk state
  logic        walk_valid;
  logic        walk_stale;
  logic        walk_set;
  logic [14:0] walk_position;
  logic [14:0] walk_distance;
  logic        walk_before;
  logic [11:0] walk_left;

  // constants of the set being walked
  logic [11:0] pending_count;
  logic [14:0] filler_position;
  logic [14:0] filler_distance;
  logic        filler_before;
  logic [14:0] wrap_position;
  logic [14:0] wrap_distance;
  logic        wrap_before;

  assign pending_count = set_walk[WALK_BITS*pending_set +: 12];
  assign filler_position = set_walk[WALK_BITS*walk_set + 12 +: 15];
  assign filler_distance = set_walk[WALK_BITS*walk_set + 27 +: 15];
  assign filler_before = set_walk[WALK_BITS*walk_set + 42];
  assign wrap_position = set_walk[WALK_BITS*walk_set + 43 +: 15];
  assign wrap_distance = set_walk[WALK_BITS*walk_set + 58 +: 15];
  assign wrap_before = set_walk[WALK_BITS*walk_set + 73];

  // candidate word
  logic        cand_valid;
  logic        cand_set;
  logic [14:0] cand_position;
  logic [5:0]  cand_size;
  logic        cand_last;
  logic        cand_jump;

  // segment of the next word
  logic [5:0]  word_room;
  logic        distance_fits;
  logic        left_fits;
  logic        left_first;
  logic        ends_block;
  logic        hits_jump;
  logic [5:0]  segment_size;

  assign word_room = 6'd32 - {1'b0, walk_position[4:0]};
  assign distance_fits = (walk_distance[14:6] == '0) && (walk_distance[5:0] <= word_room);
  assign left_fits = (walk_left[11:6] == '0) && (walk_left[5:0] <= word_room);
  assign left_first = {3'b000, walk_left} <= walk_distance;
  assign ends_block = left_fits && left_first;
  assign hits_jump = distance_fits && !ends_block;

  always_comb begin
    if (ends_block) begin
      segment_size = walk_left[5:0];
    end else if (hits_jump) begin
      segment_size = walk_distance[5:0];
    end else begin
      segment_size = word_room;
    end
  end

  // group that first needs the just-in-time word, counted over all blocks
  logic [11:0] cand_count;
  logic [12:0] cand_first_group;
  logic [12:0] urgent_group;
  logic        urgent_group_fresh;
  logic [12:0] urgent_distance;

  assign cand_count = set_walk[WALK_BITS*cand_set +: 12];
  assign cand_first_group = set_first_group[13*cand_set +: 13];
  assign urgent_distance = urgent_group - group_index;

  // commit into the request register and a slot
  logic                    commit;
  logic                    compute;
  logic                    take_pending;
  logic                    cand_urgent;
  logic                    hold_back;
  logic [POINTER_BITS:0]   used;
  logic                    req_last;

  // The word is read when its group is JUST_IN_TIME_LEAD groups away and groups
  // are flowing: request register, grant register, SRAM and slot register take
  // four cycles. While groups wait on other rows it waits too, unless its own group
  // is next.
  logic urgent_due;
  logic urgent_now;

  assign urgent_now = urgent_distance[12] || (urgent_distance == '0);
  assign urgent_due = urgent_group_fresh
                      && (urgent_now || (group_flowing && (urgent_distance <= 13'(JUST_IN_TIME_LEAD))));
  assign cand_urgent = cand_last && set_just_in_time[cand_set];
  assign hold_back = cand_urgent && !urgent_due;
  assign commit = cand_valid && (!req_valid || grant) && (used != (POINTER_BITS+1)'(SLOTS))
                  && set_full[cand_set] && !hold_back;
  assign compute = walk_valid && !walk_stale && (!cand_valid || commit);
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
      walk_distance <= '0;
      walk_before <= 1'b0;
      walk_left <= '0;
      cand_valid <= 1'b0;
      cand_set <= 1'b0;
      cand_position <= '0;
      cand_size <= '0;
      cand_last <= 1'b0;
      cand_jump <= 1'b0;
      req_valid <= 1'b0;
      req_sram <= '0;
      req_addr <= '0;
      req_urgent <= 1'b0;
      req_last <= 1'b0;
      urgent_group <= '0;
      urgent_group_fresh <= 1'b0;
    end else begin
      // pending start
      if (start_valid) begin
        pending_valid <= 1'b1;
        pending_data <= start_data;
      end else if (take_pending) begin
        pending_valid <= 1'b0;
      end

      // walk
      if (take_pending) begin
        walk_valid <= 1'b1;
        walk_stale <= 1'b0;
        walk_set <= pending_set;
        walk_position <= pending_data[14:0];
        walk_distance <= pending_data[29:15];
        walk_before <= pending_data[30];
        walk_left <= pending_count;
      end else if (walk_stale) begin
        walk_stale <= 1'b0;
        if (cand_last) begin
          walk_valid <= 1'b0;
        end else if (cand_jump && walk_before) begin
          walk_position <= filler_position;
          walk_distance <= filler_distance;
          walk_before <= filler_before;
          walk_left <= walk_left - 12'(cand_size);
        end else if (cand_jump) begin
          walk_position <= wrap_position;
          walk_distance <= wrap_distance;
          walk_before <= wrap_before;
          walk_left <= walk_left - 12'(cand_size);
        end else begin
          walk_position <= {walk_position[14:5] + 10'd1, 5'd0};
          walk_distance <= walk_distance - 15'(cand_size);
          walk_left <= walk_left - 12'(cand_size);
        end
      end else if (compute) begin
        walk_stale <= 1'b1;
      end

      // candidate
      if (compute) begin
        cand_valid <= 1'b1;
        cand_set <= walk_set;
        cand_position <= walk_position;
        cand_size <= segment_size;
        cand_last <= ends_block;
        cand_jump <= hits_jump;
      end else if (commit) begin
        cand_valid <= 1'b0;
      end

      urgent_group <= cand_first_group + 13'((cand_count - 12'(cand_size)) >> 2);
      urgent_group_fresh <= !compute;

      // request register
      if (commit) begin
        req_valid <= 1'b1;
        req_sram <= {cand_set, cand_position[6:5]};
        req_addr <= cand_position[14:7];
        req_urgent <= cand_urgent;
        req_last <= cand_last;
      end else if (grant) begin
        req_valid <= 1'b0;
      end
    end
  end

  // word slots
  logic [31:0]             slot_word [SLOTS];
  logic [4:0]              slot_shift [SLOTS];
  logic [5:0]              slot_size [SLOTS];
  logic [SLOTS-1:0]        slot_loaded;
  logic [POINTER_BITS-1:0] reserve_pointer;
  logic [POINTER_BITS-1:0] arrive_pointer;
  logic [POINTER_BITS-1:0] head_pointer;
  logic [31:0]             arrive_word;
  logic                    arrive;

  always_comb begin
    arrive_word = '0;
    for (int n = 0; n < 8; n++) begin
      arrive_word = arrive_word | (rd_data[32*n +: 32] & {32{route[n]}});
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
  logic [4:0]            head_shift;
  logic [5:0]            head_size;
  logic                  absorb;
  logic [31:0]           size_mask;
  logic [31:0]           aligned;
  logic [QUEUE_BITS-1:0] placed;
  logic [QUEUE_BITS-1:0] merged;
  logic [5:0]            merged_fill;
  logic [QUEUE_BITS-1:0] shifted;

  assign head_loaded = slot_loaded[head_pointer];
  assign head_word = slot_word[head_pointer];
  assign head_shift = slot_shift[head_pointer];
  assign head_size = slot_size[head_pointer];
  assign absorb = head_loaded && (queue_fill < 6'(ABSORB_BELOW));

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      size_mask[b] = 6'(b) < head_size;
    end
  end

  assign aligned = (head_word >> head_shift) & size_mask;
  assign placed = QUEUE_BITS'(aligned) << queue_fill[3:0];
  assign merged = absorb ? (queue | placed) : queue;
  assign merged_fill = absorb ? (queue_fill + head_size) : queue_fill;
  assign group_bits = merged[3:0];
  assign ready = merged_fill >= 6'(need);

  always_comb begin
    case (need)
      3'd1: shifted = merged >> 1;
      3'd2: shifted = merged >> 2;
      3'd3: shifted = merged >> 3;
      default: shifted = merged >> 4;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_loaded <= '0;
      reserve_pointer <= '0;
      arrive_pointer <= '0;
      head_pointer <= '0;
      used <= '0;
      queue <= '0;
      queue_fill <= '0;
      for (int k = 0; k < SLOTS; k++) begin
        slot_word[k] <= '0;
        slot_shift[k] <= '0;
        slot_size[k] <= '0;
      end
    end else begin
      if (commit) begin
        slot_shift[reserve_pointer] <= cand_position[4:0];
        slot_size[reserve_pointer] <= cand_size;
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

      if (commit && !absorb) begin
        used <= used + 1'b1;
      end else if (!commit && absorb) begin
        used <= used - 1'b1;
      end

      if (consume) begin
        queue <= shifted;
        queue_fill <= merged_fill - 6'(need);
      end else begin
        queue <= merged;
        queue_fill <= merged_fill;
      end
    end
  end

  assign busy = pending_valid || walk_valid || cand_valid || req_valid || (used != '0) || (queue_fill != '0);

endmodule
