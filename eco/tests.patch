diff --git a/tb/dlenc_egress_sink.sv b/tb/dlenc_egress_sink.sv
index f921fe4..0c7006a 100644
--- a/tb/dlenc_egress_sink.sv
+++ b/tb/dlenc_egress_sink.sv
@@ -26,6 +26,8 @@ module dlenc_egress_sink
   int word_total;
   int symbol_total;
   int symbol_first_word [MAX_FILE_SECTIONS + 1];
+  // A line with flag digit 2 stands for the empty symbol of a section that kept no code block.
+  bit symbol_empty [MAX_FILE_SECTIONS];
 
   // position in the expected stream
   int symbol;
@@ -43,6 +45,15 @@ module dlenc_egress_sink
 
   assign done = !in_reset && offset == 0 && symbol >= section_limit;
 
+  // An empty symbol leaves no word, so the next word belongs to the symbol after it.
+  function automatic void pass_empty_symbols();
+    while (symbol_total > 0 && offset == 0 && symbol < section_limit && words_of(symbol) == 0) begin
+      if (symbol < MAX_SECTIONS)
+        symbol_words[symbol] = 0;
+      symbol++;
+    end
+  endfunction
+
   task automatic load(input string case_name);
     string path;
 
@@ -55,12 +66,18 @@ module dlenc_egress_sink
     symbol_total = 0;
     symbol_first_word[0] = 0;
     while (word_total < MAX_WORDS && words[word_total][515:512] != UNUSED_FLAG) begin
-      if (words[word_total][515:513] != 3'b000)
-        bench_fail($sformatf("%s line %0d: last flag digit is not 0 or 1", path, word_total + 1));
+      bit empty;
+      empty = words[word_total][515:512] == 4'h2;
+      if (empty && (words[word_total][511:0] != '0 || symbol_first_word[symbol_total] != word_total))
+        bench_fail($sformatf("%s line %0d: an empty symbol has data or follows an unfinished symbol", path,
+                             word_total + 1));
+      if (words[word_total][515:513] != 3'b000 && !empty)
+        bench_fail($sformatf("%s line %0d: last flag digit is not 0, 1 or 2", path, word_total + 1));
       word_total++;
-      if (words[word_total - 1][512]) begin
+      if (words[word_total - 1][512] || empty) begin
         if (symbol_total == MAX_FILE_SECTIONS)
           bench_fail($sformatf("%s: more than %0d symbols", path, MAX_FILE_SECTIONS));
+        symbol_empty[symbol_total] = empty;
         symbol_total++;
         symbol_first_word[symbol_total] = word_total;
       end
@@ -87,6 +104,8 @@ module dlenc_egress_sink
   endfunction
 
   function automatic int words_of(input int logical);
+    if (symbol_empty[file_symbol(logical)])
+      return 0;
     return symbol_first_word[file_symbol(logical) + 1] - symbol_first_word[file_symbol(logical)];
   endfunction
 
@@ -164,6 +183,7 @@ module dlenc_egress_sink
         for (int k = symbol; k < MAX_SECTIONS; k++)
           symbol_words[k] = 0;
       end
+      pass_empty_symbols();
 
       if (offered && (!egr_valid || {egr_last, egr_data} != offered_word))
         bench_fail($sformatf("port %0d: symbol %0d word %0d was %s before egr%0d_ready took it", PORT, symbol, offset,
@@ -195,6 +215,7 @@ module dlenc_egress_sink
         if (egr_last) begin
           symbol++;
           offset = 0;
+          pass_empty_symbols();
         end
         else begin
           offset++;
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
index 93f0d4a..a4f35a1 100644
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
@@ -823,6 +846,74 @@ module quince_dlenc_tb;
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
