// Egress reader of one port: drains each symbol from the grid ring into the egress FIFO.
// Every section start queues a countdown of egress_offset div2 cycles, taken at that start; when
// the oldest one expires the reader reads the symbol's words in order, one 8-RE word a cycle,
// pausing while its read index equals the ring's write index (the word is not written yet), and
// stops at the symbol's last word. Two words make one 512-bit egress word; a symbol with an odd
// word count ends with a zero upper half. At most four sections are outstanding at once.
module egress_reader (
  input  logic         clk_div2,
  input  logic         rst_n,

  input  logic         section_toggle,
  output logic         start_ready,
  input  logic [11:0]  egress_offset,

  input  logic [8:0]   write_index,
  input  logic         symbol_valid,
  input  logic [8:0]   symbol_last_index,
  output logic         symbol_pop,
  output logic         read_request,
  output logic [8:0]   read_index,
  input  logic         read_grant,
  input  logic [255:0] read_data,

  input  logic         fifo_active,
  input  logic [2:0]   fifo_level,
  output logic         fifo_valid,
  output logic [511:0] fifo_data,
  output logic         fifo_last,

  output logic         idle,
  output logic         underrun_pause
);

  localparam int SECTIONS = 4;

  logic         toggle_seen;
  logic         section_start;
  logic [11:0]  countdown [SECTIONS];
  logic [1:0]   start_head;
  logic [1:0]   start_tail;
  logic [2:0]   start_count;
  logic         due;
  logic         begin_symbol;
  logic [2:0]   outstanding;
  logic [2:0]   outstanding_next;

  logic         reading;
  logic         half;
  logic         at_last;
  logic         completes_word;
  logic         space_ok;
  logic         symbol_done;

  logic         read_valid_q;
  logic         read_complete_q;
  logic         read_last_q;
  logic         read_half_q;
  logic [255:0] lower_half;

  // section starts
  assign section_start = (section_toggle != toggle_seen);

  always_ff @(posedge clk_div2) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= section_toggle;
    end
  end

  // start countdowns
  for (genvar i = 0; i < SECTIONS; i++) begin : g_start
    always_ff @(posedge clk_div2) begin
      if (section_start && (start_tail == 2'(i))) begin
        countdown[i] <= egress_offset;
      end else if (countdown[i] != 12'd0) begin
        countdown[i] <= countdown[i] - 12'd1;
      end
    end
  end

  // The symbol is opened one cycle before its first read, so expiry is taken at 2 and the
  // first read lands exactly egress_offset cycles after the start (two at the least).
  assign due = (start_count != 3'd0) && (countdown[start_head] <= 12'd2);
  assign begin_symbol = !reading && due;

  always_ff @(posedge clk_div2) begin
    if (!rst_n) begin
      start_head <= 2'd0;
      start_tail <= 2'd0;
      start_count <= 3'd0;
    end else begin
      if (section_start) begin
        start_tail <= start_tail + 2'd1;
      end
      if (begin_symbol) begin
        start_head <= start_head + 2'd1;
      end
      start_count <= start_count + 3'(section_start) - 3'(begin_symbol);
    end
  end

  // Two more starts may be under way before the distributor sees start_ready low.
  assign outstanding_next = outstanding + 3'(section_start) - 3'(symbol_done);

  always_ff @(posedge clk_div2) begin
    if (!rst_n) begin
      outstanding <= 3'd0;
      start_ready <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      start_ready <= (outstanding_next <= 3'(SECTIONS - 2));
    end
  end

  // ring reads
  assign at_last = symbol_valid && (symbol_last_index == read_index);
  assign completes_word = half || at_last;
  assign space_ok = fifo_active && ((fifo_level + 3'(read_complete_q)) < 3'd4);
  assign read_request = reading && (read_index != write_index) && (!completes_word || space_ok);
  assign symbol_done = read_grant && at_last;
  assign symbol_pop = symbol_done;

  always_ff @(posedge clk_div2) begin
    if (!rst_n) begin
      reading <= 1'b0;
      half <= 1'b0;
      read_index <= 9'd0;
    end else begin
      if (begin_symbol) begin
        reading <= 1'b1;
        half <= 1'b0;
      end else if (read_grant) begin
        half <= !half;
        if (at_last) begin
          reading <= 1'b0;
        end
      end
      if (read_grant) begin
        read_index <= read_index + 9'd1;
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_complete_q <= 1'b0;
      read_last_q <= 1'b0;
      read_half_q <= 1'b0;
      underrun_pause <= 1'b0;
    end else begin
      read_valid_q <= read_grant;
      read_complete_q <= read_grant && completes_word;
      read_last_q <= at_last;
      read_half_q <= half;
      underrun_pause <= reading && (read_index == write_index);
    end
  end

  // egress word assembly
  always_ff @(posedge clk_div2) begin
    if (read_valid_q && !read_complete_q) begin
      lower_half <= read_data;
    end
  end

  assign fifo_valid = read_complete_q;
  assign fifo_data = read_half_q ? {read_data, lower_half} : {256'd0, read_data};
  assign fifo_last = read_last_q;

  assign idle = (outstanding == 3'd0) && !read_valid_q && !section_start;

endmodule
