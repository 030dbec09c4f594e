// Gray-pointer asynchronous FIFO whose two sides are reset together.
// Each side synchronizes the other side's raw reset and stays in reset while either is asserted,
// so a reset of either domain flushes both pointers; a side clears its pointer one cycle after it
// enters reset, so the other side sees the reset before the pointer jump. The read side leaves
// reset first, and the write side also waits until it sees the read side active, keeping ready
// low until then, while read valid stays low whenever the read side is in reset.
module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int GATE_WIDTH = WIDTH,
  localparam int ADDR = (DEPTH > 32) ? 6 : (DEPTH > 16) ? 5 : (DEPTH > 8) ? 4 : (DEPTH > 4) ? 3 : (DEPTH > 2) ? 2 : 1
) (
  input  logic                    test_mode,

  input  logic                    wr_clk,
  input  logic                    wr_rst_n,
  input  logic                    wr_rst_raw_n,
  input  logic                    wr_valid,
  output logic                    wr_ready,
  input  logic [WIDTH-1:0]        wr_data,
  output logic                    wr_active,
  output logic [ADDR:0]           wr_level,

  input  logic                    rd_clk,
  input  logic                    rd_rst_n,
  input  logic                    rd_rst_raw_n,
  output logic                    rd_valid,
  input  logic                    rd_ready,
  output logic [WIDTH-1:0]        rd_data
);

  localparam logic [ADDR:0] FULL_FLIP = (ADDR + 1)'(3) << (ADDR - 1);

  function automatic logic [ADDR:0] to_gray(input logic [ADDR:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [ADDR:0] to_binary(input logic [ADDR:0] gray);
    logic [ADDR:0] binary;
    binary[ADDR] = gray[ADDR];
    for (int i = ADDR - 1; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0] selected [DEPTH];
  logic [DEPTH-1:0] wr_slot;
  logic [DEPTH-1:0] rd_slot;

  logic             wr_in_reset;
  logic             rd_rst_seen;
  logic             rd_active_seen;
  logic [ADDR:0]    wr_bin;
  logic [ADDR:0]    wr_gray;
  logic [ADDR:0]    wr_bin_next;
  logic [ADDR:0]    rd_gray_seen;
  logic             wr_full;
  logic             wr_fire;

  logic             rd_active;
  logic             wr_rst_seen;
  logic [ADDR:0]    rd_bin;
  logic [ADDR:0]    rd_gray;
  logic [ADDR:0]    rd_bin_next;
  logic [ADDR:0]    wr_gray_seen;
  logic             rd_fire;

  // write side reset: own reset, read side reset, read side not yet out
  sync_2ff u_rd_rst_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_rst_raw_n),
    .q     (rd_rst_seen)
  );

  // Held clear until the read side reset is seen released, so a stale active flag from a
  // stopped read clock never lets the write side out early.
  sync_2ff u_rd_active_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n && rd_rst_seen),
    .d     (rd_active),
    .q     (rd_active_seen)
  );

  always_ff @(posedge wr_clk) begin
    wr_in_reset <= !(wr_rst_n && rd_rst_seen && rd_active_seen);
  end

  assign wr_active = !wr_in_reset && wr_rst_n && rd_rst_seen;

  // write pointer
  for (genvar i = 0; i <= ADDR; i++) begin : g_rd_ptr_sync
    sync_2ff u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_seen[i])
    );
  end

  assign wr_full = (wr_gray == (rd_gray_seen ^ FULL_FLIP));
  assign wr_ready = wr_active && !wr_full;
  assign wr_fire = wr_valid && wr_ready;
  assign wr_bin_next = wr_bin + 1'b1;
  assign wr_level = wr_bin - to_binary(rd_gray_seen);

  // The one-hot slot copies of both pointers keep every entry enable and read select one gate
  // away from a register, because each of them fans out to the full entry width.
  always_ff @(posedge wr_clk) begin
    if (wr_in_reset) begin
      wr_bin <= '0;
      wr_gray <= '0;
      wr_slot <= DEPTH'(1);
    end else if (wr_fire) begin
      wr_bin <= wr_bin_next;
      wr_gray <= to_gray(wr_bin_next);
      wr_slot <= {wr_slot[DEPTH-2:0], wr_slot[DEPTH-1]};
    end
  end

  // Each entry has its own clock gates in place of a load mux on every bit, because the storage
  // dominates the FIFO's size; test_mode holds the gates open for scan shift. An entry wider than
  // GATE_WIDTH is split into equal slices, each behind a gate of its own, so that no gate drives a
  // clock tree deeper than its slice needs. The block is named entries so that the storage
  // registers keep the entries prefix that the constraints match.
  localparam int SLICES = (WIDTH + GATE_WIDTH - 1) / GATE_WIDTH;

  for (genvar k = 0; k < DEPTH; k++) begin : entries
    logic [WIDTH-1:0] word;

    for (genvar s = 0; s < SLICES; s++) begin : slices
      localparam int LOW = s * WIDTH / SLICES;
      localparam int HIGH = (s + 1) * WIDTH / SLICES - 1;

      logic slice_clk;

      clock_gate u_gate (
        .clk         (wr_clk),
        .enable      (wr_fire && wr_slot[k]),
        .test_enable (test_mode),
        .gated_clk   (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        word[HIGH:LOW] <= wr_data[HIGH:LOW];
      end
    end

    assign selected[k] = word & {WIDTH{rd_slot[k]}};
  end

  // read side reset: own reset, write side reset
  sync_2ff u_wr_rst_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_rst_raw_n),
    .q     (wr_rst_seen)
  );

  always_ff @(posedge rd_clk) begin
    rd_active <= rd_rst_n && wr_rst_seen;
  end

  // read pointer
  for (genvar i = 0; i <= ADDR; i++) begin : g_wr_ptr_sync
    sync_2ff u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_seen[i])
    );
  end

  assign rd_valid = rd_active && rd_rst_n && wr_rst_seen && (rd_gray != wr_gray_seen);
  assign rd_fire = rd_valid && rd_ready;
  assign rd_bin_next = rd_bin + 1'b1;

  always_comb begin
    rd_data = '0;
    for (int k = 0; k < DEPTH; k++) begin
      rd_data = rd_data | selected[k];
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_active) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_slot <= DEPTH'(1);
    end else if (rd_fire) begin
      rd_bin <= rd_bin_next;
      rd_gray <= to_gray(rd_bin_next);
      rd_slot <= {rd_slot[DEPTH-2:0], rd_slot[DEPTH-1]};
    end
  end

endmodule
