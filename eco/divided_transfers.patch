diff --git a/doc/interface.rst b/doc/interface.rst
index a25229b..1dd4908 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -557,8 +557,9 @@ clk_core edge 32. After ``fh_rst_n`` alone the dividers keep running and
 ``core_rst_n`` is released 14 clk_core edges after the pin, so the clk_div4
 rise that takes it is edge 16 to 19, depending on the dividers' phase, and
 ``ing_ready`` rises on the third clk_fh edge after clk_core edge 28 to 31.
-In zero-delay simulation a clk_div4 rise on edge 15 already takes the new
-value, which gives edge 27. Every lane comes back on the same edge.
+Zero-delay simulation gives the same edges, because the divided domains take
+the reset from a copy that never changes on one of their own rises. Every
+lane comes back on the same edge.
 
 Every section accepted before a ``rst_n`` or ``fh_rst_n`` and every symbol
 partly sent are lost. Each port's output resumes with the first section its
diff --git a/doc/plan.rst b/doc/plan.rst
index 920f801..e681dd9 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -281,6 +281,16 @@ flop on ``clk_core_gated``, cleared by ``div_clear`` and toggling like
 only in the other phase. Examples are the packer's presented word
 (``re_packer``), the writer's copy of ``set_full`` for its div4 side
 (``full_view_reg`` in ``cb_writer``) and the top's ``offset_div2_reg``.
+A reset counts as a change, so these registers also take their reset only
+in that phase, or while ``div_clear`` holds the dividers. The same holds for
+the logic reset itself. The divided domains' reset registers sample a copy
+of it that loads only in that phase (``core_rst_n_div_reg`` in the top and
+in each partition, ``rst_n_view_reg`` in ``cb_writer``). The copies in the
+top and the partition load from ``clock_control``'s output, one stage ahead
+of ``core_rst_n_reg``, so the divided domains still leave reset on the
+edges that the interface document gives. A copy loaded from
+``core_rst_n_reg`` would come up to two edges later, and ``ing_ready``
+would then return after clk_core edge 32 of the ``rst_n`` release.
 
 Transfers between the separate dividers, such as the partition's clk_div2 to
 the top's clk_div2 on the grid link, or the top's clk_div4 to clk_div2 for
@@ -292,8 +302,8 @@ register pair from the clk_core family into clk_div2 or clk_div4 in the
 synthesized and final netlists of both levels, and the bench's tests run with
 a probe on each source that flags a change on a clk_core rise where its
 capturing clock also rises. The rule is taken register by register, so a
-register behind a read mux, such as a packer slot that is not being
-presented, counts even on edges where the mux does not select it.
+register behind a read mux counts even on edges where the mux does not
+select it.
 
 The check's report also shows what such a change costs. The bench runs
 again on both levels' synthesized netlists in zero delay, and a monitor on
@@ -321,10 +331,11 @@ edges 1, 5 and 9 after the clear). The 12 cycles leave one div4 period of
 margin. When ``fh_rst_n`` is also released late, ``core_rst_n`` rises 12
 cycles after the later of the two events (see Resets).
 
-Each divided domain takes the logic reset through a register of its own
-clock (``div2_rst_n_reg``, ``div4_rst_n_reg``, and ``core_rst_n_gated_reg``
-on ``clk_core_gated`` in the partition), so within the core family only
-these registers sample ``core_rst_n_reg``.
+Each domain takes the logic reset through a register of its own clock
+(``div2_rst_n_reg``, ``div4_rst_n_reg``, and ``core_rst_n_gated_reg`` on
+``clk_core_gated`` in the partition). The divided ones sample the phased
+copy ``core_rst_n_div_reg`` (see Transfers into a divided clock), so within
+the core family only ``core_rst_n_gated_reg`` samples ``core_rst_n_reg``.
 
 Idle root gating
 ----------------
@@ -918,9 +929,15 @@ block's end), with Qm, scale, a block-first flag and a symbol-last flag, and
 gives the scrambler a block descriptor (``c_init``, bit offset
 2 x ``cb_offset_half``, Qm) when set-up starts. It issues no new group while
 ``grid_ready`` (sampled on ``clk_core_gated``) or the packer's ``room`` is
-low. The packer keeps ``room`` high while at most two of its four word slots
-are in use, counting the open word. Its slots fill up only after several
-symbols that end in a partial word.
+low. The packer writes the groups into a ring of three 8-RE word slots. On
+each core edge between two clk_div2 edges it copies the oldest closed slot,
+with the writes of that edge, into its presented word and frees the slot, so
+a word closed on such an edge reaches the mapper with no added latency. The
+packer keeps ``room`` high while at most two words are in use, counting the
+open word and the presented one. The selector stops within two edges of
+``room`` falling, which adds at most two words, so three slots beside the
+presented word are enough. Its slots fill up only after several symbols that
+end in a partial word.
 
 Blocks follow without a bubble when the next set is full at least 5 cycles
 before the current block's last group.
@@ -967,7 +984,7 @@ words (96 REs) of margin. Each further
 register on this path would cost one word of it. Reads free their slots one
 cycle late, from a register, which only adds margin. The partition itself
 holds far fewer than F words past its sample: a group in the scrambler's
-register, the packer's four word slots and the mapper's two registers, 52
+register, the packer's three word slots and presented word, and the mapper's two registers, 52
 REs. A stalled egress port therefore never causes an unread RE to be
 overwritten.
 
diff --git a/rtl/cb_writer.sv b/rtl/cb_writer.sv
index 31ab5e9..f8c0719 100644
--- a/rtl/cb_writer.sv
+++ b/rtl/cb_writer.sv
@@ -46,6 +46,7 @@ module cb_writer (
   logic         stage_symbol_last_reg;
   logic         event_toggle_reg;
   logic [1:0]   full_view_reg;
+  logic         rst_n_view_reg;
 
   logic         accept;
   logic         last_beat;
@@ -54,7 +55,7 @@ module cb_writer (
   logic [14:0]  header_ncb;
 
   always_ff @(posedge clk_div4) begin
-    div4_rst_n_reg <= rst_n;
+    div4_rst_n_reg <= rst_n_view_reg;
   end
 
   assign accept = dist_valid & ready_reg;
@@ -159,13 +160,13 @@ module cb_writer (
     end
   end
 
-  // The div4 side reads set_full through this copy, which never changes on a
-  // clk_div4 edge, so the crossing behaves the same in zero-delay simulation.
+  // The div4 side reads set_full and rst_n through these copies, which never
+  // change on a clk_div4 edge, so the crossing behaves the same in zero-delay
+  // simulation. The reset of full_view_reg waits for that phase as well.
   always_ff @(posedge clk_core_gated) begin
-    if (!rst_n) begin
-      full_view_reg <= 2'b00;
-    end else if (phase2_reg | phase4_reg) begin
-      full_view_reg <= set_full_reg;
+    if (phase2_reg | phase4_reg | div_clear) begin
+      full_view_reg <= rst_n ? set_full_reg : 2'b00;
+      rst_n_view_reg <= rst_n;
     end
   end
 
diff --git a/rtl/dlenc_channel.sv b/rtl/dlenc_channel.sv
index 30f57a8..21d56df 100644
--- a/rtl/dlenc_channel.sv
+++ b/rtl/dlenc_channel.sv
@@ -1,7 +1,8 @@
 // Channel partition: circular-buffer writer and banks, bit selector, Gold
 // scrambler and RE packer on the core clock, and the mapper on clk_div2,
 // behind its own clock root. The top's clock enable, divider clear and logic
-// reset enter through one register each on the ungated clk_core.
+// reset enter through one register each on the ungated clk_core, and the
+// logic reset also through a phased copy for clk_div2.
 module dlenc_channel (
   input  logic         clk_core,
   input  logic         clk_enable,
@@ -54,15 +55,35 @@ module dlenc_channel (
   );
 
   // per-domain resets
+  // clk_div2 takes the logic reset from a copy that changes only where the
+  // partition's own div2 phase is 1 or the dividers are held. The copy loads
+  // from the port, one stage ahead of core_rst_n_reg, so the divided domain
+  // still leaves reset on the edges of the interface document.
   logic core_rst_n_gated_reg;
+  logic div_phase_reg;
+  logic core_rst_n_div_reg;
   logic div2_rst_n_reg;
 
   always_ff @(posedge clk_core_gated) begin
     core_rst_n_gated_reg <= core_rst_n_reg;
   end
 
+  always_ff @(posedge clk_core_gated) begin
+    if (div_clear_reg) begin
+      div_phase_reg <= 1'b0;
+    end else begin
+      div_phase_reg <= !div_phase_reg;
+    end
+  end
+
+  always_ff @(posedge clk_core_gated) begin
+    if (div_phase_reg || div_clear_reg) begin
+      core_rst_n_div_reg <= core_rst_n;
+    end
+  end
+
   always_ff @(posedge clk_div2) begin
-    div2_rst_n_reg <= core_rst_n_reg;
+    div2_rst_n_reg <= core_rst_n_div_reg;
   end
 
   // grid_ready in the core domain
diff --git a/rtl/quince_dlenc.sv b/rtl/quince_dlenc.sv
index 4be9640..904a6eb 100644
--- a/rtl/quince_dlenc.sv
+++ b/rtl/quince_dlenc.sv
@@ -65,6 +65,7 @@ module quince_dlenc (
   logic clk_core_gated;
   logic clk_div2;
   logic clk_div4;
+  logic core_rst_n_div_reg;
   logic div2_rst_n_reg;
   logic div4_rst_n_reg;
 
@@ -183,14 +184,22 @@ module quince_dlenc (
   );
 
   // divided-domain resets
-  // The divided registers take the logic reset from a register of their own clock, so only these
-  // two sample core_rst_n_reg directly.
+  // The divided registers take the logic reset from a register of their own clock, and these two
+  // take it from core_rst_n_div_reg, which changes only where offset_phase_reg is 1 or the
+  // dividers are held. It loads from control_core_rst_n, one stage ahead of core_rst_n_reg, so the
+  // rst_n release keeps its edges.
+  always_ff @(posedge clk_core_gated) begin
+    if (offset_phase_reg || div_clear_reg) begin
+      core_rst_n_div_reg <= control_core_rst_n;
+    end
+  end
+
   always_ff @(posedge clk_div2) begin
-    div2_rst_n_reg <= core_rst_n_reg;
+    div2_rst_n_reg <= core_rst_n_div_reg;
   end
 
   always_ff @(posedge clk_div4) begin
-    div4_rst_n_reg <= core_rst_n_reg;
+    div4_rst_n_reg <= core_rst_n_div_reg;
   end
 
   // egress offset on the div2 phase
diff --git a/rtl/re_packer.sv b/rtl/re_packer.sv
index 6a87004..5de5fcc 100644
--- a/rtl/re_packer.sv
+++ b/rtl/re_packer.sv
@@ -1,8 +1,9 @@
 // RE packer. Scrambled groups of up to four REs are written in arrival order
-// into a ring of four 8-RE word slots; a slot closes when it is full or when
+// into a ring of three 8-RE word slots; a slot closes when it is full or when
 // the symbol's last group lands in it, and the next symbol starts on a fresh
-// slot. A closed slot is presented to the clk_div2 mapper only between the
-// edges that are not clk_div2 edges, so the mapper captures each word once.
+// slot. On each core edge between two clk_div2 edges the oldest closed slot,
+// with this edge's writes, is copied into the presented word and freed, so
+// nothing that the clk_div2 mapper reads changes on one of its own edges.
 module re_packer (
   input  logic        clk,
   input  logic        rst_n,
@@ -28,7 +29,11 @@ module re_packer (
   output logic        busy
 );
 
-  localparam int SLOTS = 4;
+  localparam int SLOTS = 3;
+
+  function automatic logic [1:0] slot_after(logic [1:0] slot);
+    return (slot == 2'(SLOTS - 1)) ? 2'd0 : slot + 2'd1;
+  endfunction
 
   logic [7:0] entry_bits_reg [SLOTS * 8];
   logic [1:0] entry_qm_reg [SLOTS * 8];
@@ -42,22 +47,27 @@ module re_packer (
   logic [2:0]       write_pos_reg;
   logic             symbol_start_reg;
   logic [1:0]       read_slot_reg;
-  logic             present_reg;
   logic             phase_reg;
   logic             room_reg;
 
+  logic        present_valid_reg;
+  logic [63:0] present_bits_reg;
+  logic [15:0] present_qm_reg;
+  logic [63:0] present_scale_reg;
+  logic [3:0]  present_count_reg;
+  logic        present_first_reg;
+  logic        present_last_reg;
+
   // ---------------------------------------------------------------- write side
 
   logic [3:0]       fill_end;
   logic [1:0]       spill_slot;
   logic [SLOTS-1:0] closing;
-  logic [SLOTS-1:0] closed_next;
-  logic [SLOTS-1:0] freeing;
   logic [1:0]       write_slot_next;
   logic [2:0]       write_pos_next;
 
   assign fill_end = {1'b0, write_pos_reg} + {1'b0, scr_count};
-  assign spill_slot = write_slot_reg + 2'd1;
+  assign spill_slot = slot_after(write_slot_reg);
 
   always_comb begin
     closing = '0;
@@ -68,7 +78,7 @@ module re_packer (
         closing[write_slot_reg] = 1'b1;
         if (scr_symbol_last && fill_end[2:0] != 3'd0) begin
           closing[spill_slot] = 1'b1;
-          write_slot_next = write_slot_reg + 2'd2;
+          write_slot_next = slot_after(spill_slot);
           write_pos_next = 3'd0;
         end else begin
           write_slot_next = spill_slot;
@@ -85,37 +95,76 @@ module re_packer (
   end
 
   // entries
+  // A group covers the rest of the write slot and at most the start of the
+  // next one. The offset counts from the write position, so entries behind it
+  // wrap to 9 or more and are left alone.
+  logic [7:0] entry_bits_next [SLOTS * 8];
+  logic [1:0] entry_qm_next [SLOTS * 8];
+  logic [7:0] entry_scale_next [SLOTS * 8];
+
+  always_comb begin
+    for (int s = 0; s < SLOTS; s++) begin
+      for (int p = 0; p < 8; p++) begin
+        logic [3:0] offset;
+        logic       written;
+        offset = 4'(p) - {1'b0, write_pos_reg};
+        if (2'(s) == spill_slot) begin
+          offset = offset + 4'd8;
+        end
+        written = scr_valid && (2'(s) == write_slot_reg || 2'(s) == spill_slot) && offset < {1'b0, scr_count};
+        entry_bits_next[8 * s + p] = written ? scr_bits[8 * offset[1:0] +: 8] : entry_bits_reg[8 * s + p];
+        entry_qm_next[8 * s + p] = written ? scr_qm : entry_qm_reg[8 * s + p];
+        entry_scale_next[8 * s + p] = written ? scr_scale : entry_scale_reg[8 * s + p];
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     for (int e = 0; e < SLOTS * 8; e++) begin
-      logic [4:0] relative;
-      relative = 5'(e) - {write_slot_reg, write_pos_reg};
-      if (scr_valid && relative < {2'b00, scr_count}) begin
-        entry_bits_reg[e] <= scr_bits[8 * relative[1:0] +: 8];
-        entry_qm_reg[e] <= scr_qm;
-        entry_scale_reg[e] <= scr_scale;
-      end
+      entry_bits_reg[e] <= entry_bits_next[e];
+      entry_qm_reg[e] <= entry_qm_next[e];
+      entry_scale_reg[e] <= entry_scale_next[e];
     end
   end
 
   // slot tags
-  always_ff @(posedge clk) begin
+  logic [SLOTS-1:0] first_next;
+  logic [SLOTS-1:0] last_next;
+  logic [3:0]       count_next [SLOTS];
+
+  always_comb begin
+    first_next = first_reg;
+    last_next = last_reg;
+    count_next = count_reg;
     if (scr_valid) begin
       if (write_pos_reg == 3'd0) begin
-        first_reg[write_slot_reg] <= symbol_start_reg;
+        first_next[write_slot_reg] = symbol_start_reg;
       end
       if (fill_end[3]) begin
-        count_reg[write_slot_reg] <= 4'd8;
-        last_reg[write_slot_reg] <= scr_symbol_last & (fill_end[2:0] == 3'd0);
-        first_reg[spill_slot] <= 1'b0;
-        count_reg[spill_slot] <= {1'b0, fill_end[2:0]};
-        last_reg[spill_slot] <= scr_symbol_last;
+        count_next[write_slot_reg] = 4'd8;
+        last_next[write_slot_reg] = scr_symbol_last & (fill_end[2:0] == 3'd0);
+        // A group that ends on the slot boundary leaves the next slot's tags
+        // alone, because that slot may still hold a closed word for the copy.
+        if (fill_end[2:0] != 3'd0) begin
+          first_next[spill_slot] = 1'b0;
+          count_next[spill_slot] = {1'b0, fill_end[2:0]};
+          last_next[spill_slot] = scr_symbol_last;
+        end
       end else begin
-        count_reg[write_slot_reg] <= fill_end;
-        last_reg[write_slot_reg] <= scr_symbol_last;
+        count_next[write_slot_reg] = fill_end;
+        last_next[write_slot_reg] = scr_symbol_last;
       end
     end
   end
 
+  always_ff @(posedge clk) begin
+    first_reg <= first_next;
+    last_reg <= last_next;
+    for (int s = 0; s < SLOTS; s++) begin
+      count_reg[s] <= count_next[s];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       write_slot_reg <= 2'd0;
@@ -132,8 +181,11 @@ module re_packer (
 
   // ---------------------------------------------------------------- read side
 
-  logic [1:0] read_slot_next;
-  logic [2:0] slots_used;
+  logic [SLOTS-1:0] closed_now;
+  logic [SLOTS-1:0] closed_next;
+  logic             copy;
+  logic             present_valid_next;
+  logic [2:0]       slots_used;
 
   // div2 phase, equal to the clock root's div2_reg
   always_ff @(posedge clk) begin
@@ -144,48 +196,72 @@ module re_packer (
     end
   end
 
-  // The presented slot changes only on edges where phase_reg is high, which
-  // are the clk_core edges between two clk_div2 edges.
+  // room counts the presented word as a slot in use, with its value after
+  // this edge.
   always_comb begin
-    freeing = '0;
-    read_slot_next = read_slot_reg;
-    if (phase_reg && present_reg) begin
-      freeing[read_slot_reg] = 1'b1;
-      read_slot_next = read_slot_reg + 2'd1;
+    closed_now = closed_reg | closing;
+    copy = phase_reg && closed_now[read_slot_reg];
+    closed_next = closed_now;
+    if (copy) begin
+      closed_next[read_slot_reg] = 1'b0;
     end
-    closed_next = (closed_reg | closing) & ~freeing;
-    slots_used = 3'(closed_next[0]) + 3'(closed_next[1]) + 3'(closed_next[2]) + 3'(closed_next[3]) + 3'(write_pos_next != 3'd0);
+    present_valid_next = phase_reg ? copy : present_valid_reg;
+    slots_used = 3'(closed_next[0]) + 3'(closed_next[1]) + 3'(closed_next[2]) + 3'(write_pos_next != 3'd0)
+               + 3'(present_valid_next);
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       closed_reg <= '0;
       read_slot_reg <= 2'd0;
-      present_reg <= 1'b0;
       room_reg <= 1'b0;
     end else begin
       closed_reg <= closed_next;
-      read_slot_reg <= read_slot_next;
-      if (phase_reg) begin
-        present_reg <= closed_next[read_slot_next];
+      if (copy) begin
+        read_slot_reg <= slot_after(read_slot_reg);
       end
       room_reg <= (slots_used <= 3'd2);
     end
   end
 
-  always_comb begin
-    for (int n = 0; n < 8; n++) begin
-      pk_bits[8 * n +: 8] = entry_bits_reg[{read_slot_reg, 3'(n)}];
-      pk_qm[2 * n +: 2] = entry_qm_reg[{read_slot_reg, 3'(n)}];
-      pk_scale[8 * n +: 8] = entry_scale_reg[{read_slot_reg, 3'(n)}];
+  // presented word
+  // The valid bit takes the reset only in its own phase too, because a reset
+  // on a clk_div2 edge would otherwise reach the mapper one edge early.
+  always_ff @(posedge clk) begin
+    if (phase_reg) begin
+      present_valid_reg <= rst_n && copy;
     end
   end
 
-  assign pk_valid = present_reg;
-  assign pk_count = count_reg[read_slot_reg];
-  assign pk_first = first_reg[read_slot_reg];
-  assign pk_last = last_reg[read_slot_reg];
+  always_ff @(posedge clk) begin
+    if (copy) begin
+      for (int n = 0; n < 8; n++) begin
+        present_bits_reg[8 * n +: 8] <= entry_bits_next[{read_slot_reg, 3'(n)}];
+        present_qm_reg[2 * n +: 2] <= entry_qm_next[{read_slot_reg, 3'(n)}];
+        present_scale_reg[8 * n +: 8] <= entry_scale_next[{read_slot_reg, 3'(n)}];
+      end
+      present_count_reg <= count_next[read_slot_reg];
+      present_first_reg <= first_next[read_slot_reg];
+      present_last_reg <= last_next[read_slot_reg];
+    end
+  end
+
+  assign pk_valid = present_valid_reg;
+  assign pk_bits = present_bits_reg;
+  assign pk_qm = present_qm_reg;
+  assign pk_scale = present_scale_reg;
+  assign pk_count = present_count_reg;
+  assign pk_first = present_first_reg;
+  assign pk_last = present_last_reg;
   assign room = room_reg;
-  assign busy = (|closed_reg) | (write_pos_reg != 3'd0) | present_reg;
+  assign busy = (|closed_reg) | (write_pos_reg != 3'd0) | present_valid_reg;
+
+`ifndef SYNTHESIS
+  // Three slots are enough only while the source stops within two edges of
+  // room falling.
+  slot_overrun: assert property (@(posedge clk) disable iff (!rst_n)
+                                 scr_valid |-> !closed_reg[write_slot_reg] && !(fill_end > 4'd8 && closed_reg[spill_slot]))
+    else $error("packer group written into a closed slot");
+`endif
 
 endmodule
