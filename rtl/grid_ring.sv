// Grid ring of one port: 512 link words of 8 REs in four sram_256x128 banks.
// Link word w goes to the bank pair w%2 at address w/2 (REs 0-3 in the even bank, 4-7 in the odd
// one). The banks run on the core clock, so each clk_div2 cycle has two bank edges. A link word is
// registered and written on the edge that starts the next cycle, and the reads granted in a cycle
// are made on the middle edge of the next, also from registers, on either pair or both. The reader
// can thus take two words a cycle beside every link write. Every bank input and output has a
// register beside the banks, as each has only a core period to it. grid_ready drops while fewer than 32
// words (256 RE slots) are free. A small table keeps the last word index of each written symbol.
module grid_ring (
  input  logic         clk_core,
  input  logic         clk_div2,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         grid_valid,
  input  logic [255:0] grid_data,
  input  logic         grid_last,
  output logic         grid_ready,

  output logic [8:0]   write_index,
  output logic         symbol_valid,
  output logic [8:0]   symbol_last_index,
  input  logic         symbol_pop,
  input  logic         read_request,
  input  logic         read_double,
  input  logic [8:0]   read_index,
  input  logic [7:0]   read_next_address,
  output logic         read_grant,
  output logic         read_double_grant,
  output logic [255:0] read_data,
  output logic [255:0] read_data_next,
  output logic         empty
);

  localparam int SYMBOLS = 4;

  // The partition's timing model relates grid_valid to clk_core, so the top times it at one core
  // period. It reaches the free-slot count and the banks only from registers, one cycle late.
  logic         written;
  logic [255:0] link_data;
  logic [8:0]   link_index;

  logic [9:0]   used_words;
  logic [1:0]   words_read;
  logic [1:0]   pair_write;
  logic [1:0]   pair_read;
  logic         read_pair;
  logic         div2_toggle;
  logic         core_seen;
  logic         read_edge;
  logic [127:0] bank_rdata [4];
  logic [127:0] bank_word [4];
  logic         read_pair_q;

  logic [8:0]   symbol_last [SYMBOLS];
  logic [1:0]   symbol_head;
  logic [1:0]   symbol_tail;
  logic [2:0]   symbol_count;

  // Every request is granted, as the link never takes the middle edge.
  assign read_grant = read_request;
  assign read_double_grant = read_request && read_double;

  // bank edges
  // div2_toggle flips on every clk_div2 edge and core_seen follows it one core edge later, so the
  // two differ from a clk_div2 edge up to the middle edge: the banks then take the read registers.
  always_ff @(posedge clk_div2) begin
    if (!rst_n) begin
      div2_toggle <= 1'b0;
    end else begin
      div2_toggle <= !div2_toggle;
    end
  end

  always_ff @(posedge clk_core) begin
    core_seen <= div2_toggle;
  end

  assign read_edge = (div2_toggle != core_seen);

  // The banks take these only where written is set, so they load every cycle.
  always_ff @(posedge clk_div2) begin
    link_data <= grid_data;
    link_index <= write_index;
  end

  for (genvar q = 0; q < 2; q++) begin : g_pair
    logic [7:0] read_address;
    logic       read_enable;
    logic [7:0] read_address_q;

    assign pair_write[q] = written && (link_index[0] == 1'(q));
    assign pair_read[q] = (read_index[0] == 1'(q)) ? read_grant : read_double_grant;
    assign read_address = (read_index[0] == 1'(q)) ? read_index[8:1] : read_next_address;

    always_ff @(posedge clk_div2) begin
      if (!rst_n) begin
        read_enable <= 1'b0;
      end else begin
        read_enable <= pair_read[q];
      end
      read_address_q <= read_address;
    end

    for (genvar h = 0; h < 2; h++) begin : g_half
      sram_256x128 u_bank (
        .clk   (clk_core),
        .ce    (read_edge ? read_enable : pair_write[q]),
        .we    (!read_edge && pair_write[q]),
        .addr  (read_edge ? read_address_q : link_index[8:1]),
        .wdata (~link_data[128*h+127:128*h]),
        .rdata (bank_rdata[2*q+h])
      );
    end
  end

  always_ff @(posedge clk_div2) begin
    if (read_grant) begin
      read_pair <= read_index[0];
    end
    read_pair_q <= read_pair;
  end

  // read registers
  // Each bank's output is taken on the clk_div2 edge after the read, and the reader sees it a
  // cycle later.
  always_ff @(posedge clk_div2) begin
    for (int b = 0; b < 4; b++) begin
      bank_word[b] <= bank_rdata[b];
    end
  end

  assign read_data = ~(read_pair_q ? {bank_word[3], bank_word[2]} : {bank_word[1], bank_word[0]});
  assign read_data_next = ~(read_pair_q ? {bank_word[1], bank_word[0]} : {bank_word[3], bank_word[2]});

  // write pointer and free slots
  // Reads free their slots one cycle late, from a register, to keep the late grants off the count,
  // and writes fill theirs one cycle late, from written. grid_ready allows for two more link words
  // before the count is seen, so it is high only while at least 32 words (256 RE slots) are free.
  always_ff @(posedge clk_div2) begin
    if (!rst_n) begin
      write_index <= 9'd0;
      used_words <= 10'd0;
      written <= 1'b0;
      words_read <= 2'd0;
      grid_ready <= 1'b0;
    end else begin
      if (grid_valid) begin
        write_index <= write_index + 9'd1;
      end
      words_read <= 2'(read_grant) + 2'(read_double_grant);
      written <= grid_valid;
      used_words <= used_words + 10'(written) - 10'(words_read);
      grid_ready <= (used_words <= 10'd478);
    end
  end

  assign empty = (used_words == 10'd0) && !written && (words_read == 2'd0);

  // symbol end table
  always_ff @(posedge clk_div2) begin
    if (grid_valid && grid_last) begin
      symbol_last[symbol_tail] <= write_index;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (!rst_n) begin
      symbol_head <= 2'd0;
      symbol_tail <= 2'd0;
      symbol_count <= 3'd0;
    end else begin
      if (grid_valid && grid_last) begin
        symbol_tail <= symbol_tail + 2'd1;
      end
      if (symbol_pop) begin
        symbol_head <= symbol_head + 2'd1;
      end
      symbol_count <= symbol_count + 3'(grid_valid && grid_last) - 3'(symbol_pop);
    end
  end

  assign symbol_valid = (symbol_count != 3'd0);
  assign symbol_last_index = symbol_last[symbol_head];

`ifndef SYNTHESIS
  // bank edge order
  // A middle edge (clk_div2 still high) takes the read registers and no write, and an edge that
  // starts a clk_div2 cycle takes the link registers. In test mode the dividers are bypassed and
  // clk_div2 is the core clock, so there is no middle edge and the check is off.
  bank_edges: assert property (@(posedge clk_core) disable iff (!rst_n || test_mode)
                               $past(rst_n, 2) |-> (read_edge == clk_div2))
    else $error("ring banks took the link side on a middle core edge, or the read side on a clk_div2 edge");

  // ring overwrite check
  // Occupancy is the count less the reads not yet subtracted, and a full ring has its oldest unread word at the write
  // index. The check waits a few cycles of reset, because the state before the first reset is arbitrary.
  no_overwrite: assert property (@(posedge clk_div2) disable iff (!rst_n)
                                 $past(rst_n, 4) && grid_valid |-> (used_words + 10'(written) - 10'(words_read)) < 10'd512)
    else $error("link word written over an unread ring slot");
`endif

endmodule
