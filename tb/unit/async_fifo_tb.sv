// async_fifo unit testbench: random rates on both sides, each reset alone and both in mid-traffic.
`timescale 1ps/1ps
module async_fifo_tb;

  // bench code: initialised counters, blocking updates in clocked checkers and run-time delays
  /* verilator lint_off PROCASSINIT */
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off ZERODLY */
  /* verilator lint_off INITIALDLY */

  localparam int WIDTH = 16;
  localparam int DEPTH = 4;

  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  int   wr_half = 1280;
  int   rd_half = 1808;

  logic wr_arst_n = 1'b0;
  logic rd_arst_n = 1'b0;
  logic wr_rst_n;
  logic rd_rst_n;

  logic             wr_valid;
  logic             wr_ready;
  logic [WIDTH-1:0] wr_data;
  logic             wr_active;
  logic [2:0]       wr_level;
  logic             rd_valid;
  logic             rd_ready;
  logic [WIDTH-1:0] rd_data;

  int wr_rate = 80;
  int max_level = 0;
  int rd_rate = 80;
  int errors = 0;
  int received = 0;
  int flushes = 0;

  always #(wr_half) wr_clk = !wr_clk;
  always #(rd_half) rd_clk = !rd_clk;

  reset_sync u_wr_rst (.clk(wr_clk), .arst_n(wr_arst_n), .test_mode(1'b0), .rst_n_out(wr_rst_n));
  reset_sync u_rd_rst (.clk(rd_clk), .arst_n(rd_arst_n), .test_mode(1'b0), .rst_n_out(rd_rst_n));

  async_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) dut (
    .test_mode    (1'b0),
    .wr_clk       (wr_clk),
    .wr_rst_n     (wr_rst_n),
    .wr_rst_raw_n (wr_rst_n),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_data      (wr_data),
    .wr_active    (wr_active),
    .wr_level     (wr_level),
    .rd_clk       (rd_clk),
    .rd_rst_n     (rd_rst_n),
    .rd_rst_raw_n (rd_rst_n),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_data      (rd_data)
  );

  // writer: sequence numbers, valid held until taken
  logic [WIDTH-1:0] next_value = '0;
  logic             wr_seen_reset = 1'b0;
  int               post_reset_first = -1;

  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      if (wr_seen_reset && post_reset_first < 0) begin
        post_reset_first <= int'(wr_data);
      end
      next_value <= next_value + 1'b1;
    end
    if (dut.wr_in_reset) begin
      wr_seen_reset <= 1'b1;
    end
    if (wr_active && dut.rd_active && int'(wr_level) > max_level) begin
      max_level <= int'(wr_level);
    end
  end

  always @(posedge wr_clk) begin
    if (!wr_valid || wr_ready) begin
      wr_valid <= ($urandom_range(99) < wr_rate);
    end
  end

  assign wr_data = next_value;

  // reader: order and continuity
  int   last_value = -1;
  logic rd_seen_reset = 1'b0;
  logic flush_window = 1'b0;

  always @(posedge rd_clk) begin
    rd_ready <= ($urandom_range(99) < rd_rate);
    if (!dut.rd_active) begin
      rd_seen_reset <= 1'b1;
    end
    if (rd_valid && rd_ready) begin
      received <= received + 1;
      if (flush_window && rd_seen_reset) begin
        if (post_reset_first < 0 || int'(rd_data) != post_reset_first) begin
          $display("ERROR %0t: first word after reset %0d, expected %0d", $time, rd_data, post_reset_first);
          errors <= errors + 1;
        end
        flush_window <= 1'b0;
      end else if (!flush_window && int'(rd_data) != last_value + 1 && last_value >= 0) begin
        $display("ERROR %0t: read %0d after %0d", $time, rd_data, last_value);
        errors <= errors + 1;
      end else if (flush_window && int'(rd_data) <= last_value) begin
        $display("ERROR %0t: read %0d after %0d during reset", $time, rd_data, last_value);
        errors <= errors + 1;
      end
      last_value <= int'(rd_data);
    end
  end

  // port rules in reset
  logic wr_active_q = 1'b0;

  always @(posedge wr_clk) begin
    if ((!wr_rst_n || dut.wr_in_reset) && wr_ready) begin
      $display("ERROR %0t: wr_ready high in reset", $time);
      errors++;
    end
    if (wr_active && !wr_active_q && !dut.rd_active) begin
      $display("ERROR %0t: write side left reset before the read side", $time);
      errors++;
    end
    wr_active_q <= wr_active;
  end

  always @(posedge rd_clk) begin
    if ((!rd_rst_n || !dut.rd_active) && rd_valid) begin
      $display("ERROR %0t: rd_valid high in reset", $time);
      errors++;
    end
  end

  task automatic pulse_reset(input bit write_side, input bit read_side, input int length);
    wr_seen_reset = 1'b0;
    rd_seen_reset = 1'b0;
    post_reset_first = -1;
    flush_window = 1'b1;
    if (write_side) wr_arst_n = 1'b0;
    if (read_side) rd_arst_n = 1'b0;
    #(length);
    wr_arst_n = 1'b1;
    rd_arst_n = 1'b1;
    wait (wr_active);
    #(20000);
    if (!wr_seen_reset || !rd_seen_reset) begin
      $display("ERROR %0t: reset did not flush both sides (write %0d read %0d)", $time, wr_seen_reset, rd_seen_reset);
      errors++;
    end
    flushes++;
  endtask

  initial begin
    wr_valid = 1'b0;
    rd_ready = 1'b0;
    #(30000);
    wr_arst_n = 1'b1;
    rd_arst_n = 1'b1;
    wait (wr_active);

    for (int round = 0; round < 24; round++) begin
      wr_rate = $urandom_range(100, 10);
      rd_rate = $urandom_range(100, 10);
      if (round % 6 == 3) begin
        wr_half = 904;
        rd_half = 1280;
      end else if (round % 6 == 0) begin
        wr_half = 1280;
        rd_half = 1808;
      end
      #($urandom_range(3000000, 500000));
      case (round % 3)
        0: pulse_reset(1'b1, 1'b0, $urandom_range(40000, 12000));
        1: pulse_reset(1'b0, 1'b1, $urandom_range(40000, 12000));
        default: pulse_reset(1'b1, 1'b1, $urandom_range(40000, 12000));
      endcase
    end

    wr_rate = 100;
    rd_rate = 100;
    #(200000);
    $display("async_fifo_tb: %0d words received, %0d resets, %0d errors", received, flushes, errors);
    if (max_level != DEPTH) begin
      $display("ERROR: the FIFO level reached %0d, not exactly %0d, with both sides active", max_level, DEPTH);
      errors++;
    end
    if (errors == 0 && received > 2000) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
