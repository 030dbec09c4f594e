// Per-block set-up of the bit selector, one block at a time in set order. When a
// header arrives it finds q0, N' and R mod N' (a shift-subtract divider, seven
// steps since R < 4096 and N' >= 32), then steps the start rank of row i from q0 by
// R mod N' and hands each active row its start as a buffer position, the distance
// to the next filler or end jump, and which of the two jumps comes first.
module row_setup (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   header_valid,
  input  logic [127:0] set_header0,
  input  logic [127:0] set_header1,
  input  logic [1:0]   release_set,

  // row starts {set, before filler, distance, position}
  input  logic [7:0]   start_ready,
  output logic [7:0]   start_valid,
  output logic [31:0]  start_data,

  // per-set results
  output logic [1:0]   setup_done,
  output logic [147:0] set_walk,
  output logic [3:0]   set_qm,
  output logic [15:0]  set_scale,
  output logic [25:0]  set_first_group,

  // block descriptor
  output logic         blk_valid,
  output logic [30:0]  blk_c_init,
  output logic [18:0]  blk_offset,
  output logic [1:0]   blk_qm,

  output logic         busy
);

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    ORIGIN,
    DIVIDE,
    STEP,
    ROWS,
    FINISH
  } state_t;

  state_t       state;
  logic [1:0]   header_seen;
  logic [1:0]   wanted;
  logic         next_set;
  logic         current_set;
  logic [127:0] header;
  logic [12:0]  next_group;

  assign header = next_set ? set_header1 : set_header0;

  // header fields
  logic [11:0]  count;
  logic [1:0]   qm_code;
  logic [14:0]  ncb;
  logic [14:0]  k0;
  logic [14:0]  filler_start;
  logic [14:0]  filler_length;

  // derived values
  logic [14:0]  filler_end;
  logic [14:0]  nprime;
  logic [14:0]  origin;
  logic [11:0]  residue;
  logic [20:0]  divisor;
  logic [2:0]   divide_left;
  logic [15:0]  step;
  logic [14:0]  rank;
  logic [2:0]   row;

  // walk constants
  logic         filler_at_end;
  logic         has_filler;
  logic [14:0]  filler_position;
  logic [14:0]  filler_distance;
  logic         wrap_before;
  logic [14:0]  wrap_position;
  logic [14:0]  wrap_distance;

  assign filler_at_end = filler_end == ncb;
  assign has_filler = filler_length != '0;
  assign filler_position = filler_at_end ? 15'd0 : filler_end;
  assign filler_distance = filler_at_end ? filler_start : (nprime - filler_start);
  assign wrap_before = has_filler && (filler_start != '0);
  assign wrap_position = (has_filler && (filler_start == '0)) ? filler_end : 15'd0;
  assign wrap_distance = wrap_before ? filler_start : nprime;

  // start of the row at this rank
  logic         rank_below;
  logic         rank_before;
  logic [14:0]  rank_position;
  logic [14:0]  rank_distance;
  logic [14:0]  rank_sum;
  logic [15:0]  rank_wrapped;

  assign rank_below = rank < filler_start;
  assign rank_before = has_filler && rank_below;
  assign rank_position = rank_below ? rank : (rank + filler_length);
  assign rank_distance = rank_before ? (filler_start - rank) : (nprime - rank);
  assign rank_sum = rank + {3'b000, residue};
  assign rank_wrapped = {1'b0, rank} + step;

  assign busy = (state != IDLE) || (wanted != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      header_seen <= '0;
      wanted <= '0;
      next_set <= 1'b0;
      current_set <= 1'b0;
      count <= '0;
      qm_code <= '0;
      ncb <= '0;
      k0 <= '0;
      filler_start <= '0;
      filler_length <= '0;
      filler_end <= '0;
      nprime <= '0;
      origin <= '0;
      residue <= '0;
      divisor <= '0;
      divide_left <= '0;
      step <= '0;
      rank <= '0;
      row <= '0;
      start_valid <= '0;
      start_data <= '0;
      setup_done <= '0;
      set_walk <= '0;
      set_qm <= '0;
      set_scale <= '0;
      set_first_group <= '0;
      next_group <= '0;
      blk_valid <= 1'b0;
      blk_c_init <= '0;
      blk_offset <= '0;
      blk_qm <= '0;
    end else begin
      header_seen <= header_valid;
      start_valid <= '0;
      blk_valid <= 1'b0;

      // set-up requests, one per header
      for (int s = 0; s < 2; s++) begin
        if (header_valid[s] && !header_seen[s]) begin
          wanted[s] <= 1'b1;
        end else if ((state == IDLE) && (next_set == 1'(s))) begin
          wanted[s] <= 1'b0;
        end
        if (release_set[s]) begin
          setup_done[s] <= 1'b0;
        end
      end

      case (state)
        IDLE: begin
          if (wanted[next_set]) begin
            current_set <= next_set;
            count <= header[11:0];
            qm_code <= header[13:12];
            ncb <= header[28:14];
            k0 <= header[43:29];
            filler_start <= {1'b0, header[57:44]};
            filler_length <= {2'b00, header[70:58]};
            set_qm[2*next_set +: 2] <= header[13:12];
            set_scale[8*next_set +: 8] <= header[127:120];
            set_walk[74*next_set +: 12] <= header[11:0];
            set_first_group[13*next_set +: 13] <= next_group;
            next_group <= next_group + 13'((header[11:0] + 12'd3) >> 2);
            blk_valid <= 1'b1;
            blk_c_init <= header[101:71];
            blk_offset <= {header[119:102], 1'b0};
            blk_qm <= header[13:12];
            state <= PREPARE;
          end
        end

        PREPARE: begin
          filler_end <= filler_start + filler_length;
          nprime <= ncb - filler_length;
          residue <= count;
          state <= ORIGIN;
        end

        ORIGIN: begin
          if (k0 < filler_start) begin
            origin <= k0;
          end else if (k0 < filler_end) begin
            origin <= filler_at_end ? 15'd0 : filler_start;
          end else begin
            origin <= k0 - filler_length;
          end
          set_walk[74*current_set + 12 +: 15] <= filler_position;
          set_walk[74*current_set + 27 +: 15] <= filler_distance;
          set_walk[74*current_set + 42] <= filler_at_end;
          set_walk[74*current_set + 43 +: 15] <= wrap_position;
          set_walk[74*current_set + 58 +: 15] <= wrap_distance;
          set_walk[74*current_set + 73] <= wrap_before;
          divisor <= {nprime, 6'd0};
          divide_left <= 3'd6;
          state <= DIVIDE;
        end

        // R mod N'
        DIVIDE: begin
          if ({9'd0, residue} >= divisor) begin
            residue <= residue - divisor[11:0];
          end
          divisor <= divisor >> 1;
          divide_left <= divide_left - 3'd1;
          if (divide_left == '0) begin
            state <= STEP;
          end
        end

        STEP: begin
          step <= {4'b0000, residue} - {1'b0, nprime};
          rank <= origin;
          row <= '0;
          state <= ROWS;
        end

        // one row a cycle, rank stepping by R mod N'
        ROWS: begin
          if (start_ready[row]) begin
            start_valid[row] <= 1'b1;
            start_data <= {current_set, rank_before, rank_distance, rank_position};
            rank <= rank_wrapped[15] ? rank_sum : rank_wrapped[14:0];
            row <= row + 3'd1;
            if (row == {qm_code, 1'b1}) begin
              state <= FINISH;
            end
          end
        end

        FINISH: begin
          setup_done[current_set] <= 1'b1;
          next_set <= !next_set;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
