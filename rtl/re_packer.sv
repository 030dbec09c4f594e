// RE packer. Scrambled groups of up to four REs are written in arrival order
// into a ring of three 8-RE word slots; a slot closes when it is full or when
// the symbol's last group lands in it, and the next symbol starts on a fresh
// slot. On each core edge between two clk_div2 edges the oldest closed slot,
// with this edge's writes, is copied into the presented word and freed, so
// nothing that the clk_div2 mapper reads changes on one of its own edges.
module re_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        div_clear,
  input  logic        scr_valid,
  input  logic [2:0]  scr_count,
  input  logic [31:0] scr_bits,
  input  logic [1:0]  scr_qm,
  input  logic [7:0]  scr_scale,
  // block boundaries do not matter to the packing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scr_block_first,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scr_symbol_last,
  output logic        pk_valid,
  output logic [63:0] pk_bits,
  output logic [15:0] pk_qm,
  output logic [63:0] pk_scale,
  output logic [3:0]  pk_count,
  output logic        pk_first,
  output logic        pk_last,
  output logic        room,
  output logic        busy
);

  localparam int SLOTS = 3;

  function automatic logic [1:0] slot_after(logic [1:0] slot);
    return (slot == 2'(SLOTS - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  logic [7:0] entry_bits_reg [SLOTS * 8];
  logic [1:0] entry_qm_reg [SLOTS * 8];
  logic [7:0] entry_scale_reg [SLOTS * 8];

  logic [SLOTS-1:0] closed_reg;
  logic [SLOTS-1:0] first_reg;
  logic [SLOTS-1:0] last_reg;
  logic [3:0]       count_reg [SLOTS];
  logic [1:0]       write_slot_reg;
  logic [2:0]       write_pos_reg;
  logic             symbol_start_reg;
  logic [1:0]       read_slot_reg;
  logic             phase_reg;
  logic             room_reg;

  logic        present_valid_reg;
  logic [63:0] present_bits_reg;
  logic [15:0] present_qm_reg;
  logic [63:0] present_scale_reg;
  logic [3:0]  present_count_reg;
  logic        present_first_reg;
  logic        present_last_reg;

  // ---------------------------------------------------------------- write side

  logic [3:0]       fill_end;
  logic [1:0]       spill_slot;
  logic [SLOTS-1:0] closing;
  logic [1:0]       write_slot_next;
  logic [2:0]       write_pos_next;

  assign fill_end = {1'b0, write_pos_reg} + {1'b0, scr_count};
  assign spill_slot = slot_after(write_slot_reg);

  always_comb begin
    closing = '0;
    write_slot_next = write_slot_reg;
    write_pos_next = write_pos_reg;
    if (scr_valid) begin
      if (fill_end[3]) begin
        closing[write_slot_reg] = 1'b1;
        if (scr_symbol_last && fill_end[2:0] != 3'd0) begin
          closing[spill_slot] = 1'b1;
          write_slot_next = slot_after(spill_slot);
          write_pos_next = 3'd0;
        end else begin
          write_slot_next = spill_slot;
          write_pos_next = fill_end[2:0];
        end
      end else if (scr_symbol_last) begin
        closing[write_slot_reg] = 1'b1;
        write_slot_next = spill_slot;
        write_pos_next = 3'd0;
      end else begin
        write_pos_next = fill_end[2:0];
      end
    end
  end

  // entries
  // A group covers the rest of the write slot and at most the start of the
  // next one. The offset counts from the write position, so entries behind it
  // wrap to 9 or more and are left alone.
  logic [7:0] entry_bits_next [SLOTS * 8];
  logic [1:0] entry_qm_next [SLOTS * 8];
  logic [7:0] entry_scale_next [SLOTS * 8];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int p = 0; p < 8; p++) begin
        logic [3:0] offset;
        logic       written;
        offset = 4'(p) - {1'b0, write_pos_reg};
        if (2'(s) == spill_slot) begin
          offset = offset + 4'd8;
        end
        written = scr_valid && (2'(s) == write_slot_reg || 2'(s) == spill_slot) && offset < {1'b0, scr_count};
        entry_bits_next[8 * s + p] = written ? scr_bits[8 * offset[1:0] +: 8] : entry_bits_reg[8 * s + p];
        entry_qm_next[8 * s + p] = written ? scr_qm : entry_qm_reg[8 * s + p];
        entry_scale_next[8 * s + p] = written ? scr_scale : entry_scale_reg[8 * s + p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < SLOTS * 8; e++) begin
      entry_bits_reg[e] <= entry_bits_next[e];
      entry_qm_reg[e] <= entry_qm_next[e];
      entry_scale_reg[e] <= entry_scale_next[e];
    end
  end

  // slot tags
  logic [SLOTS-1:0] first_next;
  logic [SLOTS-1:0] last_next;
  logic [3:0]       count_next [SLOTS];

  always_comb begin
    first_next = first_reg;
    last_next = last_reg;
    count_next = count_reg;
    if (scr_valid) begin
      if (write_pos_reg == 3'd0) begin
        first_next[write_slot_reg] = symbol_start_reg;
      end
      if (fill_end[3]) begin
        count_next[write_slot_reg] = 4'd8;
        last_next[write_slot_reg] = scr_symbol_last & (fill_end[2:0] == 3'd0);
        // A group that ends on the slot boundary leaves the next slot's tags
        // alone, because that slot may still hold a closed word for the copy.
        if (fill_end[2:0] != 3'd0) begin
          first_next[spill_slot] = 1'b0;
          count_next[spill_slot] = {1'b0, fill_end[2:0]};
          last_next[spill_slot] = scr_symbol_last;
        end
      end else begin
        count_next[write_slot_reg] = fill_end;
        last_next[write_slot_reg] = scr_symbol_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    first_reg <= first_next;
    last_reg <= last_next;
    for (int s = 0; s < SLOTS; s++) begin
      count_reg[s] <= count_next[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_reg <= 2'd0;
      write_pos_reg <= 3'd0;
      symbol_start_reg <= 1'b1;
    end else begin
      write_slot_reg <= write_slot_next;
      write_pos_reg <= write_pos_next;
      if (scr_valid) begin
        symbol_start_reg <= scr_symbol_last;
      end
    end
  end

  // ---------------------------------------------------------------- read side

  logic [SLOTS-1:0] closed_now;
  logic [SLOTS-1:0] closed_next;
  logic [1:0]       read_slot;
  logic             copy;
  logic             present_valid_next;
  logic [2:0]       slots_used;

  // div2 phase, equal to the clock root's div2_reg
  always_ff @(posedge clk) begin
    if (div_clear) begin
      phase_reg <= 1'b0;
    end else begin
      phase_reg <= !phase_reg;
    end
  end

  // The read slot never reaches 3, but a read past the third slot would be
  // left free to each synthesis, so it is folded onto slot 0 to keep every
  // netlist equal to the RTL from any power-up state.
  assign read_slot = (read_slot_reg == 2'd3) ? 2'd0 : read_slot_reg;

  // room counts the presented word as a slot in use, with its value after
  // this edge.
  always_comb begin
    closed_now = closed_reg | closing;
    copy = phase_reg && closed_now[read_slot];
    closed_next = closed_now;
    if (copy) begin
      closed_next[read_slot] = 1'b0;
    end
    present_valid_next = phase_reg ? copy : present_valid_reg;
    slots_used = 3'(closed_next[0]) + 3'(closed_next[1]) + 3'(closed_next[2]) + 3'(write_pos_next != 3'd0)
               + 3'(present_valid_next);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_reg <= '0;
      read_slot_reg <= 2'd0;
      room_reg <= 1'b0;
    end else begin
      closed_reg <= closed_next;
      if (copy) begin
        read_slot_reg <= slot_after(read_slot_reg);
      end
      room_reg <= (slots_used <= 3'd2);
    end
  end

  // presented word
  // The valid bit takes the reset only in its own phase too, because a reset
  // on a clk_div2 edge would otherwise reach the mapper one edge early.
  always_ff @(posedge clk) begin
    if (phase_reg) begin
      present_valid_reg <= rst_n && copy;
    end
  end

  always_ff @(posedge clk) begin
    if (copy) begin
      for (int n = 0; n < 8; n++) begin
        present_bits_reg[8 * n +: 8] <= entry_bits_next[{read_slot, 3'(n)}];
        present_qm_reg[2 * n +: 2] <= entry_qm_next[{read_slot, 3'(n)}];
        present_scale_reg[8 * n +: 8] <= entry_scale_next[{read_slot, 3'(n)}];
      end
      present_count_reg <= count_next[read_slot];
      present_first_reg <= first_next[read_slot];
      present_last_reg <= last_next[read_slot];
    end
  end

  assign pk_valid = present_valid_reg;
  assign pk_bits = present_bits_reg;
  assign pk_qm = present_qm_reg;
  assign pk_scale = present_scale_reg;
  assign pk_count = present_count_reg;
  assign pk_first = present_first_reg;
  assign pk_last = present_last_reg;
  assign room = room_reg;
  assign busy = (|closed_reg) | (write_pos_reg != 3'd0) | present_valid_reg;

`ifndef SYNTHESIS
  // Three slots are enough only while the source stops within two edges of
  // room falling. The check starts with the first reset, because before it
  // the slots and the source hold whatever the power-up left.
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
    wait (rst_n === 1'b0);
    reset_seen = 1'b1;
  end

  slot_overrun: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                                 scr_valid |-> !closed_reg[write_slot_reg] && !(fill_end > 4'd8 && closed_reg[spill_slot]))
    else $error("packer group written into a closed slot");
`endif

endmodule
