// RE packer. Scrambled groups of up to four REs are written in arrival order
// into a ring of four 8-RE word slots; a slot closes when it is full or when
// the symbol's last group lands in it, and the next symbol starts on a fresh
// slot. A closed slot is presented to the clk_div2 mapper only between the
// edges that are not clk_div2 edges, so the mapper captures each word once.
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

  localparam int SLOTS = 4;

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
  logic             present_reg;
  logic             phase_reg;
  logic             room_reg;

  // ---------------------------------------------------------------- write side

  logic [3:0]       fill_end;
  logic [1:0]       spill_slot;
  logic [SLOTS-1:0] closing;
  logic [SLOTS-1:0] closed_next;
  logic [SLOTS-1:0] freeing;
  logic [1:0]       write_slot_next;
  logic [2:0]       write_pos_next;

  assign fill_end = {1'b0, write_pos_reg} + {1'b0, scr_count};
  assign spill_slot = write_slot_reg + 2'd1;

  always_comb begin
    closing = '0;
    write_slot_next = write_slot_reg;
    write_pos_next = write_pos_reg;
    if (scr_valid) begin
      if (fill_end[3]) begin
        closing[write_slot_reg] = 1'b1;
        if (scr_symbol_last && fill_end[2:0] != 3'd0) begin
          closing[spill_slot] = 1'b1;
          write_slot_next = write_slot_reg + 2'd2;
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
  always_ff @(posedge clk) begin
    for (int e = 0; e < SLOTS * 8; e++) begin
      logic [4:0] relative;
      relative = 5'(e) - {write_slot_reg, write_pos_reg};
      if (scr_valid && relative < {2'b00, scr_count}) begin
        entry_bits_reg[e] <= scr_bits[8 * relative[1:0] +: 8];
        entry_qm_reg[e] <= scr_qm;
        entry_scale_reg[e] <= scr_scale;
      end
    end
  end

  // slot tags
  always_ff @(posedge clk) begin
    if (scr_valid) begin
      if (write_pos_reg == 3'd0) begin
        first_reg[write_slot_reg] <= symbol_start_reg;
      end
      if (fill_end[3]) begin
        count_reg[write_slot_reg] <= 4'd8;
        last_reg[write_slot_reg] <= scr_symbol_last & (fill_end[2:0] == 3'd0);
        first_reg[spill_slot] <= 1'b0;
        count_reg[spill_slot] <= {1'b0, fill_end[2:0]};
        last_reg[spill_slot] <= scr_symbol_last;
      end else begin
        count_reg[write_slot_reg] <= fill_end;
        last_reg[write_slot_reg] <= scr_symbol_last;
      end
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

  logic [1:0] read_slot_next;
  logic [2:0] slots_used;

  // div2 phase, equal to the clock root's div2_reg
  always_ff @(posedge clk) begin
    if (div_clear) begin
      phase_reg <= 1'b0;
    end else begin
      phase_reg <= !phase_reg;
    end
  end

  // The presented slot changes only on edges where phase_reg is high, which
  // are the clk_core edges between two clk_div2 edges.
  always_comb begin
    freeing = '0;
    read_slot_next = read_slot_reg;
    if (phase_reg && present_reg) begin
      freeing[read_slot_reg] = 1'b1;
      read_slot_next = read_slot_reg + 2'd1;
    end
    closed_next = (closed_reg | closing) & ~freeing;
    slots_used = 3'(closed_next[0]) + 3'(closed_next[1]) + 3'(closed_next[2]) + 3'(closed_next[3]) + 3'(write_pos_next != 3'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_reg <= '0;
      read_slot_reg <= 2'd0;
      present_reg <= 1'b0;
      room_reg <= 1'b0;
    end else begin
      closed_reg <= closed_next;
      read_slot_reg <= read_slot_next;
      if (phase_reg) begin
        present_reg <= closed_next[read_slot_next];
      end
      room_reg <= (slots_used <= 3'd2);
    end
  end

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      pk_bits[8 * n +: 8] = entry_bits_reg[{read_slot_reg, 3'(n)}];
      pk_qm[2 * n +: 2] = entry_qm_reg[{read_slot_reg, 3'(n)}];
      pk_scale[8 * n +: 8] = entry_scale_reg[{read_slot_reg, 3'(n)}];
    end
  end

  assign pk_valid = present_reg;
  assign pk_count = count_reg[read_slot_reg];
  assign pk_first = first_reg[read_slot_reg];
  assign pk_last = last_reg[read_slot_reg];
  assign room = room_reg;
  assign busy = (|closed_reg) | (write_pos_reg != 3'd0) | present_reg;

endmodule
