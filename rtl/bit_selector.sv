// Bit selector: rate matching and row-column interleave of every code block, as RE
// groups of up to four REs a cycle. row_setup prepares each block from its header
// while the set still fills, eight prefetch rows stream their bits from the SRAMs
// block after block, and the group sequencer below takes four bits of every active
// row a cycle. A set is released once every read of its block has returned and the
// block's first group has left, so the header and flags stay valid for the groups.
module bit_selector (
  input  logic         clk,
  input  logic         rst_n,

  // buffer sets
  input  logic [1:0]   header_valid,
  input  logic [1:0]   set_full,
  input  logic [1:0]   set_last_in_symbol,
  input  logic [127:0] set_header0,
  input  logic [127:0] set_header1,
  // sets whose block the section's end cut; the unit bench leaves it open
  input  logic [1:0]   set_drop = 2'b00,
  output logic [1:0]   set_release,

  // SRAM reads
  output logic [7:0]   rd_en,
  output logic [63:0]  rd_addr,
  input  logic [255:0] rd_data,

  // RE groups
  input  logic         grid_ready,
  output logic         grp_valid,
  output logic [2:0]   grp_count,
  output logic [31:0]  grp_bits,
  output logic [1:0]   grp_qm,
  output logic [7:0]   grp_scale,
  output logic         grp_block_first,
  output logic         grp_symbol_last,
  output logic         grp_term,

  // block descriptor
  output logic         blk_valid,
  output logic [30:0]  blk_c_init,
  output logic [18:0]  blk_offset,
  output logic [1:0]   blk_qm,
  output logic         blk_cancel,

  output logic         busy
);

  // set-up
  logic [7:0]   start_ready;
  logic [7:0]   start_valid;
  logic [16:0]  start_data;
  logic [1:0]   setup_done;
  logic [99:0]  set_walk;
  logic [25:0]  set_last_group;
  logic         setup_busy;

  row_setup u_setup (
    .clk            (clk),
    .rst_n          (rst_n),
    .header_valid   (header_valid),
    .set_header0    (set_header0[119:0]),
    .set_header1    (set_header1[119:0]),
    .release_set    (set_release),
    .start_ready    (start_ready),
    .start_valid    (start_valid),
    .start_data     (start_data),
    .setup_done     (setup_done),
    .set_walk       (set_walk),
    .set_last_group (set_last_group),
    .blk_valid      (blk_valid),
    .blk_c_init     (blk_c_init),
    .blk_offset     (blk_offset),
    .blk_qm         (blk_qm),
    .blk_cancel     (blk_cancel),
    .busy           (setup_busy)
  );

  // header fields, held by the writer until the set is released
  logic [23:0]  set_count;
  logic [3:0]   set_qm;
  logic [15:0]  set_scale;

  assign set_count = {set_header1[11:0], set_header0[11:0]};
  assign set_qm = {set_header1[13:12], set_header0[13:12]};
  assign set_scale = {set_header1[127:120], set_header0[127:120]};

  // rows active per set, and the just-in-time row of a symbol's last block
  logic [15:0]  set_active;
  logic [15:0]  just_in_time;
  logic [15:0]  last_row;
  logic [1:0]   others_done;
  logic [15:0]  rows_left;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < 8; i++) begin
        set_active[8*s + i] = 3'(i) <= {set_qm[2*s +: 2], 1'b1};
        last_row[8*s + i] = 3'(i) == {set_qm[2*s +: 2], 1'b1};
        just_in_time[2*i + s] = last_row[8*s + i] && set_last_in_symbol[s];
      end
      others_done[s] = (rows_left[8*s +: 8] & ~last_row[8*s +: 8]) == '0;
    end
  end

  // groups left to each set's last group, plus the group issued last cycle
  logic [12:0]  group_index;
  logic         group_flowing;
  logic [25:0]  set_to_last;

  // Packer position at each set's end. Every symbol starts on a fresh link word,
  // so the REs of its blocks so far, mod 8, give where its last group lands. The
  // flag is taken when the set turns full, since only then is its last-in-symbol
  // flag known, and is passed on in that cycle too.
  logic [1:0]   full_before;
  logic [2:0]   symbol_fill;
  logic [2:0]   fill_after [2];
  logic [1:0]   closes_two;
  logic [1:0]   two_words;
  logic [1:0]   set_two_words;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [11:0] count;
      logic [2:0]  tail;
      count = s[0] ? set_count[23:12] : set_count[11:0];
      tail = (count[1:0] == 2'b00) ? 3'd4 : {1'b0, count[1:0]};
      fill_after[s] = symbol_fill + count[2:0];
      closes_two[s] = set_last_in_symbol[s] && (fill_after[s] != 3'd0) && (fill_after[s] < tail);
      set_two_words[s] = (set_full[s] && !full_before[s]) ? closes_two[s] : two_words[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_before <= '0;
      symbol_fill <= '0;
      two_words <= '0;
    end else begin
      full_before <= set_full;
      for (int s = 0; s < 2; s++) begin
        if (set_full[s] && !full_before[s]) begin
          two_words[s] <= closes_two[s];
          symbol_fill <= set_last_in_symbol[s] ? 3'd0 : fill_after[s];
        end
      end
      // a cut ends the symbol with a terminator
      if (set_drop != '0) begin
        symbol_fill <= '0;
      end
    end
  end

  // Nothing but a hold may stop the groups after a set's early final read
  logic [1:0]   clear_ahead;
  logic [1:0]   no_terminator;

  // rows
  logic [7:0]   row_req_valid;
  logic [23:0]  row_req_sram;
  logic [63:0]  row_req_addr;
  logic [39:0]  row_req_shift;
  logic [7:0]   row_req_urgent;
  logic [7:0]   row_grant;
  logic [7:0]   row_done_valid;
  logic [7:0]   row_done_set;
  logic [127:0] bank_data;
  logic [31:0]  route;
  logic [31:0]  row_route;
  logic [7:0]   row_consume;
  logic [31:0]  row_bits;
  logic [7:0]   row_ready;
  logic [7:0]   row_busy;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 4; k++) begin
        row_route[4*i + k] = route[8*k + i];
      end
    end
  end

  prefetch_row u_row0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .start_valid      (start_valid[0]),
    .start_data       (start_data),
    .start_ready      (start_ready[0]),
    .set_count        (set_count),
    .set_walk         (set_walk),
    .set_full         (set_full),
    .set_header_valid (header_valid),
    .set_just_in_time (just_in_time[1:0]),
    .set_others_done  (others_done),
    .set_to_last      (set_to_last),
    .set_two_words    (set_two_words),
    .set_clear_ahead  (clear_ahead),
    .set_no_terminator (no_terminator),
    .group_flowing    (group_flowing),
    .req_valid        (row_req_valid[0]),
    .req_sram         (row_req_sram[2:0]),
    .req_addr         (row_req_addr[7:0]),
    .req_shift        (row_req_shift[4:0]),
    .req_urgent       (row_req_urgent[0]),
    .grant            (row_grant[0]),
    .done_valid       (row_done_valid[0]),
    .done_set         (row_done_set[0]),
    .bank_data        (bank_data),
    .route            (row_route[3:0]),
    .consume          (row_consume[0]),
    .group_bits       (row_bits[3:0]),
    .ready            (row_ready[0]),
    .busy             (row_busy[0])
  );

  prefetch_row u_row1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .start_valid      (start_valid[1]),
    .start_data       (start_data),
    .start_ready      (start_ready[1]),
    .set_count        (set_count),
    .set_walk         (set_walk),
    .set_full         (set_full),
    .set_header_valid (header_valid),
    .set_just_in_time (just_in_time[3:2]),
    .set_others_done  (others_done),
    .set_to_last      (set_to_last),
    .set_two_words    (set_two_words),
    .set_clear_ahead  (clear_ahead),
    .set_no_terminator (no_terminator),
    .group_flowing    (group_flowing),
    .req_valid        (row_req_valid[1]),
    .req_sram         (row_req_sram[5:3]),
    .req_addr         (row_req_addr[15:8]),
    .req_shift        (row_req_shift[9:5]),
    .req_urgent       (row_req_urgent[1]),
    .grant            (row_grant[1]),
    .done_valid       (row_done_valid[1]),
    .done_set         (row_done_set[1]),
    .bank_data        (bank_data),
    .route            (row_route[7:4]),
    .consume          (row_consume[1]),
    .group_bits       (row_bits[7:4]),
    .ready            (row_ready[1]),
    .busy             (row_busy[1])
  );

  prefetch_row u_row2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .start_valid      (start_valid[2]),
    .start_data       (start_data),
    .start_ready      (start_ready[2]),
    .set_count        (set_count),
    .set_walk         (set_walk),
    .set_full         (set_full),
    .set_header_valid (header_valid),
    .set_just_in_time (just_in_time[5:4]),
    .set_others_done  (others_done),
    .set_to_last      (set_to_last),
    .set_two_words    (set_two_words),
    .set_clear_ahead  (clear_ahead),
    .set_no_terminator (no_terminator),
    .group_flowing    (group_flowing),
    .req_valid        (row_req_valid[2]),
    .req_sram         (row_req_sram[8:6]),
    .req_addr         (row_req_addr[23:16]),
    .req_shift        (row_req_shift[14:10]),
    .req_urgent       (row_req_urgent[2]),
    .grant            (row_grant[2]),
    .done_valid       (row_done_valid[2]),
    .done_set         (row_done_set[2]),
    .bank_data        (bank_data),
    .route            (row_route[11:8]),
    .consume          (row_consume[2]),
    .group_bits       (row_bits[11:8]),
    .ready            (row_ready[2]),
    .busy             (row_busy[2])
  );

  prefetch_row u_row3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .start_valid      (start_valid[3]),
    .start_data       (start_data),
    .start_ready      (start_ready[3]),
    .set_count        (set_count),
    .set_walk         (set_walk),
    .set_full         (set_full),
    .set_header_valid (header_valid),
    .set_just_in_time (just_in_time[7:6]),
    .set_others_done  (others_done),
    .set_to_last      (set_to_last),
    .set_two_words    (set_two_words),
    .set_clear_ahead  (clear_ahead),
    .set_no_terminator (no_terminator),
    .group_flowing    (group_flowing),
    .req_valid        (row_req_valid[3]),
    .req_sram         (row_req_sram[11:9]),
    .req_addr         (row_req_addr[31:24]),
    .req_shift        (row_req_shift[19:15]),
    .req_urgent       (row_req_urgent[3]),
    .grant            (row_grant[3]),
    .done_valid       (row_done_valid[3]),
    .done_set         (row_done_set[3]),
    .bank_data        (bank_data),
    .route            (row_route[15:12]),
    .consume          (row_consume[3]),
    .group_bits       (row_bits[15:12]),
    .ready            (row_ready[3]),
    .busy             (row_busy[3])
  );

  prefetch_row u_row4 (
    .clk              (clk),
    .rst_n            (rst_n),
    .start_valid      (start_valid[4]),
    .start_data       (start_data),
    .start_ready      (start_ready[4]),
    .set_count        (set_count),
    .set_walk         (set_walk),
    .set_full         (set_full),
    .set_header_valid (header_valid),
    .set_just_in_time (just_in_time[9:8]),
    .set_others_done  (others_done),
    .set_to_last      (set_to_last),
    .set_two_words    (set_two_words),
    .set_clear_ahead  (clear_ahead),
    .set_no_terminator (no_terminator),
    .group_flowing    (group_flowing),
    .req_valid        (row_req_valid[4]),
    .req_sram         (row_req_sram[14:12]),
    .req_addr         (row_req_addr[39:32]),
    .req_shift        (row_req_shift[24:20]),
    .req_urgent       (row_req_urgent[4]),
    .grant            (row_grant[4]),
    .done_valid       (row_done_valid[4]),
    .done_set         (row_done_set[4]),
    .bank_data        (bank_data),
    .route            (row_route[19:16]),
    .consume          (row_consume[4]),
    .group_bits       (row_bits[19:16]),
    .ready            (row_ready[4]),
    .busy             (row_busy[4])
  );

  prefetch_row u_row5 (
    .clk              (clk),
    .rst_n            (rst_n),
    .start_valid      (start_valid[5]),
    .start_data       (start_data),
    .start_ready      (start_ready[5]),
    .set_count        (set_count),
    .set_walk         (set_walk),
    .set_full         (set_full),
    .set_header_valid (header_valid),
    .set_just_in_time (just_in_time[11:10]),
    .set_others_done  (others_done),
    .set_to_last      (set_to_last),
    .set_two_words    (set_two_words),
    .set_clear_ahead  (clear_ahead),
    .set_no_terminator (no_terminator),
    .group_flowing    (group_flowing),
    .req_valid        (row_req_valid[5]),
    .req_sram         (row_req_sram[17:15]),
    .req_addr         (row_req_addr[47:40]),
    .req_shift        (row_req_shift[29:25]),
    .req_urgent       (row_req_urgent[5]),
    .grant            (row_grant[5]),
    .done_valid       (row_done_valid[5]),
    .done_set         (row_done_set[5]),
    .bank_data        (bank_data),
    .route            (row_route[23:20]),
    .consume          (row_consume[5]),
    .group_bits       (row_bits[23:20]),
    .ready            (row_ready[5]),
    .busy             (row_busy[5])
  );

  prefetch_row u_row6 (
    .clk              (clk),
    .rst_n            (rst_n),
    .start_valid      (start_valid[6]),
    .start_data       (start_data),
    .start_ready      (start_ready[6]),
    .set_count        (set_count),
    .set_walk         (set_walk),
    .set_full         (set_full),
    .set_header_valid (header_valid),
    .set_just_in_time (just_in_time[13:12]),
    .set_others_done  (others_done),
    .set_to_last      (set_to_last),
    .set_two_words    (set_two_words),
    .set_clear_ahead  (clear_ahead),
    .set_no_terminator (no_terminator),
    .group_flowing    (group_flowing),
    .req_valid        (row_req_valid[6]),
    .req_sram         (row_req_sram[20:18]),
    .req_addr         (row_req_addr[55:48]),
    .req_shift        (row_req_shift[34:30]),
    .req_urgent       (row_req_urgent[6]),
    .grant            (row_grant[6]),
    .done_valid       (row_done_valid[6]),
    .done_set         (row_done_set[6]),
    .bank_data        (bank_data),
    .route            (row_route[27:24]),
    .consume          (row_consume[6]),
    .group_bits       (row_bits[27:24]),
    .ready            (row_ready[6]),
    .busy             (row_busy[6])
  );

  prefetch_row u_row7 (
    .clk              (clk),
    .rst_n            (rst_n),
    .start_valid      (start_valid[7]),
    .start_data       (start_data),
    .start_ready      (start_ready[7]),
    .set_count        (set_count),
    .set_walk         (set_walk),
    .set_full         (set_full),
    .set_header_valid (header_valid),
    .set_just_in_time (just_in_time[15:14]),
    .set_others_done  (others_done),
    .set_to_last      (set_to_last),
    .set_two_words    (set_two_words),
    .set_clear_ahead  (clear_ahead),
    .set_no_terminator (no_terminator),
    .group_flowing    (group_flowing),
    .req_valid        (row_req_valid[7]),
    .req_sram         (row_req_sram[23:21]),
    .req_addr         (row_req_addr[63:56]),
    .req_shift        (row_req_shift[39:35]),
    .req_urgent       (row_req_urgent[7]),
    .grant            (row_grant[7]),
    .done_valid       (row_done_valid[7]),
    .done_set         (row_done_set[7]),
    .bank_data        (bank_data),
    .route            (row_route[31:28]),
    .consume          (row_consume[7]),
    .group_bits       (row_bits[31:28]),
    .ready            (row_ready[7]),
    .busy             (row_busy[7])
  );

  // SRAM arbitration
  logic arbiter_busy;

  bank_arbiter u_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (row_req_valid),
    .req_sram   (row_req_sram),
    .req_addr   (row_req_addr),
    .req_shift  (row_req_shift),
    .req_urgent (row_req_urgent),
    .grant      (row_grant),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .bank_data  (bank_data),
    .route      (route),
    .busy       (arbiter_busy)
  );

  // group sequencer
  // Counters here move on the registered group_flowing rather than on grp_valid,
  // which keeps the late grp_valid out of their carry chains; out_count is therefore
  // the groups left plus the group issued last cycle.
  logic         out_live;
  logic         out_set;
  logic [9:0]   out_count;
  logic         out_last;
  logic [2:0]   need;
  logic [2:0]   out_tail;
  logic [7:0]   out_active;
  logic         out_first;
  logic [1:0]   out_qm;
  logic [7:0]   out_scale;
  logic         out_symbol_last;
  logic [1:0]   out_seen;
  logic [2:0]   term_owed [2];

  // next block's group plan
  logic         load_set;
  logic [11:0]  load_count;
  logic [9:0]   load_groups;
  logic [2:0]   load_tail;
  logic         load_ready;
  logic         load;

  assign load_set = out_live ? !out_set : out_set;
  assign load_count = load_set ? set_count[23:12] : set_count[11:0];
  assign load_groups = 10'((load_count + 12'd3) >> 2);
  assign load_tail = (load_count[1:0] == 2'b00) ? 3'd4 : {1'b0, load_count[1:0]};
  assign load_ready = setup_done[load_set] && !out_seen[load_set] && (term_owed[load_set] == '0);

  assign out_last = group_flowing ? (out_count == 10'd2) : (out_count == 10'd1);
  assign need = out_last ? out_tail : 3'd4;
  assign grp_valid = out_live && grid_ready && ((row_ready | ~out_active) == 8'hff);
  assign load = load_ready && (!out_live || (grp_valid && out_last));

  // A section cut inside a block still ends a symbol. Its terminator, a group
  // of no REs with the symbol's last flag, leaves once the block before the cut
  // is done, and the next block of the cut set waits for it.
  assign grp_term = grid_ready && !out_live && (term_owed[out_set] != '0);
  assign row_consume = out_active & {8{grp_valid}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_live <= 1'b0;
      out_set <= 1'b0;
      out_count <= '0;
      out_tail <= 3'd4;
      out_active <= '0;
      out_first <= 1'b0;
      out_qm <= '0;
      out_scale <= '0;
      out_symbol_last <= 1'b0;
      out_seen <= '0;
      term_owed <= '{default: '0};
      group_index <= '0;
      group_flowing <= 1'b0;
      set_to_last <= '0;
    end else begin
      group_flowing <= grp_valid;
      if (group_flowing) begin
        group_index <= group_index + 13'd1;
      end
      for (int s = 0; s < 2; s++) begin
        set_to_last[13*s +: 13] <= set_last_group[13*s +: 13] - group_index - 13'(group_flowing);
      end

      if (load) begin
        out_live <= 1'b1;
        out_set <= load_set;
        out_count <= grp_valid ? (load_groups + 10'd1) : load_groups;
        out_tail <= load_tail;
        out_active <= load_set ? set_active[15:8] : set_active[7:0];
        out_qm <= load_set ? set_qm[3:2] : set_qm[1:0];
        out_scale <= load_set ? set_scale[15:8] : set_scale[7:0];
      end else begin
        if (grp_valid && out_last) begin
          out_live <= 1'b0;
          out_set <= !out_set;
        end else if (out_first && !header_valid[out_set]) begin
          // plan of a dropped block, before any of its groups
          out_live <= 1'b0;
        end
        if (group_flowing) begin
          out_count <= out_count - 10'd1;
        end
      end

      if (load) begin
        out_first <= 1'b1;
      end else if (grp_valid) begin
        out_first <= 1'b0;
      end

      // symbol flag, taken while the set is surely still this block's
      if (grp_valid && out_first) begin
        out_symbol_last <= set_last_in_symbol[out_set];
      end

      for (int s = 0; s < 2; s++) begin
        term_owed[s] <= term_owed[s] + 3'(set_drop[s]) - 3'(grp_term && (out_set == 1'(s)));
      end

      for (int s = 0; s < 2; s++) begin
        if (set_release[s]) begin
          out_seen[s] <= 1'b0;
        end else if (grp_valid && out_first && (out_set == 1'(s))) begin
          out_seen[s] <= 1'b1;
        end
      end
    end
  end

  // A set's early final read waits until no terminator is owed and an earlier
  // block in the other set has all its reads granted, so that its words are in the
  // rows by the time its groups need them.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic other_ahead;
      other_ahead = set_to_last[13*(1-s) +: 13] < set_to_last[13*s +: 13];
      no_terminator[s] = term_owed[s] == '0;
      clear_ahead[s] = (term_owed[0] == '0) && (term_owed[1] == '0)
                       && (!other_ahead || (rows_left[8*(1-s) +: 8] == '0));
    end
  end

  // zero above Qm and past the group's count
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 8; i++) begin
        grp_bits[8*n + i] = row_bits[4*i + n] && out_active[i] && (3'(n) < need);
      end
    end
  end

  assign grp_count = need;
  assign grp_qm = out_qm;
  assign grp_scale = out_scale;
  assign grp_block_first = out_first;
  assign grp_symbol_last = out_last && (out_first ? set_last_in_symbol[out_set] : out_symbol_last);

  // release once all reads of the set are back and its first group has left
  logic [1:0]  release_due;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      release_due[s] = setup_done[s] && (rows_left[8*s +: 8] == '0) && out_seen[s] && !set_release[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_left <= '0;
      set_release <= '0;
      busy <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        for (int i = 0; i < 8; i++) begin
          if (!header_valid[s]) begin
            rows_left[8*s + i] <= 1'b0;
          end else if (start_valid[i] && (start_data[16] == 1'(s))) begin
            rows_left[8*s + i] <= 1'b1;
          end else if (row_done_valid[i] && (row_done_set[i] == 1'(s))) begin
            rows_left[8*s + i] <= 1'b0;
          end
        end
      end
      set_release <= release_due;
      busy <= setup_busy || (setup_done != '0) || (header_valid != '0) || out_live
              || (term_owed[0] != '0) || (term_owed[1] != '0) || (row_busy != '0) || arbiter_busy;
    end
  end

`ifndef SYNTHESIS
  // Seven terminators per set cover the four sections that the top lets a port have outstanding.
  // The check waits for a few cycles of reset, because the state before it is arbitrary.
  terminator_overflow: assert property (@(posedge clk) disable iff (!rst_n)
                                        $past(rst_n, 8) |-> !(set_drop[0] && (term_owed[0] == 3'd7))
                                                            && !(set_drop[1] && (term_owed[1] == 3'd7)))
    else $error("more than seven section ends owed to one set");

  // dropped-set check
  // The writer can raise a dropped set's next header five cycles after set_drop at the earliest. From then until
  // that header rises, nothing of the dropped block may be left in set-up, the rows or the group plan. Each clears
  // its part once the header has fallen, and a row's candidate, the last, goes one cycle before that earliest header.
  logic [1:0] set_held;
  logic [1:0] header_before;
  logic [1:0] drop_open;
  logic [2:0] drop_age [2];
  logic [1:0] drop_check;

  // sets of a row's pending start, walk and candidate
  function automatic logic [1:0] row_sets(input logic pending_valid, input logic pending_set, input logic walk_valid,
                                          input logic walk_set, input logic cand_valid, input logic cand_set);
    return (pending_valid ? 2'(1) << pending_set : 2'b00) | (walk_valid ? 2'(1) << walk_set : 2'b00)
           | (cand_valid ? 2'(1) << cand_set : 2'b00);
  endfunction

  always_comb begin
    set_held = u_setup.set_held
      | row_sets(u_row0.pending_valid, u_row0.pending_set, u_row0.walk_valid, u_row0.walk_set,
                 u_row0.cand_valid, u_row0.cand_set)
      | row_sets(u_row1.pending_valid, u_row1.pending_set, u_row1.walk_valid, u_row1.walk_set,
                 u_row1.cand_valid, u_row1.cand_set)
      | row_sets(u_row2.pending_valid, u_row2.pending_set, u_row2.walk_valid, u_row2.walk_set,
                 u_row2.cand_valid, u_row2.cand_set)
      | row_sets(u_row3.pending_valid, u_row3.pending_set, u_row3.walk_valid, u_row3.walk_set,
                 u_row3.cand_valid, u_row3.cand_set)
      | row_sets(u_row4.pending_valid, u_row4.pending_set, u_row4.walk_valid, u_row4.walk_set,
                 u_row4.cand_valid, u_row4.cand_set)
      | row_sets(u_row5.pending_valid, u_row5.pending_set, u_row5.walk_valid, u_row5.walk_set,
                 u_row5.cand_valid, u_row5.cand_set)
      | row_sets(u_row6.pending_valid, u_row6.pending_set, u_row6.walk_valid, u_row6.walk_set,
                 u_row6.cand_valid, u_row6.cand_set)
      | row_sets(u_row7.pending_valid, u_row7.pending_set, u_row7.walk_valid, u_row7.walk_set,
                 u_row7.cand_valid, u_row7.cand_set);
    for (int s = 0; s < 2; s++) begin
      set_held[s] = set_held[s] || (rows_left[8*s +: 8] != '0) || (out_live && out_first && (out_set == 1'(s)));
      drop_check[s] = drop_open[s] && ((drop_age[s] >= 3'd4) || (header_valid[s] && !header_before[s]));
    end
  end

  always_ff @(posedge clk) begin
    header_before <= header_valid;
    for (int s = 0; s < 2; s++) begin
      if (!rst_n) begin
        drop_open[s] <= 1'b0;
        drop_age[s] <= '0;
      end else if (set_drop[s]) begin
        drop_open[s] <= 1'b1;
        drop_age[s] <= '0;
      end else if (header_valid[s] && !header_before[s]) begin
        drop_open[s] <= 1'b0;
      end else if (drop_age[s] != 3'd7) begin
        drop_age[s] <= drop_age[s] + 3'd1;
      end
    end
  end

  dropped_set_clear: assert property (@(posedge clk) disable iff (!rst_n)
                                      $past(rst_n, 8) |-> (drop_check & set_held) == '0)
    else $error("state of a dropped block still held when its set's next header can arrive (sets %b)",
                $sampled(drop_check & set_held));
`endif

endmodule
