Release 1.2 ECO on the partition: a code block dropped by ing_last is withdrawn
from set-up, the rows, the group plan and the scrambler, and its section still
ends exactly one symbol on the link through a terminator group (review row D6).
symbol_latency counts from each symbol's last bank read (D11). Apply with patch -p1.

diff --git a/rtl/bit_selector.sv b/rtl/bit_selector.sv
--- a/rtl/bit_selector.sv
+++ b/rtl/bit_selector.sv
@@ -14,6 +14,8 @@
   input  logic [1:0]   set_last_in_symbol,
   input  logic [127:0] set_header0,
   input  logic [127:0] set_header1,
+  // sets whose block the section's end cut; the unit bench leaves it open
+  input  logic [1:0]   set_drop = 2'b00,
   output logic [1:0]   set_release,
 
   // SRAM reads
@@ -30,12 +32,14 @@
   output logic [7:0]   grp_scale,
   output logic         grp_block_first,
   output logic         grp_symbol_last,
+  output logic         grp_term,
 
   // block descriptor
   output logic         blk_valid,
   output logic [30:0]  blk_c_init,
   output logic [18:0]  blk_offset,
   output logic [1:0]   blk_qm,
+  output logic         blk_cancel,
 
   output logic         busy
 );
@@ -66,6 +70,7 @@
     .blk_c_init     (blk_c_init),
     .blk_offset     (blk_offset),
     .blk_qm         (blk_qm),
+    .blk_cancel     (blk_cancel),
     .busy           (setup_busy)
   );
 
@@ -135,6 +140,7 @@
     .set_count        (set_count),
     .set_walk         (set_walk),
     .set_full         (set_full),
+    .set_header_valid (header_valid),
     .set_just_in_time (just_in_time[1:0]),
     .set_others_done  (others_done),
     .set_to_last      (set_to_last),
@@ -164,6 +170,7 @@
     .set_count        (set_count),
     .set_walk         (set_walk),
     .set_full         (set_full),
+    .set_header_valid (header_valid),
     .set_just_in_time (just_in_time[3:2]),
     .set_others_done  (others_done),
     .set_to_last      (set_to_last),
@@ -193,6 +200,7 @@
     .set_count        (set_count),
     .set_walk         (set_walk),
     .set_full         (set_full),
+    .set_header_valid (header_valid),
     .set_just_in_time (just_in_time[5:4]),
     .set_others_done  (others_done),
     .set_to_last      (set_to_last),
@@ -222,6 +230,7 @@
     .set_count        (set_count),
     .set_walk         (set_walk),
     .set_full         (set_full),
+    .set_header_valid (header_valid),
     .set_just_in_time (just_in_time[7:6]),
     .set_others_done  (others_done),
     .set_to_last      (set_to_last),
@@ -251,6 +260,7 @@
     .set_count        (set_count),
     .set_walk         (set_walk),
     .set_full         (set_full),
+    .set_header_valid (header_valid),
     .set_just_in_time (just_in_time[9:8]),
     .set_others_done  (others_done),
     .set_to_last      (set_to_last),
@@ -280,6 +290,7 @@
     .set_count        (set_count),
     .set_walk         (set_walk),
     .set_full         (set_full),
+    .set_header_valid (header_valid),
     .set_just_in_time (just_in_time[11:10]),
     .set_others_done  (others_done),
     .set_to_last      (set_to_last),
@@ -309,6 +320,7 @@
     .set_count        (set_count),
     .set_walk         (set_walk),
     .set_full         (set_full),
+    .set_header_valid (header_valid),
     .set_just_in_time (just_in_time[13:12]),
     .set_others_done  (others_done),
     .set_to_last      (set_to_last),
@@ -338,6 +350,7 @@
     .set_count        (set_count),
     .set_walk         (set_walk),
     .set_full         (set_full),
+    .set_header_valid (header_valid),
     .set_just_in_time (just_in_time[15:14]),
     .set_others_done  (others_done),
     .set_to_last      (set_to_last),
@@ -394,6 +407,7 @@
   logic [7:0]   out_scale;
   logic         out_symbol_last;
   logic [1:0]   out_seen;
+  logic [2:0]   term_owed [2];
 
   // next block's group plan
   logic         load_set;
@@ -407,12 +421,17 @@
   assign load_count = load_set ? set_count[23:12] : set_count[11:0];
   assign load_groups = 10'((load_count + 12'd3) >> 2);
   assign load_tail = (load_count[1:0] == 2'b00) ? 3'd4 : {1'b0, load_count[1:0]};
-  assign load_ready = setup_done[load_set] && !out_seen[load_set];
+  assign load_ready = setup_done[load_set] && !out_seen[load_set] && (term_owed[load_set] == '0);
 
   assign out_last = group_flowing ? (out_count == 10'd2) : (out_count == 10'd1);
   assign need = out_last ? out_tail : 3'd4;
   assign grp_valid = out_live && grid_ready && ((row_ready | ~out_active) == 8'hff);
   assign load = load_ready && (!out_live || (grp_valid && out_last));
+
+  // A section cut inside a block still ends a symbol. Its terminator, a group
+  // of no REs with the symbol's last flag, leaves once the block before the cut
+  // is done, and the next block of the cut set waits for it.
+  assign grp_term = grid_ready && !out_live && (term_owed[out_set] != '0);
   assign row_consume = out_active & {8{grp_valid}};
 
   always_ff @(posedge clk) begin
@@ -427,6 +446,7 @@
       out_scale <= '0;
       out_symbol_last <= 1'b0;
       out_seen <= '0;
+      term_owed <= '{default: '0};
       group_index <= '0;
       group_flowing <= 1'b0;
       set_to_last <= '0;
@@ -451,6 +471,9 @@
         if (grp_valid && out_last) begin
           out_live <= 1'b0;
           out_set <= !out_set;
+        end else if (out_first && !header_valid[out_set]) begin
+          // plan of a dropped block, before any of its groups
+          out_live <= 1'b0;
         end
         if (group_flowing) begin
           out_count <= out_count - 10'd1;
@@ -469,6 +492,10 @@
       end
 
       for (int s = 0; s < 2; s++) begin
+        term_owed[s] <= term_owed[s] + 3'(set_drop[s]) - 3'(grp_term && (out_set == 1'(s)));
+      end
+
+      for (int s = 0; s < 2; s++) begin
         if (set_release[s]) begin
           out_seen[s] <= 1'b0;
         end else if (grp_valid && out_first && (out_set == 1'(s))) begin
@@ -510,7 +537,9 @@
     end else begin
       for (int s = 0; s < 2; s++) begin
         for (int i = 0; i < 8; i++) begin
-          if (start_valid[i] && (start_data[16] == 1'(s))) begin
+          if (!header_valid[s]) begin
+            rows_left[8*s + i] <= 1'b0;
+          end else if (start_valid[i] && (start_data[16] == 1'(s))) begin
             rows_left[8*s + i] <= 1'b1;
           end else if (row_done_valid[i] && (row_done_set[i] == 1'(s))) begin
             rows_left[8*s + i] <= 1'b0;
@@ -519,8 +548,17 @@
       end
       set_release <= release_due;
       busy <= setup_busy || (setup_done != '0) || (header_valid != '0) || out_live
-              || (row_busy != '0) || arbiter_busy;
+              || (term_owed[0] != '0) || (term_owed[1] != '0) || (row_busy != '0) || arbiter_busy;
     end
   end
 
+`ifndef SYNTHESIS
+  // Seven terminators per set cover the four sections that the top lets a port have outstanding.
+  // The check waits for a few cycles of reset, because the state before it is arbitrary.
+  terminator_overflow: assert property (@(posedge clk) disable iff (!rst_n)
+                                        $past(rst_n, 8) |-> !(set_drop[0] && (term_owed[0] == 3'd7))
+                                                            && !(set_drop[1] && (term_owed[1] == 3'd7)))
+    else $error("more than seven section ends owed to one set");
+`endif
+
 endmodule
diff --git a/rtl/cb_writer.sv b/rtl/cb_writer.sv
--- a/rtl/cb_writer.sv
+++ b/rtl/cb_writer.sv
@@ -22,6 +22,7 @@
   output logic [127:0] set_header0,
   output logic [127:0] set_header1,
   input  logic [1:0]   set_release,
+  output logic [1:0]   set_drop,
   output logic         busy
 );
 
@@ -98,8 +99,9 @@
       stage_kind_reg <= EVENT_DATA;
     end else if (accept) begin
       if (!in_block_reg) begin
-        event_toggle_reg <= event_toggle_reg ^ !dist_last;
-        stage_kind_reg <= EVENT_HEADER;
+        // a header with the last flag is a block cut before its data
+        event_toggle_reg <= !event_toggle_reg;
+        stage_kind_reg <= dist_last ? EVENT_DROP : EVENT_HEADER;
       end else begin
         event_toggle_reg <= !event_toggle_reg;
         if (last_beat) begin
@@ -213,6 +215,10 @@
     end
   end
 
+  // the edge where a dropped block's header_valid falls
+  assign set_drop[0] = event_new && (stage_kind_reg == EVENT_DROP) && !stage_set_reg;
+  assign set_drop[1] = event_new && (stage_kind_reg == EVENT_DROP) && stage_set_reg;
+
   assign wr_en = wr_en_reg;
   assign header_valid = header_valid_reg;
   assign set_full = set_full_reg;
diff --git a/rtl/dlenc_channel.sv b/rtl/dlenc_channel.sv
--- a/rtl/dlenc_channel.sv
+++ b/rtl/dlenc_channel.sv
@@ -108,6 +108,7 @@
   logic [127:0] set_header0;
   logic [127:0] set_header1;
   logic [1:0]   set_release;
+  logic [1:0]   set_drop;
   logic [7:0]   rd_en;
   logic [63:0]  rd_addr;
   logic [255:0] rd_data;
@@ -132,6 +133,7 @@
     .set_header0        (set_header0),
     .set_header1        (set_header1),
     .set_release        (set_release),
+    .set_drop           (set_drop),
     .busy               (writer_busy)
   );
 
@@ -155,10 +157,12 @@
   logic [7:0]  grp_scale;
   logic        grp_block_first;
   logic        grp_symbol_last;
+  logic        grp_term;
   logic        blk_valid;
   logic [30:0] blk_c_init;
   logic [18:0] blk_offset;
   logic [1:0]  blk_qm;
+  logic        blk_cancel;
   logic        selector_busy;
   logic        packer_room;
 
@@ -172,6 +176,7 @@
     .set_last_in_symbol (set_last_in_symbol),
     .set_header0        (set_header0),
     .set_header1        (set_header1),
+    .set_drop           (set_drop),
     .set_release        (set_release),
     .rd_en              (rd_en),
     .rd_addr            (rd_addr),
@@ -184,10 +189,12 @@
     .grp_scale          (grp_scale),
     .grp_block_first    (grp_block_first),
     .grp_symbol_last    (grp_symbol_last),
+    .grp_term           (grp_term),
     .blk_valid          (blk_valid),
     .blk_c_init         (blk_c_init),
     .blk_offset         (blk_offset),
     .blk_qm             (blk_qm),
+    .blk_cancel         (blk_cancel),
     .busy               (selector_busy)
   );
 
@@ -208,6 +215,7 @@
     .blk_c_init      (blk_c_init),
     .blk_offset      (blk_offset),
     .blk_qm          (blk_qm),
+    .blk_cancel      (blk_cancel),
     .grp_valid       (grp_valid),
     .grp_count       (grp_count),
     .grp_bits        (grp_bits),
@@ -215,6 +223,7 @@
     .grp_scale       (grp_scale),
     .grp_block_first (grp_block_first),
     .grp_symbol_last (grp_symbol_last),
+    .grp_term        (grp_term),
     .scr_valid       (scr_valid),
     .scr_count       (scr_count),
     .scr_bits        (scr_bits),
@@ -289,38 +298,74 @@
 
 `ifndef SYNTHESIS
   // Checks of the set handoff and the symbol latency
-  // The selector's just-in-time word (the final word of row Qm-1 of a symbol's last block) is the symbol's final
-  // bank read, and its grant loads the SRAM address register at the end of its cycle. From that edge the symbol's
-  // last RE must be in the mapper register within 16 core cycles, counted as in the specification's latency budget,
-  // unless the selector is held in between. A later read by another row would only shorten the true latency.
+  // A symbol's latency runs from its last bank read, whose grant loads the SRAM address register at the end of its
+  // cycle, to the clk_div2 edge that loads its last RE into the mapper register. Cycles where the selector is held
+  // (grid_ready or the packer's room low) are taken off, from the read's own cycle on, and at most 16 may remain.
+  // Every read counts for the symbol of its set's block: a set takes the number of the symbol being written when it
+  // turns full, and the number moves on after a set marked last in symbol or a block cut by the section's end.
+  // A symbol that ends on a cut is not checked. Its last complete block was read as a middle block, with no
+  // just-in-time read, and a lone cut has no read at all, so its end is timed by the cut. Sections of a lone cut
+  // block can pile up behind a long block, so four bits number the symbols in flight.
+  logic [1:0]  full_seen;
+  logic [3:0]  symbol_written;
+  logic [3:0]  symbol_ended;
+  logic [3:0]  set_symbol [2];
+  logic [15:0] symbol_cut;
+  int          since_read [16];
+  logic        selector_held;
+  logic        symbol_loaded;
+
+  assign selector_held = !(grid_ready_reg && packer_room);
+  // the core edge after a clk_div2 edge that loaded a symbol's last word
+  assign symbol_loaded = div_phase_reg && grid_valid && grid_last;
+
+  always_ff @(posedge clk_core_gated) begin
+    if (!core_rst_n_gated_reg) begin
+      full_seen <= '0;
+      symbol_written <= '0;
+      symbol_ended <= '0;
+      symbol_cut <= '0;
+      since_read <= '{default: 0};
+    end else begin
+      logic [3:0] written;
+      written = symbol_written;
+      full_seen <= set_full;
+      for (int s = 0; s < 2; s++) begin
+        if (set_full[s] && !full_seen[s]) begin
+          set_symbol[s] <= written;
+          written = written + 4'(set_last_in_symbol[s]);
+        end
+      end
+      for (int t = 0; t < 16; t++) begin
+        logic read;
+        read = 1'b0;
+        for (int i = 0; i < 8; i++) begin
+          read |= u_selector.row_grant[i] && (set_symbol[u_selector.row_req_sram[3*i + 2]] == 4'(t));
+        end
+        if (read) begin
+          since_read[t] <= selector_held ? -1 : 0;
+        end else if (!selector_held) begin
+          since_read[t] <= since_read[t] + 1;
+        end
+      end
+      if (symbol_loaded) begin
+        symbol_ended <= symbol_ended + 4'd1;
+        symbol_cut[symbol_ended] <= 1'b0;
+      end
+      if (set_drop != '0) begin
+        symbol_cut[written] <= 1'b1;
+        written = written + 4'd1;
+      end
+      symbol_written <= written;
+    end
+  end
+
   // Each check also waits for a few cycles of the logic reset, because the state before the first reset is arbitrary.
-  /* verilator lint_off TICKCOUNT */
-  property final_read_latency(logic final_grant, logic ended);
-    @(posedge clk_core_gated) disable iff (!core_rst_n_gated_reg)
-      $past(final_grant && core_rst_n_gated_reg, 17) |-> ended
-                   || $past(ended, 1)
-                   || $past(ended, 2)
-                   || $past(ended, 3)
-                   || $past(ended, 4)
-                   || $past(ended, 5)
-                   || $past(ended, 6)
-                   || $past(ended, 7)
-                   || $past(ended, 8)
-                   || $past(ended, 9)
-                   || $past(ended, 10)
-                   || $past(ended, 11)
-                   || $past(ended, 12)
-                   || $past(ended, 13)
-                   || $past(ended, 14)
-                   || $past(ended, 15)
-                   || $past(ended, 16);
-  endproperty
-  /* verilator lint_on TICKCOUNT */
-
-  symbol_latency: assert property (final_read_latency(
-      (u_selector.row_grant & u_selector.row_req_urgent) != '0,
-      (grid_valid && grid_last) || !(grid_ready_reg && packer_room)))
-    else $error("symbol's last RE reached the link more than 16 core cycles after its final bank read");
+  symbol_latency: assert property (@(posedge clk_core_gated) disable iff (!core_rst_n_gated_reg)
+                                   $past(core_rst_n_gated_reg, 8) && symbol_loaded && !symbol_cut[symbol_ended]
+                                   |-> since_read[symbol_ended] <= 16)
+    else $error("symbol's last RE reached the link %0d core cycles after its last bank read, holds taken off",
+                since_read[symbol_ended]);
 
   // A read of a set that the writer owns would reach the write port (early release).
   read_owned_set: assert property (@(posedge clk_core_gated) disable iff (!core_rst_n_gated_reg)
diff --git a/rtl/gold_scrambler.sv b/rtl/gold_scrambler.sv
--- a/rtl/gold_scrambler.sv
+++ b/rtl/gold_scrambler.sv
@@ -14,6 +14,8 @@
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [1:0]  blk_qm,
   /* verilator lint_on UNUSEDSIGNAL */
+  // withdraws the latest descriptor, whose block was dropped; the unit bench leaves it open
+  input  logic        blk_cancel = 1'b0,
   input  logic        grp_valid,
   input  logic [2:0]  grp_count,
   input  logic [31:0] grp_bits,
@@ -21,6 +23,8 @@
   input  logic [7:0]  grp_scale,
   input  logic        grp_block_first,
   input  logic        grp_symbol_last,
+  // symbol end of a section cut inside a block; the unit bench leaves it open
+  input  logic        grp_term = 1'b0,
   output logic        scr_valid,
   output logic [2:0]  scr_count,
   output logic [31:0] scr_bits,
@@ -157,6 +161,10 @@
   assign engine_done = (engine_state_reg == ENGINE_DONE);
   assign deliver = engine_done & !next_valid_reg;
 
+  // A withdrawn descriptor is the latest one: in the queue if that is full,
+  // else in the engine, else in the next-state register.
+  logic        cancel_queued;
+
   // A descriptor that arrives while the engine is busy waits here; headers
   // can come 8 core cycles apart and a jump takes 12.
   logic        pending_valid_reg;
@@ -169,13 +177,14 @@
   assign engine_idle = (engine_state_reg == ENGINE_IDLE);
   assign start_c_init = pending_valid_reg ? pending_c_init_reg : blk_c_init;
   assign start_offset = pending_valid_reg ? pending_offset_reg : blk_offset;
+  assign cancel_queued = blk_cancel & !pending_valid_reg;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       pending_valid_reg <= 1'b0;
     end else if (blk_valid) begin
       pending_valid_reg <= !engine_idle | pending_valid_reg;
-    end else if (engine_idle) begin
+    end else if (engine_idle | blk_cancel) begin
       pending_valid_reg <= 1'b0;
     end
   end
@@ -205,22 +214,26 @@
     end else begin
       case (engine_state_reg)
         ENGINE_IDLE: begin
-          if (pending_valid_reg | blk_valid) begin
+          if ((pending_valid_reg | blk_valid) & !blk_cancel) begin
             engine_state_reg <= ENGINE_POWER;
           end
         end
         ENGINE_POWER: begin
-          if (engine_count_reg == 3'd6) begin
+          if (cancel_queued) begin
+            engine_state_reg <= ENGINE_IDLE;
+          end else if (engine_count_reg == 3'd6) begin
             engine_state_reg <= ENGINE_APPLY;
           end
         end
         ENGINE_APPLY: begin
-          if (engine_count_reg == 3'd3) begin
+          if (cancel_queued) begin
+            engine_state_reg <= ENGINE_IDLE;
+          end else if (engine_count_reg == 3'd3) begin
             engine_state_reg <= ENGINE_DONE;
           end
         end
         default: begin
-          if (deliver) begin
+          if (deliver | cancel_queued) begin
             engine_state_reg <= ENGINE_IDLE;
           end
         end
@@ -261,9 +274,9 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       next_valid_reg <= 1'b0;
-    end else if (take_next) begin
+    end else if (take_next | (cancel_queued & engine_idle)) begin
       next_valid_reg <= 1'b0;
-    end else if (deliver) begin
+    end else if (deliver & !cancel_queued) begin
       next_valid_reg <= 1'b1;
     end
   end
@@ -346,18 +359,25 @@
     if (!rst_n) begin
       scr_valid <= 1'b0;
     end else begin
-      scr_valid <= grp_valid;
+      scr_valid <= grp_valid | grp_term;
+    end
+  end
+
+  // A terminator takes no sequence bits and passes no REs, so only its count
+  // and last flag are loaded.
+  always_ff @(posedge clk) begin
+    if (grp_valid | grp_term) begin
+      scr_count <= grp_term ? 3'd0 : grp_count;
+      scr_symbol_last <= grp_term | grp_symbol_last;
     end
   end
 
   always_ff @(posedge clk) begin
     if (grp_valid) begin
-      scr_count <= grp_count;
       scr_bits <= scrambled;
       scr_qm <= grp_qm;
       scr_scale <= grp_scale;
       scr_block_first <= grp_block_first;
-      scr_symbol_last <= grp_symbol_last;
     end
   end
 
diff --git a/rtl/prefetch_row.sv b/rtl/prefetch_row.sv
--- a/rtl/prefetch_row.sv
+++ b/rtl/prefetch_row.sv
@@ -19,6 +19,7 @@
   input  logic [23:0]  set_count,
   input  logic [99:0]  set_walk,
   input  logic [1:0]   set_full,
+  input  logic [1:0]   set_header_valid,
   input  logic [1:0]   set_just_in_time,
   input  logic [1:0]   set_others_done,
   input  logic [25:0]  set_to_last,
@@ -223,9 +224,9 @@
     end else begin
       // pending start
       if (start_valid) begin
-        pending_valid <= 1'b1;
+        pending_valid <= set_header_valid[start_data[16]];
         pending_data <= start_data;
-      end else if (take_pending) begin
+      end else if (take_pending || !set_header_valid[pending_set]) begin
         pending_valid <= 1'b0;
       end
 
@@ -257,6 +258,11 @@
         walk_stale <= 1'b1;
       end
 
+      // the set's header fell without a release, so its block was dropped
+      if (!take_pending && !set_header_valid[walk_set]) begin
+        walk_valid <= 1'b0;
+      end
+
       // candidate
       if (compute) begin
         cand_valid <= 1'b1;
@@ -270,7 +276,7 @@
       end else if (commit && split) begin
         cand_position <= cand_position + 15'(first_size);
         cand_size <= cand_size - first_size;
-      end else if (commit) begin
+      end else if (commit || !set_header_valid[cand_set]) begin
         cand_valid <= 1'b0;
       end
 
diff --git a/rtl/row_setup.sv b/rtl/row_setup.sv
--- a/rtl/row_setup.sv
+++ b/rtl/row_setup.sv
@@ -26,6 +26,7 @@
   output logic [30:0]  blk_c_init,
   output logic [18:0]  blk_offset,
   output logic [1:0]   blk_qm,
+  output logic         blk_cancel,
 
   output logic         busy
 );
@@ -48,6 +49,7 @@
   logic         current_set;
   logic [70:0]  header;
   logic [12:0]  next_group;
+  logic [12:0]  start_group;
   logic         blk_set;
 
   assign header = next_set ? set_header1[70:0] : set_header0[70:0];
@@ -111,6 +113,14 @@
   assign rank_sum = rank + {3'b000, residue};
   assign rank_wrapped = {1'b0, rank} + step;
 
+  // A header that falls without a release belongs to a dropped block. Its set-up
+  // stops, or is undone once finished, and the set is taken next again.
+  logic         abort;
+  logic [1:0]   undone;
+
+  assign abort = (state != IDLE) && !header_valid[current_set];
+  assign undone = setup_done & ~header_valid;
+
   assign busy = (state != IDLE) || (wanted != '0);
 
   always_ff @(posedge clk) begin
@@ -121,6 +131,7 @@
       next_set <= 1'b0;
       current_set <= 1'b0;
       next_group <= '0;
+      start_group <= '0;
       count <= '0;
       qm_code <= '0;
       ncb <= '0;
@@ -147,28 +158,35 @@
       set_walk <= '0;
       set_last_group <= '0;
       blk_valid <= 1'b0;
+      blk_cancel <= 1'b0;
       blk_set <= 1'b0;
     end else begin
       header_seen <= header_valid;
       start_valid <= '0;
       blk_valid <= 1'b0;
+      blk_cancel <= abort || (undone != '0);
 
       // set-up requests, one per header
       for (int s = 0; s < 2; s++) begin
         if (header_valid[s] && !header_seen[s]) begin
           wanted[s] <= 1'b1;
-        end else if ((state == IDLE) && (next_set == 1'(s))) begin
+        end else if (((state == IDLE) && (next_set == 1'(s))) || !header_valid[s]) begin
           wanted[s] <= 1'b0;
         end
-        if (release_set[s]) begin
+        if (release_set[s] || undone[s]) begin
           setup_done[s] <= 1'b0;
         end
       end
 
+      if (undone != '0) begin
+        next_set <= undone[1];
+      end
+
       case (state)
         IDLE: begin
           if (wanted[next_set]) begin
             current_set <= next_set;
+            start_group <= next_group;
             count <= header[11:0];
             qm_code <= header[13:12];
             ncb <= header[28:14];
@@ -258,6 +276,20 @@
           state <= IDLE;
         end
       endcase
+
+      // A dropped block's groups are never issued, so the count goes back to
+      // where its set-up found it.
+      if (abort || (undone != '0)) begin
+        next_group <= start_group;
+      end
+
+      // A dropped block's set-up stops where it is and the set is taken next
+      // again. Whatever it loaded is loaded anew by the next set-up.
+      if (abort) begin
+        state <= IDLE;
+        setup_done[current_set] <= 1'b0;
+        next_set <= current_set;
+      end
     end
   end
 
