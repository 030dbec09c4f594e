// Unit testbench for gold_scrambler against a bit-serial model of the Gold
// sequence, over several offsets, every Qm, short final groups and blocks
// whose descriptor arrives while the previous block streams.
module gold_scrambler_tb;

  localparam int BLOCKS = 28;
  localparam int NC = 1600;
  localparam int MAX_N = NC + 524286 + 3300 * 8 + 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic        blk_valid;
  logic [30:0] blk_c_init;
  logic [18:0] blk_offset;
  logic [1:0]  blk_qm;
  logic        grp_valid;
  logic [2:0]  grp_count;
  logic [31:0] grp_bits;
  logic [1:0]  grp_qm;
  logic [7:0]  grp_scale;
  logic        grp_block_first;
  logic        grp_symbol_last;
  logic        scr_valid;
  logic [2:0]  scr_count;
  logic [31:0] scr_bits;
  logic [1:0]  scr_qm;
  logic [7:0]  scr_scale;
  logic        scr_block_first;
  logic        scr_symbol_last;
  logic        busy;

  int errors = 0;
  int checks = 0;

  always #452 clk = ~clk;

  gold_scrambler u_dut (.*);

  task automatic check(input bit cond, input string what);
    checks++;
    if (!cond) begin
      errors++;
      if (errors < 20) $display("ERROR: %s at %0t", what, $time);
    end
  endtask

  // bit-serial reference
  bit x1 [];
  bit x2 [];

  initial begin
    x1 = new[MAX_N];
    x1[0] = 1'b1;
    for (int n = 1; n < 31; n++) x1[n] = 1'b0;
    for (int n = 0; n + 31 < MAX_N; n++) x1[n + 31] = x1[n + 3] ^ x1[n];
    x2 = new[MAX_N];
  end

  function automatic void fill_x2(input logic [30:0] c_init, input int upto);
    for (int n = 0; n < 31; n++) x2[n] = c_init[n];
    for (int n = 0; n + 31 < upto; n++) x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n];
  endfunction

  typedef struct {
    logic [30:0] c_init;
    logic [18:0] offset;
    logic [1:0]  qm;
    int          re_count;
    logic [7:0]  scale;
    int          gap;
    bit          early_next;
  } block_t;

  block_t plan [BLOCKS];

  // expected outputs, one per issued group
  typedef struct {
    logic [2:0]  count;
    logic [31:0] bits;
    logic [1:0]  qm;
    logic [7:0]  scale;
    logic        block_first;
    logic        symbol_last;
  } group_t;

  group_t expected [$];
  int groups_checked = 0;

  initial begin
    for (int b = 0; b < BLOCKS; b++) begin
      plan[b].c_init = 31'($urandom);
      case (b % 7)
        0: plan[b].offset = 19'd0;
        1: plan[b].offset = 19'd2;
        2: plan[b].offset = 19'd524286;
        default: plan[b].offset = 19'($urandom) & 19'h7fffe;
      endcase
      plan[b].qm = 2'(b % 4);
      case (b % 5)
        0: plan[b].re_count = 1 + ($urandom % 7);
        1: plan[b].re_count = 3276;
        default: plan[b].re_count = 1 + ($urandom % 300);
      endcase
      plan[b].scale = 8'($urandom);
      plan[b].gap = (b % 3 == 0) ? 0 : ($urandom % 5);
      // the next descriptor comes while this block still waits, and this
      // block is a single group, so the next block finds its state in the engine
      plan[b].early_next = (b % 4 == 2) && (b + 1 < BLOCKS);
      if (plan[b].early_next) begin
        plan[b].re_count = 1 + ($urandom % 4);
      end
      if (b > 0 && plan[b - 1].early_next) begin
        plan[b].gap = 0;
      end
    end
  end

  // engine latency probe
  int latency_max = 0;
  int latency_now = 0;
  bit counting = 1'b0;

  always @(posedge clk) begin
    if (blk_valid) begin
      counting <= 1'b1;
      latency_now <= 1;
    end else if (counting) begin
      latency_now <= latency_now + 1;
      if (u_dut.deliver) begin
        counting <= 1'b0;
        if (latency_now + 1 > latency_max) latency_max <= latency_now + 1;
      end
    end
  end

  // blocks whose state came straight from the engine
  int bypassed = 0;

  always @(posedge clk) begin
    if (grp_valid && grp_block_first && !u_dut.next_valid_reg) bypassed++;
  end

  // output checker: one cycle latency
  always @(posedge clk) begin
    if (rst_n && scr_valid) begin
      group_t e;
      if (expected.size() == 0) begin
        check(1'b0, "unexpected output group");
      end else begin
        e = expected.pop_front();
        // REs past the group's count are not defined
        check(((scr_bits ^ e.bits) & ((64'd1 << (8 * e.count)) - 64'd1)) == 0, $sformatf("scrambled bits %h expected %h", scr_bits, e.bits));
        check(scr_count == e.count && scr_qm == e.qm && scr_scale == e.scale, "group fields");
        check(scr_block_first == e.block_first && scr_symbol_last == e.symbol_last, "group flags");
        groups_checked++;
      end
    end
  end

  // group source: the descriptor of block b+1 is issued at block b's first
  // group, and a block never starts sooner than LEAD cycles after its descriptor
  localparam int LEAD = 16;
  int desc_time [BLOCKS];
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic send_descriptor(input int b);
    blk_valid = 1'b1;
    blk_c_init = plan[b].c_init;
    blk_offset = plan[b].offset;
    blk_qm = plan[b].qm;
    desc_time[b] = cycle;
  endtask

  initial begin
    int qm_bits;
    int j0;
    blk_valid = 1'b0;
    blk_c_init = '0;
    blk_offset = '0;
    blk_qm = '0;
    grp_valid = 1'b0;
    grp_count = '0;
    grp_bits = '0;
    grp_qm = '0;
    grp_scale = '0;
    grp_block_first = 1'b0;
    grp_symbol_last = 1'b0;
    repeat (4) @(posedge clk);
    #100;
    rst_n = 1'b1;
    @(posedge clk);
    #100;
    send_descriptor(0);
    @(posedge clk);
    #100;
    blk_valid = 1'b0;
    for (int b = 0; b < BLOCKS; b++) begin
      while (cycle - desc_time[b] < LEAD + plan[b].gap) begin
        @(posedge clk);
        #100;
        grp_valid = 1'b0;
        blk_valid = 1'b0;
      end
      if (plan[b].early_next) begin
        send_descriptor(b + 1);
        while (cycle - desc_time[b + 1] < LEAD) begin
          @(posedge clk);
          #100;
          blk_valid = 1'b0;
        end
      end
      fill_x2(plan[b].c_init, NC + plan[b].offset + plan[b].re_count * 8 + 40);
      qm_bits = 2 * (plan[b].qm + 1);
      j0 = 0;
      while (j0 < plan[b].re_count) begin
        group_t e;
        int count;
        count = (plan[b].re_count - j0 >= 4) ? 4 : plan[b].re_count - j0;
        grp_valid = 1'b1;
        grp_count = 3'(count);
        grp_qm = plan[b].qm;
        grp_scale = plan[b].scale;
        grp_block_first = (j0 == 0);
        grp_symbol_last = (j0 + count == plan[b].re_count) && (b % 2 == 1);
        grp_bits = '0;
        for (int n = 0; n < count; n++) begin
          for (int i = 0; i < qm_bits; i++) begin
            grp_bits[8 * n + i] = 1'($urandom);
          end
        end
        e.bits = grp_bits;
        for (int n = 0; n < count; n++) begin
          for (int i = 0; i < qm_bits; i++) begin
            int m;
            m = NC + plan[b].offset + (j0 + n) * qm_bits + i;
            e.bits[8 * n + i] = grp_bits[8 * n + i] ^ x1[m] ^ x2[m];
          end
        end
        e.count = grp_count;
        e.qm = grp_qm;
        e.scale = grp_scale;
        e.block_first = grp_block_first;
        e.symbol_last = grp_symbol_last;
        expected.push_back(e);
        blk_valid = 1'b0;
        if (j0 == 0 && b + 1 < BLOCKS && !plan[b].early_next) begin
          send_descriptor(b + 1);
        end
        j0 += count;
        @(posedge clk);
        #100;
        blk_valid = 1'b0;
        // an occasional bubble inside a block
        if (($urandom % 16) == 0) begin
          grp_valid = 1'b0;
          @(posedge clk);
          #100;
        end
      end
      grp_valid = 1'b0;
    end
    repeat (4) @(posedge clk);
    check(expected.size() == 0, "every group came out");
    check(!busy, "idle at the end");
    check(bypassed > 0, "a block took its state from the engine");
    $display("gold_scrambler_tb: %0d groups, jump latency %0d cycles, %0d engine bypasses, %0d checks, %0d errors", groups_checked, latency_max, bypassed, checks, errors);
    if (errors != 0) begin
      $fatal(1, "gold_scrambler_tb FAILED");
    end
    $display("gold_scrambler_tb PASSED");
    $finish;
  end

endmodule
