diff --git a/tb/dlenc_lane_source.sv b/tb/dlenc_lane_source.sv
index 5083050..da18eb1 100644
--- a/tb/dlenc_lane_source.sv
+++ b/tb/dlenc_lane_source.sv
@@ -28,6 +28,8 @@ module dlenc_lane_source
   int section_res [MAX_FILE_SECTIONS];
   real section_cycles [MAX_FILE_SECTIONS];
   real section_longest_block [MAX_FILE_SECTIONS];
+  // A section whose last flag comes inside a code block ends with that block cut; the design drops it.
+  bit section_cut [MAX_FILE_SECTIONS];
 
   // replay state
   int beat;
@@ -35,8 +37,11 @@ module dlenc_lane_source
   bit in_section;
   int beats_accepted;
 
-  // when each logical section's header was taken
+  // when each logical section's header, its beat PACE_BEATS before the last, and its last beat were taken
+  localparam int PACE_BEATS = 32;
   real header_ns [MAX_SECTIONS];
+  real pace_from_ns [MAX_SECTIONS];
+  real last_beat_ns [MAX_SECTIONS];
 
   assign restart_section = in_section ? section + 1 : section;
   assign busy = section < section_limit;
@@ -47,6 +52,7 @@ module dlenc_lane_source
     int res;
     int ncb;
     int data_beats;
+    int cut_at;
     bit closed;
     real block_cycles;
 
@@ -76,6 +82,7 @@ module dlenc_lane_source
       section_res[section_total] = 0;
       section_cycles[section_total] = 0.0;
       section_longest_block[section_total] = 0.0;
+      section_cut[section_total] = 0;
       closed = 0;
       while (!closed) begin
         if (index >= beat_total)
@@ -85,11 +92,17 @@ module dlenc_lane_source
         if (ncb < 64 || ncb > 25344 || res == 0)
           bench_fail($sformatf("%s line %0d: header out of range (Ncb %0d, E/Qm %0d)", path, index + 1, ncb, res));
         data_beats = (ncb + 127) / 128;
+        cut_at = -1;
+        for (int i = index; i < index + data_beats && i < beat_total; i++)
+          if (beats[i][128] && cut_at < 0)
+            cut_at = i;
+        if (cut_at >= 0) begin
+          section_cut[section_total] = 1;
+          index = cut_at + 1;
+          break;
+        end
         if (index + data_beats >= beat_total)
           bench_fail($sformatf("%s line %0d: code block runs past the end of the file", path, index + 1));
-        for (int i = index; i < index + data_beats; i++)
-          if (beats[i][128])
-            bench_fail($sformatf("%s line %0d: last flag inside a code block", path, i + 1));
         closed = beats[index + data_beats][128];
 
         // input link time against mapper time of this block
@@ -134,6 +147,22 @@ module dlenc_lane_source
     return logical < MAX_SECTIONS ? header_ns[logical] : 0.0;
   endfunction
 
+  function automatic real last_beat_time(input int logical);
+    return logical < MAX_SECTIONS ? last_beat_ns[logical] : 0.0;
+  endfunction
+
+  function automatic real pace_from_time(input int logical);
+    return logical < MAX_SECTIONS ? pace_from_ns[logical] : 0.0;
+  endfunction
+
+  function automatic bit cut(input int logical);
+    return section_cut[logical % section_total];
+  endfunction
+
+  function automatic int beats_of(input int logical);
+    return section_first_beat[logical % section_total + 1] - section_first_beat[logical % section_total];
+  endfunction
+
   function automatic void next_section();
     section++;
     beat = section_first_beat[section % section_total];
@@ -161,7 +190,11 @@ module dlenc_lane_source
         beats_accepted++;
         if (!in_section && section < MAX_SECTIONS)
           header_ns[section] = $realtime;
+        if (section < MAX_SECTIONS && beat == section_first_beat[section % section_total + 1] - 1 - PACE_BEATS)
+          pace_from_ns[section] = $realtime;
         if (beats[beat][128]) begin
+          if (section < MAX_SECTIONS)
+            last_beat_ns[section] = $realtime;
           sections_sent++;
           next_section();
         end
diff --git a/tb/quince_dlenc_tb.sv b/tb/quince_dlenc_tb.sv
index 93f0d4a..311397b 100644
--- a/tb/quince_dlenc_tb.sv
+++ b/tb/quince_dlenc_tb.sv
@@ -225,6 +225,29 @@ module quince_dlenc_tb;
     endcase
   endfunction
 
+  // beats of logical section k at lane p, whether its last block was cut, when its last beat was taken and when
+  // its last 33 beats began
+  `define DLENC_TB_SECTION(P) \
+    begin \
+      beats = g_port[P].source.beats_of(k); \
+      was_cut = g_port[P].source.cut(k); \
+      taken = g_port[P].source.last_beat_time(k); \
+      from = g_port[P].source.pace_from_time(k); \
+    end
+
+  function automatic real section_end_ns(input int p, input int k, output int beats, output bit was_cut,
+                                         output real from);
+    real taken;
+
+    case (p)
+      0: `DLENC_TB_SECTION(0)
+      1: `DLENC_TB_SECTION(1)
+      2: `DLENC_TB_SECTION(2)
+      default: `DLENC_TB_SECTION(3)
+    endcase
+    return taken;
+  endfunction
+
   function automatic real last_word_ns(input int p, input int k);
     case (p)
       0: return g_port[0].sink.last_ns(k);
@@ -823,6 +846,96 @@ module quince_dlenc_tb;
     set_limits_to_case();
     wait_all_done(8000, "short_blocks partial words");
     quiet_spell(300);
+
+    // Sections cut inside a code block follow on the running design, with no ingress gaps so that each lane's
+    // pace shows. Lanes 1 and 3 start with a cut.
+    set_limits(0);
+    @(negedge clk_fh);
+    load_case("cut_sections");
+    for (int p = 0; p < 4; p++)
+      gap_percent[p] = 0;
+    set_limits_to_case();
+    wait_all_done(8000, "short_blocks cut sections");
+    quiet_spell(300);
+    check_pace_after_cuts("short_blocks cut sections");
+    check_leads_after_cuts(8, "short_blocks cut sections");
+  endtask
+
+  // Every section ends one symbol, a zero-word one included, and none may leave egress sooner than the offset after
+  // its own section's header.
+  task automatic check_leads_after_cuts(input int offset, input string what);
+    real bound;
+    real least;
+
+    bound = 2.0 * real'(offset) * core_period_ns;
+    for (int p = 0; p < 4; p++) begin
+      least = 1.0e12;
+      for (int k = 0; k < file_sections(p); k++) begin
+        if (egress_lead_ns(p, k) < bound)
+          bench_fail($sformatf("%s port %0d: symbol %0d left %.1f ns after its header, before the offset of %.1f ns",
+                               what, p, k, egress_lead_ns(p, k), bound));
+        if (egress_lead_ns(p, k) < least)
+          least = egress_lead_ns(p, k);
+      end
+      $display("port %0d: all %0d symbols left at least %.1f ns after their headers (offset %.1f ns)", p,
+               file_sections(p), least, bound);
+    end
+  endtask
+
+  // After each run of cut sections the lane must take the last 33 beats of the next section at the ingress FIFO's
+  // pace, one beat per clk_div4 cycle, within 10% and two clk_fh periods. The section's first beats may wait while
+  // the egress reader holds start_ready low and the FIFO fills, so they are not timed. Every other uncut section of
+  // 33 beats or more is held to the same bound, which shows that the bound holds without cuts.
+  task automatic check_pace_after_cuts(input string what);
+    string missing;
+
+    missing = "";
+    for (int p = 0; p < 4; p++) begin
+      int checked;
+      int others;
+      real slowest;
+      real slowest_bound;
+
+      checked = 0;
+      others = 0;
+      slowest = 0.0;
+      slowest_bound = 0.0;
+      for (int k = 0; k < file_sections(p); k++) begin
+        int beats;
+        bit previous_cut;
+        bit this_cut;
+        real start_ns;
+        real end_ns;
+        real bound;
+
+        previous_cut = 0;
+        if (k > 0)
+          void'(section_end_ns(p, k - 1, beats, previous_cut, start_ns));
+        end_ns = section_end_ns(p, k, beats, this_cut, start_ns);
+        if (this_cut || beats < 33)
+          continue;
+        if (start_ns == 0.0 || end_ns == 0.0)
+          bench_fail($sformatf("%s port %0d: section %0d was not taken whole", what, p, k));
+        bound = 32.0 * 4.0 * core_period_ns * 1.1 + 2.0 * FH_PERIOD_NS;
+        if (previous_cut)
+          checked++;
+        else
+          others++;
+        if (end_ns - start_ns > slowest) begin
+          slowest = end_ns - start_ns;
+          slowest_bound = bound;
+        end
+        if (end_ns - start_ns > bound)
+          bench_fail($sformatf("%s port %0d: section %0d%s took %.1f ns for its last 33 beats, over %.1f ns", what, p,
+                               k, previous_cut ? " after a cut" : "", end_ns - start_ns, bound));
+      end
+      $display("port %0d: %0d sections after a cut and %0d others taken at the lane's pace, the slowest in %.1f ns (bound %.1f ns)",
+               p, checked, others, slowest, slowest_bound);
+      if (checked == 0)
+        missing = {missing, $sformatf(" %0d", p)};
+    end
+    if (missing != "")
+      bench_fail($sformatf("%s: no section follows a cut on ports%s", what, missing));
   endtask
 
   // waits until every lane's ingress has refused a waiting beat for the given time
diff --git a/tb/unit/bit_selector_tb.sv b/tb/unit/bit_selector_tb.sv
index deb63b6..8663942 100644
--- a/tb/unit/bit_selector_tb.sv
+++ b/tb/unit/bit_selector_tb.sv
@@ -1,5 +1,9 @@
 // Unit testbench of bit_selector: buffer sets, writer handoff and SRAMs modelled here,
-// every RE group checked against the rate-matching walk of TS 38.212.
+// every RE group checked against the rate-matching walk of TS 38.212. In the dropped cases
+// some sections end inside a block, as for a code block cut by ing_last: the header falls
+// before the set is full (or never rises for a block cut after its header), with set_drop
+// as the writer gives it, and the writer then fills the same set again. The selector must
+// forget that block and end the section's symbol with one terminator in the block's place.
 `timescale 1ps/1ps
 /* verilator lint_off INITIALDLY */
 
@@ -18,6 +22,7 @@ module bit_selector_tb;
   logic [1:0]   set_last_in_symbol;
   logic [127:0] set_header0;
   logic [127:0] set_header1;
+  logic [1:0]   set_drop;
   logic [1:0]   set_release;
   logic [7:0]   rd_en;
   logic [63:0]  rd_addr;
@@ -30,10 +35,12 @@ module bit_selector_tb;
   logic [7:0]   grp_scale;
   logic         grp_block_first;
   logic         grp_symbol_last;
+  logic         grp_term;
   logic         blk_valid;
   logic [30:0]  blk_c_init;
   logic [18:0]  blk_offset;
   logic [1:0]   blk_qm;
+  logic         blk_cancel;
   logic         busy;
 
   bit_selector dut (
@@ -44,6 +51,7 @@ module bit_selector_tb;
     .set_last_in_symbol (set_last_in_symbol),
     .set_header0        (set_header0),
     .set_header1        (set_header1),
+    .set_drop           (set_drop),
     .set_release        (set_release),
     .rd_en              (rd_en),
     .rd_addr            (rd_addr),
@@ -56,10 +64,12 @@ module bit_selector_tb;
     .grp_scale          (grp_scale),
     .grp_block_first    (grp_block_first),
     .grp_symbol_last    (grp_symbol_last),
+    .grp_term           (grp_term),
     .blk_valid          (blk_valid),
     .blk_c_init         (blk_c_init),
     .blk_offset         (blk_offset),
     .blk_qm             (blk_qm),
+    .blk_cancel         (blk_cancel),
     .busy               (busy)
   );
 
@@ -78,6 +88,9 @@ module bit_selector_tb;
     int symbol;
     int fill_cycles;
     int gap;
+    // header falls this many cycles after it rose, with the set never full; 0 for a complete block,
+    // -1 for a block cut after its header, whose header never rises
+    int drop_cycles;
   } block_t;
 
   block_t blocks [MAX_BLOCKS];
@@ -126,8 +139,10 @@ module bit_selector_tb;
     end
   end
 
-  // writer: sets in order 0, 1, 0, 1, header first, set_full after the fill time
+  // writer: sets in order 0, 1, 0, 1, header first, set_full after the fill time; a dropped
+  // block's header falls instead and the next block takes the same set
   int     write_block;
+  int     write_set;
   int     write_state;
   int     write_timer;
   bit     set_taken [2];
@@ -135,6 +150,14 @@ module bit_selector_tb;
   longint header_cycle [MAX_BLOCKS];
   longint full_cycle [MAX_BLOCKS];
   longint release_cycle [MAX_BLOCKS];
+  // the dropped set to check, and where each drop fell against the set-up
+  int     drop_check_set = -1;
+  int     drops_before_setup;
+  int     drops_in_setup;
+  int     drops_after_setup;
+  int     header_only_drops;
+  longint drop_check_cycle;
+  int     drops_checked;
 
   task automatic load_set(int s, int b);
     for (int a = 0; a < 256; a++) begin
@@ -159,16 +182,19 @@ module bit_selector_tb;
   always @(posedge clk) begin
     if (!rst_n) begin
       header_valid <= '0;
+      set_drop <= '0;
       set_full <= '0;
       set_last_in_symbol <= '0;
       set_header0 <= '0;
       set_header1 <= '0;
       write_block = 0;
+      write_set = 0;
       write_state = 0;
       write_timer = 0;
       set_taken[0] = 1'b0;
       set_taken[1] = 1'b0;
     end else begin
+      set_drop <= '0;
       for (int s = 0; s < 2; s++) begin
         if (set_release[s]) begin
           if (!set_full[s] || !set_taken[s]) begin
@@ -185,15 +211,20 @@ module bit_selector_tb;
 
       case (write_state)
         0: begin
-          if ((write_block < block_total) && !set_taken[write_block % 2]) begin
+          if ((write_block < block_total) && !set_taken[write_set]) begin
             write_timer = blocks[write_block].gap;
             write_state = 1;
           end
         end
         1: begin
-          if (write_timer <= 1) begin
+          if (write_timer <= 1 && blocks[write_block].drop_cycles < 0) begin
+            set_drop[write_set] <= 1'b1;
+            header_only_drops++;
+            write_block++;
+            write_state = 0;
+          end else if (write_timer <= 1) begin
             int s;
-            s = write_block % 2;
+            s = write_set;
             spoil_set(s);
             if (s == 0) begin
               set_header0 <= header_of(write_block);
@@ -204,16 +235,34 @@ module bit_selector_tb;
             set_taken[s] = 1'b1;
             set_block[s] = write_block;
             header_cycle[write_block] = cycle + 1;
-            write_timer = blocks[write_block].fill_cycles;
+            write_timer = blocks[write_block].drop_cycles != 0 ? blocks[write_block].drop_cycles
+                                                                : blocks[write_block].fill_cycles;
             write_state = 2;
           end else begin
             write_timer--;
           end
         end
         default: begin
-          if (write_timer <= 1) begin
+          // set_drop comes in the cycle before the header falls
+          if (write_timer == 2 && blocks[write_block].drop_cycles != 0) begin
+            set_drop[write_set] <= 1'b1;
+          end
+          if (write_timer <= 1 && blocks[write_block].drop_cycles != 0) begin
+            if (dut.setup_done[write_set])
+              drops_after_setup++;
+            else if (dut.u_setup.state != 0 && dut.u_setup.current_set == 1'(write_set))
+              drops_in_setup++;
+            else
+              drops_before_setup++;
+            header_valid[write_set] <= 1'b0;
+            set_taken[write_set] = 1'b0;
+            drop_check_set = write_set;
+            drop_check_cycle = cycle + 4;
+            write_block++;
+            write_state = 0;
+          end else if (write_timer <= 1) begin
             int s;
-            s = write_block % 2;
+            s = write_set;
             load_set(s, write_block);
             if (spoil && write_block == 0) begin
               memory[4*s][0] = ~memory[4*s][0];
@@ -222,6 +271,7 @@ module bit_selector_tb;
             set_last_in_symbol[s] <= blocks[write_block].last_in_symbol;
             full_cycle[write_block] = cycle + 1;
             write_block++;
+            write_set = 1 - write_set;
             write_state = 0;
           end else begin
             write_timer--;
@@ -231,6 +281,34 @@ module bit_selector_tb;
     end
   end
 
+  // Four cycles after a header falls the selector holds nothing of its set: no set-up, no rows
+  // left, no start, walk or candidate in any row.
+  `define ROW_HOLDS(ROW, S) \
+    ((dut.u_row``ROW.pending_valid && dut.u_row``ROW.pending_set == 1'(S)) \
+     || (dut.u_row``ROW.walk_valid && dut.u_row``ROW.walk_set == 1'(S)) \
+     || (dut.u_row``ROW.cand_valid && dut.u_row``ROW.cand_set == 1'(S)))
+
+  function automatic bit selector_holds(int s);
+    return dut.setup_done[s] || dut.rows_left[8*s +: 8] != '0 || `ROW_HOLDS(0, s) || `ROW_HOLDS(1, s)
+           || `ROW_HOLDS(2, s) || `ROW_HOLDS(3, s) || `ROW_HOLDS(4, s) || `ROW_HOLDS(5, s) || `ROW_HOLDS(6, s)
+           || `ROW_HOLDS(7, s);
+  endfunction
+
+  always @(posedge clk) begin
+    if (rst_n && drop_check_set >= 0 && cycle == drop_check_cycle) begin
+      if (header_valid[drop_check_set]) begin
+        $display("ERROR %s: the next header came too soon to check the dropped set", case_name);
+        case_errors++;
+      end else if (selector_holds(drop_check_set)) begin
+        $display("ERROR %s: set %0d still held four cycles after its header fell", case_name, drop_check_set);
+        dump_rows();
+        case_errors++;
+      end
+      drops_checked++;
+      drop_check_set = -1;
+    end
+  end
+
   // grid_ready
   int ready_timer;
 
@@ -314,6 +392,10 @@ module bit_selector_tb;
   longint     last_set_read [2];
   int     total_res;
   longint last_progress;
+  // A dropped block's descriptor, if its set-up began, must be withdrawn by blk_cancel before any later one.
+  int     withdraw_block;
+  int     withdrawn;
+  int     terminators;
 
   always @(posedge clk) begin
     if (!rst_n) begin
@@ -373,7 +455,26 @@ module bit_selector_tb;
       end
       setup_seen = dut.setup_done;
 
+      if (blk_cancel) begin
+        if (withdraw_block < 0) begin
+          $display("ERROR %s: blk_cancel with no dropped block's descriptor to withdraw", case_name);
+          case_errors++;
+        end
+        withdraw_block = -1;
+        withdrawn++;
+      end
+
       if (blk_valid) begin
+        if (withdraw_block >= 0) begin
+          $display("ERROR %s: descriptor before dropped block %0d was withdrawn", case_name, withdraw_block);
+          case_errors++;
+          withdraw_block = -1;
+        end
+        // a dropped block may give no descriptor
+        while (descriptor_block < block_total && blocks[descriptor_block].drop_cycles != 0
+               && blk_c_init != 31'(blocks[descriptor_block].c_init)) begin
+          descriptor_block++;
+        end
         descriptor_cycle[descriptor_block] = cycle;
         if (descriptor_block >= block_total) begin
           $display("ERROR %s: descriptor beyond the last block", case_name);
@@ -386,6 +487,9 @@ module bit_selector_tb;
             $display("ERROR %s: descriptor of block %0d wrong", case_name, b);
             case_errors++;
           end
+          if (blocks[b].drop_cycles != 0) begin
+            withdraw_block = b;
+          end
           descriptor_block++;
         end
       end
@@ -394,6 +498,24 @@ module bit_selector_tb;
         $display("    %0d stall at block %0d RE %0d, rows ready %b", cycle, out_block, out_re, dut.row_ready);
       end
 
+      // a dropped block's terminator comes in its place, after every group of the blocks before it
+      if (grp_term) begin
+        last_progress = cycle;
+        if (out_block >= block_total || blocks[out_block].drop_cycles == 0 || out_re != 0) begin
+          $display("ERROR %s: terminator where block %0d RE %0d was due", case_name, out_block, out_re);
+          case_errors++;
+        end else begin
+          terminators++;
+          out_block++;
+        end
+      end
+
+      if (grp_valid && out_block < block_total && blocks[out_block].drop_cycles != 0) begin
+        $display("ERROR %s: group where the terminator of dropped block %0d was due", case_name, out_block);
+        case_errors++;
+        out_block = next_kept(out_block);
+      end
+
       if (grp_valid) begin
         last_progress = cycle;
         if (!grid_ready) begin
@@ -466,6 +588,13 @@ module bit_selector_tb;
   // cases
   int symbol_count;
 
+  function automatic int next_kept(int b);
+    while (b < block_total && blocks[b].drop_cycles != 0) begin
+      b++;
+    end
+    return b;
+  endfunction
+
   function automatic int random_range(int low, int high);
     return low + int'($urandom % 32'(high - low + 1));
   endfunction
@@ -487,6 +616,7 @@ module bit_selector_tb;
     blocks[b].symbol = symbol_count;
     blocks[b].fill_cycles = 4 * (1 + (ncb + 127) / 128);
     blocks[b].gap = gap;
+    blocks[b].drop_cycles = 0;
     block_total++;
     if (last_in_symbol) begin
       symbol_count++;
@@ -567,6 +697,25 @@ module bit_selector_tb;
     end
   endtask
 
+  // A section of `complete` blocks and then a dropped one, whose terminator ends the symbol. The
+  // dropped block's header falls 2 to 80 cycles after it rose, before, during or after its set-up,
+  // or for every fourth never rises. The next block waits long enough that the set can be checked
+  // in between.
+  task automatic add_cut_section(int complete);
+    int ncb;
+    for (int k = 0; k < complete; k++) begin
+      ncb = random_range(64, 2000);
+      add_block(ncb, random_range(0, ncb - 1), 0, 0, random_range(1, 800), random_range(0, 3), 1'b0,
+                random_range(3, 10));
+    end
+    ncb = random_range(64, 25344);
+    add_block(ncb, random_range(0, ncb - 1), 0, 0, random_range(1, 3276), random_range(0, 3), 1'b0,
+              random_range(3, 10));
+    blocks[block_total - 1].drop_cycles = dropped_total % 4 == 3 ? -1 : random_range(2, 80);
+    symbol_count++;
+    dropped_total++;
+  endtask
+
   task automatic reset_unit();
     rst_n <= 1'b0;
     repeat (4) @(posedge clk);
@@ -581,6 +730,16 @@ module bit_selector_tb;
     worst_read_block = -1;
     total_res = 0;
     case_errors = 0;
+    withdraw_block = -1;
+    withdrawn = 0;
+    terminators = 0;
+    header_only_drops = 0;
+    dropped_total = 0;
+    drops_checked = 0;
+    drops_before_setup = 0;
+    drops_in_setup = 0;
+    drops_after_setup = 0;
+    drop_check_set = -1;
     setup_seen = '0;
     last_set_read[0] = -1;
     last_set_read[1] = -1;
@@ -648,13 +807,17 @@ module bit_selector_tb;
       $display("ERROR %s: not idle at the end (busy %0d, set_full %b)", case_name, busy, set_full);
       case_errors++;
     end
-    if (descriptor_block != block_total) begin
+    if (withdraw_block >= 0) begin
+      $display("ERROR %s: descriptor of dropped block %0d never withdrawn", case_name, withdraw_block);
+      case_errors++;
+    end
+    if (next_kept(descriptor_block) != block_total) begin
       $display("ERROR %s: %0d descriptors for %0d blocks", case_name, descriptor_block, block_total);
       case_errors++;
     end
 
     for (int b = 0; b < block_total; b++) begin
-      if (release_count[b] != 1) begin
+      if (release_count[b] != (blocks[b].drop_cycles == 0)) begin
         $display("ERROR %s: block %0d released %0d times", case_name, b, release_count[b]);
         case_errors++;
       end
@@ -662,6 +825,17 @@ module bit_selector_tb;
 
     $display("CASE %s: %0d blocks, %0d symbols, %0d REs in %0d cycles, %0d errors",
              case_name, block_total, symbol_count, total_res, cycle - start, case_errors);
+    if (dropped_total != 0) begin
+      $display("  %0d dropped blocks (%0d with no header, %0d as set-up began, %0d during it, %0d after it), %0d descriptors withdrawn, %0d dropped sets checked empty, %0d terminators",
+               dropped_total, header_only_drops, drops_before_setup, drops_in_setup, drops_after_setup, withdrawn,
+               drops_checked, terminators);
+      if (drops_checked + header_only_drops != dropped_total || terminators != dropped_total || drops_in_setup == 0
+          || drops_after_setup == 0 || header_only_drops == 0) begin
+        $display("ERROR %s: every dropped set must be checked and end one symbol, and drops must come with no header, during set-up and after it",
+                 case_name);
+        case_errors++;
+      end
+    end
     $display("  worst last read to symbol's last group: %0d cycles (block %0d)",
              worst_read_latency, worst_read_block);
     if (out_block == block_total) begin
@@ -674,6 +848,10 @@ module bit_selector_tb;
       to_first = -1;
       from_full = 1000000;
       for (int b = 0; b < block_total; b++) begin
+        // dropped blocks and those right after them are left out
+        if (blocks[b].drop_cycles != 0 || (b > 0 && blocks[b - 1].drop_cycles != 0)) begin
+          continue;
+        end
         to_ready = (ready_cycle[b] - header_cycle[b] > to_ready) ? ready_cycle[b] - header_cycle[b] : to_ready;
         to_descriptor = (descriptor_cycle[b] - header_cycle[b] > to_descriptor)
                         ? descriptor_cycle[b] - header_cycle[b] : to_descriptor;
@@ -725,6 +903,7 @@ module bit_selector_tb;
   bit spoil;
   bit stall_report;
   longint header_to_done;
+  int dropped_total;
 
   initial begin
     errors = 0;
@@ -847,6 +1026,32 @@ module bit_selector_tb;
     add_block(25344, 0, 0, 0, 1600, 3, 1'b1, 8);
     run_case(0, 0);
 
+    // dropped blocks between symbols, alone and back to back
+    case_name = "dropped";
+    reset_unit();
+    ready_mode = 1;
+    while (block_total < 80) begin
+      if (random_range(0, 1) == 0) begin
+        add_cut_section(random_range(0, 2));
+        if (random_range(0, 3) == 0) begin
+          add_cut_section(0);
+        end
+      end
+      add_random_symbol(random_range(0, 1));
+    end
+    run_case(0, 0);
+
+    case_name = "dropped_open";
+    reset_unit();
+    ready_mode = 0;
+    while (block_total < 80) begin
+      if (random_range(0, 1) == 0) begin
+        add_cut_section(random_range(0, 2));
+      end
+      add_random_symbol(1);
+    end
+    run_case(0, 0);
+
     $display("SUMMARY: worst last read to last group with grid_ready high: %0d cycles", worst_open_latency);
     if (errors != 0) begin
       $display("FAIL: %0d errors", errors);
diff --git a/tb/unit/cb_writer_tb.sv b/tb/unit/cb_writer_tb.sv
index 3381691..d1d6385 100644
--- a/tb/unit/cb_writer_tb.sv
+++ b/tb/unit/cb_writer_tb.sv
@@ -1,6 +1,8 @@
 // Unit testbench for cb_writer with cb_banks: every data beat is written once,
 // in order, to the right set and address; the set flags hand the buffer to a
-// reader model and back; dist_ready stalls while both sets are full.
+// reader model and back; dist_ready stalls while both sets are full. Blocks cut
+// by dist_last after their header, after some beats and one beat short each give
+// one set_drop pulse for their set, and that set's header_valid is low after it.
 module cb_writer_tb;
 
   localparam int BLOCKS = 24;
@@ -26,6 +28,7 @@ module cb_writer_tb;
   logic [127:0] set_header0;
   logic [127:0] set_header1;
   logic [1:0]   set_release;
+  logic [1:0]   set_drop;
   logic         busy;
   logic [7:0]   rd_en;
   logic [63:0]  rd_addr;
@@ -66,6 +69,7 @@ module cb_writer_tb;
     .set_header0        (set_header0),
     .set_header1        (set_header1),
     .set_release        (set_release),
+    .set_drop           (set_drop),
     .busy               (busy)
   );
 
@@ -95,6 +99,8 @@ module cb_writer_tb;
     int           beats;
     bit           symbol_last;
     bit           dropped;
+    // data beats a dropped block sends, the last of them (or its header) with dist_last
+    int           cut;
     int           hold;
     logic [127:0] header;
   } block_t;
@@ -126,12 +132,20 @@ module cb_writer_tb;
         3: plan[b].ncb = 129;
         default: plan[b].ncb = 64 + ($urandom % 4000);
       endcase
+      if (b == 16) begin
+        plan[b].ncb = 1000;
+      end
       plan[b].beats = (plan[b].ncb + 127) / 128;
       plan[b].symbol_last = ($urandom % 3) == 0;
-      plan[b].dropped = (b == 9);
+      plan[b].dropped = (b == 9) || (b == 15) || (b == 16);
       plan[b].hold = (b == 4 || b == 13) ? 300 : ($urandom % 20);
       plan[b].header = random_beat();
       plan[b].header[28:14] = 15'(plan[b].ncb);
+      case (b)
+        15: plan[b].cut = 0;
+        16: plan[b].cut = 1 + ($urandom % (plan[b].beats - 2));
+        default: plan[b].cut = plan[b].beats - 1;
+      endcase
       beat_data[b] = new[plan[b].beats];
       for (int d = 0; d < plan[b].beats; d++) begin
         beat_data[b][d] = random_beat();
@@ -139,10 +153,11 @@ module cb_writer_tb;
     end
   end
 
-  // distributor model on clk_div4; block 9 ends its section one beat early
+  // distributor model on clk_div4; blocks 9, 15 and 16 end their sections early
   int block_sent = 0;
   int beat_sent = 0;
   logic fill_set = 1'b0;
+  logic expected_drops [$];
 
   initial begin
     dist_valid = 1'b0;
@@ -152,13 +167,17 @@ module cb_writer_tb;
     while (block_sent < BLOCKS) begin
       @(posedge clk_div4);
       if (dist_valid && dist_ready) begin
-        if (beat_sent == 0) begin
+        if (beat_sent == 0 && dist_last && plan[block_sent].dropped) begin
+          expected_drops.push_back(fill_set);
+          block_sent++;
+        end else if (beat_sent == 0) begin
           beat_sent = 1;
         end else begin
           if (!(plan[block_sent].dropped && dist_last)) begin
             expected_writes.push_back('{fill_set, 8'(beat_sent - 1), dist_data});
           end
           if (dist_last && plan[block_sent].dropped) begin
+            expected_drops.push_back(fill_set);
             beat_sent = 0;
             block_sent++;
           end else if (beat_sent == plan[block_sent].beats) begin
@@ -178,11 +197,11 @@ module cb_writer_tb;
         dist_valid = 1'b1;
         if (beat_sent == 0) begin
           dist_data = plan[block_sent].header;
-          dist_last = 1'b0;
+          dist_last = plan[block_sent].dropped && plan[block_sent].cut == 0;
         end else begin
           dist_data = beat_data[block_sent][beat_sent - 1];
           if (plan[block_sent].dropped) begin
-            dist_last = (beat_sent == plan[block_sent].beats - 1);
+            dist_last = (beat_sent == plan[block_sent].cut);
           end else begin
             dist_last = (beat_sent == plan[block_sent].beats) && plan[block_sent].symbol_last;
           end
@@ -264,6 +283,31 @@ module cb_writer_tb;
     end
   end
 
+  // one set_drop pulse for each cut block, for the set it was written to, and no header_valid after it
+  int drops_seen = 0;
+  logic [1:0] drop_before = 2'b00;
+
+  always @(posedge clk_core_gated) begin
+    if (rst_n) begin
+      for (int s = 0; s < 2; s++) begin
+        if (drop_before[s]) begin
+          check(!header_valid[s], "header_valid low after set_drop");
+        end
+      end
+      check(set_drop != 2'b11, "set_drop for one set at a time");
+      check((set_drop & drop_before) == 2'b00, "set_drop lasts one cycle");
+      if (set_drop != 2'b00) begin
+        drops_seen++;
+        if (expected_drops.size() == 0) begin
+          check(1'b0, "set_drop with no cut block");
+        end else begin
+          check(set_drop[expected_drops.pop_front()], "set_drop for the cut block's set");
+        end
+      end
+      drop_before = set_drop;
+    end
+  end
+
   // a set whose header was taken is never full at the same time as being filled
   always @(posedge clk_core_gated) begin
     if (rst_n) begin
@@ -289,7 +333,9 @@ module cb_writer_tb;
     check(expected_writes.size() == 0, "every accepted data beat written");
     check(stall_cycles > 0, "dist_ready stalled while both sets were full");
     check(!busy, "writer idle at the end");
-    $display("cb_writer_tb: %0d writes, %0d stall cycles, %0d checks, %0d errors", writes_seen, stall_cycles, checks, errors);
+    check(drops_seen == 3 && expected_drops.size() == 0, "one set_drop for each of the three cut blocks");
+    $display("cb_writer_tb: %0d writes, %0d stall cycles, %0d set_drop pulses, %0d checks, %0d errors", writes_seen,
+             stall_cycles, drops_seen, checks, errors);
     if (errors != 0) begin
       $fatal(1, "cb_writer_tb FAILED");
     end
diff --git a/tb/unit/dlenc_channel_drop_tb.sv b/tb/unit/dlenc_channel_drop_tb.sv
index e8394ee..7bcab86 100644
--- a/tb/unit/dlenc_channel_drop_tb.sv
+++ b/tb/unit/dlenc_channel_drop_tb.sv
@@ -1,7 +1,11 @@
 `timescale 1ns/1ps
 // Directed bench of dlenc_channel: sections that end inside a code block.
 // Two partitions get the same random sections, one with the truncated sections
-// and one without them, and the link words of both must match in order.
+// and one without them. Every truncated section here holds only its cut block,
+// so it must end one symbol of one zero word (grid_first and grid_last both
+// set). The truncating partition's words must be the clean partition's words
+// with exactly those zero words in the places of their sections, and nothing
+// else differs, flags included.
 module dlenc_channel_drop_tb;
 
   localparam int RUN = 0;
@@ -30,6 +34,8 @@ module dlenc_channel_drop_tb;
   int ncb = 256;
   int stall_percent = 50;
   int drops = 0;
+  // truncated sections after each complete one, in the clean stream's order
+  int cut_after [$];
 
   function automatic logic [127:0] header(int set);
     logic [127:0] beat;
@@ -65,9 +71,11 @@ module dlenc_channel_drop_tb;
       gap = $urandom_range(0, 3) * $urandom_range(0, 12);
       if (drop) begin
         drops++;
+        cut_after[cut_after.size() - 1]++;
         push(RUN, 1'b1, header(fill_set), 1'b0);
         push(RUN, 1'b1, {4{32'hA5A5A5A5}}, 1'b1);
       end else begin
+        cut_after.push_back(0);
         for (int b = 0; b < blocks; b++) begin
           int beats;
           beats = (ncb + 127) / 128;
@@ -97,11 +105,11 @@ module dlenc_channel_drop_tb;
   logic         grid_ready [2];
   logic         sent_all [2];
   logic [255:0] words [2][$];
-  logic [255:0] last_words [2][$];
+  logic [1:0]   flag_words [2][$];
 
   for (genvar w = 0; w < 2; w++) begin : g_part
-    /* verilator lint_off UNUSEDSIGNAL */
     logic       grid_first;
+    /* verilator lint_off UNUSEDSIGNAL */
     logic       chan_idle;
     logic [7:0] scan_out;
     /* verilator lint_on UNUSEDSIGNAL */
@@ -153,7 +161,7 @@ module dlenc_channel_drop_tb;
       grid_ready[w] <= ($urandom_range(0, 99) >= stall_percent);
       if (grid_valid[w]) begin
         words[w].push_back(grid_data[w]);
-        last_words[w].push_back({255'd0, grid_last[w]});
+        flag_words[w].push_back({grid_first, grid_last[w]});
       end
     end
   end
@@ -169,6 +177,28 @@ module dlenc_channel_drop_tb;
     end
   end
 
+  // the clean words with one zero symbol after each complete section for every truncated section that followed it
+  logic [255:0] expected [$];
+  logic [1:0]   expected_flags [$];
+
+  task automatic expect_run_words();
+    int section;
+    section = 0;
+    for (int i = 0; i < words[CLEAN].size(); i++) begin
+      expected.push_back(words[CLEAN][i]);
+      expected_flags.push_back(flag_words[CLEAN][i]);
+      if (flag_words[CLEAN][i][0]) begin
+        if (section < cut_after.size()) begin
+          repeat (cut_after[section]) begin
+            expected.push_back('0);
+            expected_flags.push_back(2'b11);
+          end
+        end
+        section++;
+      end
+    end
+  endtask
+
   initial begin
     int errors;
     void'($value$plusargs("seed=%d", seed));
@@ -199,21 +229,23 @@ module dlenc_channel_drop_tb;
                sent_all[RUN] ? "clean" : "truncating");
       errors++;
     end
-    if (words[RUN].size() != words[CLEAN].size()) begin
-      $display("ERROR: %0d link words with truncated sections, %0d without",
-               words[RUN].size(), words[CLEAN].size());
+    expect_run_words();
+    if (words[RUN].size() != expected.size()) begin
+      $display("ERROR: %0d link words with truncated sections, %0d expected (%0d without them and %0d zero symbols)",
+               words[RUN].size(), expected.size(), words[CLEAN].size(), drops);
       errors++;
     end
-    for (int i = 0; i < words[RUN].size() && i < words[CLEAN].size(); i++) begin
-      if (words[RUN][i] != words[CLEAN][i] || last_words[RUN][i] != last_words[CLEAN][i]) begin
+    for (int i = 0; i < words[RUN].size() && i < expected.size(); i++) begin
+      if (words[RUN][i] !== expected[i] || flag_words[RUN][i] !== expected_flags[i]) begin
         if (errors < 10) begin
-          $display("ERROR: link word %0d differs", i);
+          $display("ERROR: link word %0d differs (first and last %02b, expected %02b)", i, flag_words[RUN][i],
+                   expected_flags[i]);
         end
         errors++;
       end
     end
-    $display("seed %0d: %0d truncated sections, %0d link words, pending_valid_reg rose %0d times",
-             seed, drops, words[CLEAN].size(), pending_rises);
+    $display("seed %0d: %0d truncated sections, %0d link words with them and %0d without, pending_valid_reg rose %0d times",
+             seed, drops, words[RUN].size(), words[CLEAN].size(), pending_rises);
     if (errors != 0) begin
       $error("%0d errors", errors);
       $display("BENCH FAIL");
diff --git a/tb/unit/gold_scrambler_tb.sv b/tb/unit/gold_scrambler_tb.sv
index 03b1aa3..a79c45b 100644
--- a/tb/unit/gold_scrambler_tb.sv
+++ b/tb/unit/gold_scrambler_tb.sv
@@ -1,9 +1,12 @@
 // Unit testbench for gold_scrambler against a bit-serial model of the Gold
 // sequence, over several offsets, every Qm, short final groups and blocks
-// whose descriptor arrives while the previous block streams.
+// whose descriptor arrives while the previous block streams. Then descriptors
+// of dropped blocks are withdrawn by blk_cancel wherever they sit, and the
+// blocks around them must still scramble right.
 module gold_scrambler_tb;
 
   localparam int BLOCKS = 28;
+  localparam int WITHDRAWN = 30;
   localparam int NC = 1600;
   localparam int MAX_N = NC + 524286 + 3300 * 8 + 64;
 
@@ -13,6 +16,7 @@ module gold_scrambler_tb;
   logic [30:0] blk_c_init;
   logic [18:0] blk_offset;
   logic [1:0]  blk_qm;
+  logic        blk_cancel;
   logic        grp_valid;
   logic [2:0]  grp_count;
   logic [31:0] grp_bits;
@@ -72,7 +76,7 @@ module gold_scrambler_tb;
     bit          burst_next;
   } block_t;
 
-  block_t plan [BLOCKS];
+  block_t plan [BLOCKS + WITHDRAWN];
 
   // expected outputs, one per issued group
   typedef struct {
@@ -120,6 +124,16 @@ module gold_scrambler_tb;
         plan[b].gap = 13;
       end
     end
+    for (int b = BLOCKS; b < BLOCKS + WITHDRAWN; b++) begin
+      plan[b].c_init = 31'($urandom);
+      plan[b].offset = 19'($urandom) & 19'h7fffe;
+      plan[b].qm = 2'(b % 4);
+      plan[b].re_count = 60 + ($urandom % 200);
+      plan[b].scale = 8'($urandom);
+      plan[b].gap = 0;
+      plan[b].early_next = 1'b0;
+      plan[b].burst_next = 1'b0;
+    end
   end
 
   // jump latency: descriptor to state in the next-state register, for
@@ -173,7 +187,7 @@ module gold_scrambler_tb;
   // group source: the descriptor of block b+1 is issued at block b's first
   // group, and a block never starts sooner than LEAD cycles after its descriptor
   localparam int LEAD = 16;
-  int desc_time [BLOCKS];
+  int desc_time [BLOCKS + WITHDRAWN];
   int cycle = 0;
 
   always @(posedge clk) cycle <= cycle + 1;
@@ -193,20 +207,147 @@ module gold_scrambler_tb;
     end
   endtask
 
+  // A dropped block's descriptor and its withdrawal can also be due at a set cycle, while a block streams. The
+  // withdrawal is counted by where the latest descriptor sits: the queue, the engine or the next-state register.
+  int drop_due = -1;
+  int cancel_due = -1;
+  int withdrawn_in [3] = '{0, 0, 0};
+
+  task automatic send_dropped();
+    blk_valid = 1'b1;
+    blk_c_init = 31'($urandom);
+    blk_offset = 19'($urandom) & 19'h7fffe;
+    blk_qm = 2'($urandom);
+  endtask
+
+  task automatic send_cancel();
+    blk_cancel = 1'b1;
+    if (u_dut.pending_valid_reg)
+      withdrawn_in[0]++;
+    else if (u_dut.engine_state_reg != 0)
+      withdrawn_in[1]++;
+    else if (u_dut.next_valid_reg)
+      withdrawn_in[2]++;
+    else
+      check(1'b0, "blk_cancel with no descriptor to withdraw");
+  endtask
+
   task automatic next_cycle();
     @(posedge clk);
     #100;
     blk_valid = 1'b0;
+    blk_cancel = 1'b0;
     if (burst_due >= 0 && cycle >= burst_due) begin
       burst_due = -1;
       send_descriptor(burst_block);
     end
+    if (drop_due >= 0 && cycle >= drop_due) begin
+      drop_due = -1;
+      send_dropped();
+    end
+    if (cancel_due >= 0 && cycle >= cancel_due) begin
+      cancel_due = -1;
+      send_cancel();
+    end
   endtask
 
-  initial begin
+  task automatic wait_cycles(input int count);
+    repeat (count) next_cycle();
+  endtask
+
+  // the groups of block b, with their expected outputs; the descriptor of block b+1 goes out at the first group
+  // where the main run's plan says so
+  task automatic stream_block(input int b);
     int qm_bits;
     int j0;
+    fill_x2(plan[b].c_init, NC + plan[b].offset + plan[b].re_count * 8 + 40);
+    qm_bits = 2 * (plan[b].qm + 1);
+    j0 = 0;
+    while (j0 < plan[b].re_count) begin
+      group_t e;
+      int count;
+      count = (plan[b].re_count - j0 >= 4) ? 4 : plan[b].re_count - j0;
+      grp_valid = 1'b1;
+      grp_count = 3'(count);
+      grp_qm = plan[b].qm;
+      grp_scale = plan[b].scale;
+      grp_block_first = (j0 == 0);
+      grp_symbol_last = (j0 + count == plan[b].re_count) && (b % 2 == 1);
+      grp_bits = '0;
+      for (int n = 0; n < count; n++) begin
+        for (int i = 0; i < qm_bits; i++) begin
+          grp_bits[8 * n + i] = 1'($urandom);
+        end
+      end
+      e.bits = grp_bits;
+      for (int n = 0; n < count; n++) begin
+        for (int i = 0; i < qm_bits; i++) begin
+          int m;
+          m = NC + plan[b].offset + (j0 + n) * qm_bits + i;
+          e.bits[8 * n + i] = grp_bits[8 * n + i] ^ x1[m] ^ x2[m];
+        end
+      end
+      e.count = grp_count;
+      e.qm = grp_qm;
+      e.scale = grp_scale;
+      e.block_first = grp_block_first;
+      e.symbol_last = grp_symbol_last;
+      expected.push_back(e);
+      if (j0 == 0 && b + 1 < BLOCKS && !plan[b].early_next && !plan[b].burst_next) begin
+        send_descriptor(b + 1);
+      end
+      j0 += count;
+      next_cycle();
+      // an occasional bubble inside a block
+      if (($urandom % 16) == 0) begin
+        grp_valid = 1'b0;
+        next_cycle();
+      end
+    end
+    grp_valid = 1'b0;
+  endtask
+
+  // Step s of the withdrawals streams block BLOCKS + s. The dropped descriptor comes alone, right behind that
+  // block's own descriptor, or while an earlier block streams, and is withdrawn 1 to 28 cycles later, so it is
+  // caught in every engine state, in the queue and in the next-state register.
+  task automatic withdraw_step(input int s);
+    int b;
+    int delay;
+    b = BLOCKS + s;
+    delay = 1 + 3 * (s / 3);
+    case (s % 3)
+      0: begin
+        send_dropped();
+        wait_cycles(delay);
+        send_cancel();
+        next_cycle();
+        send_descriptor(b);
+      end
+      1: begin
+        send_descriptor(b);
+        wait_cycles(2);
+        send_dropped();
+        wait_cycles(delay);
+        send_cancel();
+      end
+      default: begin
+        send_descriptor(b);
+        wait_cycles(LEAD);
+        drop_due = cycle + 2;
+        cancel_due = cycle + 2 + delay;
+      end
+    endcase
+    while (cycle - desc_time[b] < LEAD)
+      next_cycle();
+    stream_block(b);
+    while (drop_due >= 0 || cancel_due >= 0)
+      next_cycle();
+    wait_cycles(2);
+  endtask
+
+  initial begin
     blk_valid = 1'b0;
+    blk_cancel = 1'b0;
     blk_c_init = '0;
     blk_offset = '0;
     blk_qm = '0;
@@ -236,57 +377,20 @@ module gold_scrambler_tb;
           next_cycle();
         end
       end
-      fill_x2(plan[b].c_init, NC + plan[b].offset + plan[b].re_count * 8 + 40);
-      qm_bits = 2 * (plan[b].qm + 1);
-      j0 = 0;
-      while (j0 < plan[b].re_count) begin
-        group_t e;
-        int count;
-        count = (plan[b].re_count - j0 >= 4) ? 4 : plan[b].re_count - j0;
-        grp_valid = 1'b1;
-        grp_count = 3'(count);
-        grp_qm = plan[b].qm;
-        grp_scale = plan[b].scale;
-        grp_block_first = (j0 == 0);
-        grp_symbol_last = (j0 + count == plan[b].re_count) && (b % 2 == 1);
-        grp_bits = '0;
-        for (int n = 0; n < count; n++) begin
-          for (int i = 0; i < qm_bits; i++) begin
-            grp_bits[8 * n + i] = 1'($urandom);
-          end
-        end
-        e.bits = grp_bits;
-        for (int n = 0; n < count; n++) begin
-          for (int i = 0; i < qm_bits; i++) begin
-            int m;
-            m = NC + plan[b].offset + (j0 + n) * qm_bits + i;
-            e.bits[8 * n + i] = grp_bits[8 * n + i] ^ x1[m] ^ x2[m];
-          end
-        end
-        e.count = grp_count;
-        e.qm = grp_qm;
-        e.scale = grp_scale;
-        e.block_first = grp_block_first;
-        e.symbol_last = grp_symbol_last;
-        expected.push_back(e);
-        if (j0 == 0 && b + 1 < BLOCKS && !plan[b].early_next && !plan[b].burst_next) begin
-          send_descriptor(b + 1);
-        end
-        j0 += count;
-        next_cycle();
-        // an occasional bubble inside a block
-        if (($urandom % 16) == 0) begin
-          grp_valid = 1'b0;
-          next_cycle();
-        end
-      end
-      grp_valid = 1'b0;
+      stream_block(b);
     end
+    wait_cycles(4);
+    for (int s = 0; s < WITHDRAWN; s++)
+      withdraw_step(s);
     repeat (4) @(posedge clk);
     check(expected.size() == 0, "every group came out");
     check(!busy, "idle at the end");
     check(bypassed > 0, "a block took its state from the engine");
     check(queued > 0, "a descriptor waited for the engine");
+    check(withdrawn_in[0] > 0 && withdrawn_in[1] > 0 && withdrawn_in[2] > 0,
+          "a descriptor was withdrawn from the queue, the engine and the next-state register");
+    $display("gold_scrambler_tb: withdrawn %0d times from the queue, %0d from the engine, %0d from the next-state register",
+             withdrawn_in[0], withdrawn_in[1], withdrawn_in[2]);
     $display("gold_scrambler_tb: %0d groups, jump latency %0d cycles, %0d engine bypasses, %0d queued descriptors, %0d checks, %0d errors", groups_checked, latency_min, bypassed, queued, checks, errors);
     if (errors != 0) begin
       $fatal(1, "gold_scrambler_tb FAILED");
