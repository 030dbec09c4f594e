Release 1.2 ECO on the partition: a code block dropped by ing_last is withdrawn
from set-up, the rows, the group plan and the scrambler (review row D6), and the
symbol_latency assertion counts from each symbol's last bank read (review row D11).
Apply at the repository root with patch -p1.

diff --git a/rtl/bit_selector.sv b/rtl/bit_selector.sv
--- a/rtl/bit_selector.sv
+++ b/rtl/bit_selector.sv
@@ -36,6 +36,7 @@
   output logic [30:0]  blk_c_init,
   output logic [18:0]  blk_offset,
   output logic [1:0]   blk_qm,
+  output logic         blk_cancel,
 
   output logic         busy
 );
@@ -66,6 +67,7 @@
     .blk_c_init     (blk_c_init),
     .blk_offset     (blk_offset),
     .blk_qm         (blk_qm),
+    .blk_cancel     (blk_cancel),
     .busy           (setup_busy)
   );
 
@@ -135,6 +137,7 @@
     .set_count        (set_count),
     .set_walk         (set_walk),
     .set_full         (set_full),
+    .set_header_valid (header_valid),
     .set_just_in_time (just_in_time[1:0]),
     .set_others_done  (others_done),
     .set_to_last      (set_to_last),
@@ -164,6 +167,7 @@
     .set_count        (set_count),
     .set_walk         (set_walk),
     .set_full         (set_full),
+    .set_header_valid (header_valid),
     .set_just_in_time (just_in_time[3:2]),
     .set_others_done  (others_done),
     .set_to_last      (set_to_last),
@@ -193,6 +197,7 @@
     .set_count        (set_count),
     .set_walk         (set_walk),
     .set_full         (set_full),
+    .set_header_valid (header_valid),
     .set_just_in_time (just_in_time[5:4]),
     .set_others_done  (others_done),
     .set_to_last      (set_to_last),
@@ -222,6 +227,7 @@
     .set_count        (set_count),
     .set_walk         (set_walk),
     .set_full         (set_full),
+    .set_header_valid (header_valid),
     .set_just_in_time (just_in_time[7:6]),
     .set_others_done  (others_done),
     .set_to_last      (set_to_last),
@@ -251,6 +257,7 @@
     .set_count        (set_count),
     .set_walk         (set_walk),
     .set_full         (set_full),
+    .set_header_valid (header_valid),
     .set_just_in_time (just_in_time[9:8]),
     .set_others_done  (others_done),
     .set_to_last      (set_to_last),
@@ -280,6 +287,7 @@
     .set_count        (set_count),
     .set_walk         (set_walk),
     .set_full         (set_full),
+    .set_header_valid (header_valid),
     .set_just_in_time (just_in_time[11:10]),
     .set_others_done  (others_done),
     .set_to_last      (set_to_last),
@@ -309,6 +317,7 @@
     .set_count        (set_count),
     .set_walk         (set_walk),
     .set_full         (set_full),
+    .set_header_valid (header_valid),
     .set_just_in_time (just_in_time[13:12]),
     .set_others_done  (others_done),
     .set_to_last      (set_to_last),
@@ -338,6 +347,7 @@
     .set_count        (set_count),
     .set_walk         (set_walk),
     .set_full         (set_full),
+    .set_header_valid (header_valid),
     .set_just_in_time (just_in_time[15:14]),
     .set_others_done  (others_done),
     .set_to_last      (set_to_last),
@@ -451,6 +461,9 @@
         if (grp_valid && out_last) begin
           out_live <= 1'b0;
           out_set <= !out_set;
+        end else if (out_first && !header_valid[out_set]) begin
+          // plan of a dropped block, before any of its groups
+          out_live <= 1'b0;
         end
         if (group_flowing) begin
           out_count <= out_count - 10'd1;
@@ -510,7 +523,9 @@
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
diff --git a/rtl/dlenc_channel.sv b/rtl/dlenc_channel.sv
--- a/rtl/dlenc_channel.sv
+++ b/rtl/dlenc_channel.sv
@@ -159,6 +159,7 @@
   logic [30:0] blk_c_init;
   logic [18:0] blk_offset;
   logic [1:0]  blk_qm;
+  logic        blk_cancel;
   logic        selector_busy;
   logic        packer_room;
 
@@ -188,6 +189,7 @@
     .blk_c_init         (blk_c_init),
     .blk_offset         (blk_offset),
     .blk_qm             (blk_qm),
+    .blk_cancel         (blk_cancel),
     .busy               (selector_busy)
   );
 
@@ -208,6 +210,7 @@
     .blk_c_init      (blk_c_init),
     .blk_offset      (blk_offset),
     .blk_qm          (blk_qm),
+    .blk_cancel      (blk_cancel),
     .grp_valid       (grp_valid),
     .grp_count       (grp_count),
     .grp_bits        (grp_bits),
@@ -289,38 +292,61 @@
 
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
+  // turns full, and the number moves on after a set marked last in symbol. At most three symbols are in flight (the
+  // one leaving and the blocks of both sets), so two bits number them.
+  logic [1:0] full_seen;
+  logic [1:0] symbol_written;
+  logic [1:0] symbol_ended;
+  logic [1:0] set_symbol [2];
+  int         since_read [4];
+  logic       selector_held;
+  logic       symbol_loaded;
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
+      since_read <= '{default: 0};
+    end else begin
+      full_seen <= set_full;
+      for (int s = 0; s < 2; s++) begin
+        if (set_full[s] && !full_seen[s]) begin
+          set_symbol[s] <= symbol_written;
+          symbol_written <= symbol_written + 2'(set_last_in_symbol[s]);
+        end
+      end
+      for (int t = 0; t < 4; t++) begin
+        logic read;
+        read = 1'b0;
+        for (int i = 0; i < 8; i++) begin
+          read |= u_selector.row_grant[i] && (set_symbol[u_selector.row_req_sram[3*i + 2]] == 2'(t));
+        end
+        if (read) begin
+          since_read[t] <= selector_held ? -1 : 0;
+        end else if (!selector_held) begin
+          since_read[t] <= since_read[t] + 1;
+        end
+      end
+      if (symbol_loaded) begin
+        symbol_ended <= symbol_ended + 2'd1;
+      end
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
+                                   $past(core_rst_n_gated_reg, 8) && symbol_loaded |-> since_read[symbol_ended] <= 16)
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
@@ -157,6 +159,10 @@
   assign engine_done = (engine_state_reg == ENGINE_DONE);
   assign deliver = engine_done & !next_valid_reg;
 
+  // A withdrawn descriptor is the latest one: in the queue if that is full,
+  // else in the engine, else in the next-state register.
+  logic        cancel_queued;
+
   // A descriptor that arrives while the engine is busy waits here; headers
   // can come 8 core cycles apart and a jump takes 12.
   logic        pending_valid_reg;
@@ -169,13 +175,14 @@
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
@@ -205,22 +212,26 @@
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
@@ -261,9 +272,9 @@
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
@@ -47,7 +48,7 @@
   logic         next_set;
   logic         current_set;
   logic [70:0]  header;
-  logic [12:0]  next_group;
+  logic [12:0]  first_group;
   logic         blk_set;
 
   assign header = next_set ? set_header1[70:0] : set_header0[70:0];
@@ -111,6 +112,18 @@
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
+  // Each block's groups follow those of the block in the other set, so a dropped
+  // set-up leaves no count behind.
+  assign first_group = (current_set ? set_last_group[12:0] : set_last_group[25:13]) + 13'd1;
+
   assign busy = (state != IDLE) || (wanted != '0);
 
   always_ff @(posedge clk) begin
@@ -120,7 +133,6 @@
       wanted <= '0;
       next_set <= 1'b0;
       current_set <= 1'b0;
-      next_group <= '0;
       count <= '0;
       qm_code <= '0;
       ncb <= '0;
@@ -145,26 +157,33 @@
       start_data <= '0;
       setup_done <= '0;
       set_walk <= '0;
-      set_last_group <= '0;
+      // the first block's groups start at index 0
+      set_last_group <= {13'h1FFF, 13'h0000};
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
@@ -199,12 +218,11 @@
           end
           if (current_set) begin
             set_walk[99:50] <= walk_word;
-            set_last_group[25:13] <= next_group + 13'(span);
+            set_last_group[25:13] <= first_group + 13'(span);
           end else begin
             set_walk[49:0] <= walk_word;
-            set_last_group[12:0] <= next_group + 13'(span);
+            set_last_group[12:0] <= first_group + 13'(span);
           end
-          next_group <= next_group + 13'(span) + 13'd1;
           divisor <= {nprime, 6'd0};
           divide_left <= 3'd6;
           state <= DIVIDE;
@@ -258,6 +276,14 @@
           state <= IDLE;
         end
       endcase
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
 
