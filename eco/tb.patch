diff -ru a/tb/pdp_tb_pkg.sv b/tb/pdp_tb_pkg.sv
--- a/tb/pdp_tb_pkg.sv	2026-12-21 15:39:43.086325107 +0000
+++ b/tb/pdp_tb_pkg.sv	2026-12-21 17:10:18.888403139 +0000
@@ -12,9 +12,11 @@
 
   localparam int     AHB_WAIT_LIMIT  = 200;
   localparam int     MAP_WAIT_LIMIT  = 40;
+  localparam int     MAP_CUT_LIMIT   = 4;
   localparam int     RING_BOUND      = 400;
   localparam int     PACE_MARGIN     = 420;
   localparam longint WATCHDOG_CYCLES = 400000;
+  localparam int     SKIP_MARGIN     = 4;
 
   localparam int     STROBE_OFF      = 0;
   localparam int     STROBE_PERIODIC = 1;
@@ -30,8 +32,19 @@
     int          waits;
     int          held;
     longint      taken;
+    longint      ended;
   } ahb_result_t;
 
+  // A fire word as sent, with its strobe and its cycle counted from it
+  typedef struct {
+    int          strobe;
+    int          die;
+    int          addr;
+    bit          sol;
+    logic [31:0] data;
+    longint      delay;
+  } sent_word_t;
+
   // Port values at a clock edge, before the edge takes effect
   typedef struct {
     logic        prst_n;
@@ -95,6 +108,8 @@
     bit       done;
     int       words;
     bit [63:0] signature;
+    sent_word_t sent [$];
+    int       late [DIES];
 
     function new(string job_name, pdp_model job_model);
       name    = job_name;
@@ -112,6 +127,9 @@
       done        = 0;
       words       = 0;
       signature   = 64'h0;
+      foreach (late[d]) begin
+        late[d] = 0;
+      end
     endfunction
 
     // Contone beat i: byte k is line 8 b + k at column c
@@ -260,6 +278,9 @@
     int         sb_lines_freed = 0;
     bit         sb_done        = 1'b0;
     fire_word_t sb_expect [LINE_WORDS];
+    int         sb_acted [$];
+    longint     sb_end [$];
+    int         sb_skips_judged = 0;
     logic [31:0] sb_line [ADDRESSES];
 
     // Registers and map as the design must hold them
@@ -639,10 +660,54 @@
       if (sb_k0 + sb_strobe >= strobe_times.size()) begin
         fail($sformatf("words of strobe %0d sent before the strobe", sb_strobe));
       end
+      skip_rule_check();
       sb_strobe_time = strobe_times[sb_k0 + sb_strobe];
       sb_group_first = pcycle;
     endfunction
 
+    // With h the strobe acted on last and g the one before it, h was held
+    // if it arrived before g's last word, and a later strobe is skipped
+    // exactly when it too arrived before that word, while h was still held.
+    // The port shows neither the cycle in which a strobe is taken nor the one
+    // in which a line ends, so strobes within SKIP_MARGIN cycles of that word
+    // are not judged.
+    function void skip_rule_check();
+      longint g_end;
+      longint h_time;
+      longint k_time;
+      bit     held_surely;
+      bit     free_surely;
+
+      if (sb_acted.size() < 2) begin
+        g_end = -1;
+      end else begin
+        g_end = sb_end[sb_acted.size() - 2];
+      end
+      if (sb_acted.size() == 0) begin
+        h_time = -1;
+      end else begin
+        h_time = strobe_times[sb_k0 + sb_acted[sb_acted.size() - 1]];
+      end
+
+      for (int k = (sb_acted.size() == 0) ? 0 : sb_acted[sb_acted.size() - 1] + 1; k <= sb_strobe; k++) begin
+        k_time      = strobe_times[sb_k0 + k];
+        held_surely = (g_end >= 0) && (h_time + SKIP_MARGIN < g_end) && (k_time + SKIP_MARGIN < g_end);
+        free_surely = (g_end < 0) || (h_time > g_end + SKIP_MARGIN) || (k_time > g_end + SKIP_MARGIN);
+        if (k < sb_strobe && free_surely) begin
+          fail($sformatf("strobe %0d at %0d skipped, but strobe %0d, acted on before it, was not held then (line of strobe %0d ended at %0d)",
+                         k, k_time, sb_acted[sb_acted.size() - 1],
+                         (g_end < 0) ? -1 : sb_acted[sb_acted.size() - 2], g_end));
+        end
+        if (k == sb_strobe && held_surely) begin
+          fail($sformatf("strobe %0d at %0d acted on, but it arrived while strobe %0d was held (line of strobe %0d ended at %0d)",
+                         k, k_time, sb_acted[sb_acted.size() - 1], sb_acted[sb_acted.size() - 2], g_end));
+        end
+        if (k < sb_strobe && held_surely) begin
+          sb_skips_judged++;
+        end
+      end
+    endfunction
+
     function void scoreboard_line_end();
       fire_word_t first;
       int         mismatch;
@@ -685,6 +750,7 @@
       end
       if (sb_allow_blank && blank) begin
         sb_blank++;
+        sb_job.late[first.die]++;
         if (sb_first_blank < 0 || first.line < sb_first_blank) begin
           sb_first_blank = first.line;
         end
@@ -723,6 +789,7 @@
 
       sb_line[sb_word] = data;
       sb_job.add_word(data, die, addr);
+      sb_job.sent.push_back('{sb_strobe, die, addr, sol, data, pcycle - sb_strobe_time});
       sb_word++;
       if (sb_word < ADDRESSES) begin
         return;
@@ -737,6 +804,8 @@
 
       sb_slot       = 0;
       sb_prev_first = sb_group_first;
+      sb_acted.push_back(sb_strobe);
+      sb_end.push_back(pcycle);
       if (sb_strobe - max_stagger(sb_job.model.cfg) + 1 > sb_lines_freed) begin
         sb_lines_freed = sb_strobe - max_stagger(sb_job.model.cfg) + 1;
       end
@@ -795,6 +864,7 @@
           fail($sformatf("AHB access to 0x%03h not answered", addr));
         end
       end
+      result.ended = hcycle;
       result.data  = hs.hrdata;
       result.error = (hs.hresp === 1'b1);
       if (result.error && !last_wait_error) begin
@@ -909,6 +979,12 @@
       end
     endtask
 
+    task set_blank(input bit [DIES-1:0] mask);
+      for (int d = 0; d < DIES; d++) begin
+        config_write(6 + d, {cfg_regs[6 + d][31:25], mask[d], cfg_regs[6 + d][23:0]});
+      end
+    endtask
+
     // Map codes: dead columns at both edges, at a word boundary, in pairs and
     // beside the overlaps, the rest drawn at random
     function void map_make(int dead_permille, int weak_permille);
@@ -1017,6 +1093,8 @@
       sb_lines       = 0;
       sb_lines_freed = 0;
       sb_done        = 1'b0;
+      sb_acted.delete();
+      sb_end.delete();
       if (sb_capture) begin
         sb_obs_dots = new[j.lines * COLUMNS];
       end
@@ -1417,6 +1495,7 @@
       real         stretch [4];
       real         assert_ns [4];
       real         release_ns [4];
+      longint      assert_edge;
 
       stop_beats  = '{6500, 1200, 3000, 5400};
       after_taken = '{1, 0, 5, 9};
@@ -1454,11 +1533,22 @@
             @(ahb_address_taken);
             hclk_cycles(after_taken[round]);
             #(assert_ns[round]);
-            vif.prst_n = 1'b0;
+            vif.prst_n  = 1'b0;
+            assert_edge = hcycle;
           end
         join
         abandon_job();
 
+        // A map access cut by prst_n ends within MAP_CUT_LIMIT hclk edges
+        if (round != 1) begin
+          note($sformatf("round %0d: access in flight ended on hclk edge %0d after prst_n asserted",
+                         round, result.ended - assert_edge));
+          if (result.ended - assert_edge > MAP_CUT_LIMIT) begin
+            fail($sformatf("map access cut by print reset ended %0d hclk edges after prst_n asserted, at most %0d allowed",
+                           result.ended - assert_edge, MAP_CUT_LIMIT));
+          end
+        end
+
         case (round)
           1: begin
             if (result.error) begin
@@ -1749,6 +1839,10 @@
       job_start(j);
       pace_start(j, 250, 2);
 
+      // BLANK written during the job acts from the next job, and the fabric
+      // reset below returns it to 0
+      set_blank(4'b0101);
+
       // Round 0 reads ID on the first edge after release, round 1 writes
       // WEIGHTS on the second, round 2 reads the map on the first, and round 3
       // writes IRQ_EN on the first, which stays set for the end of the job
@@ -1959,6 +2053,9 @@
       if (sb_skipped == 0) begin
         fail("no strobe was skipped while the hub stalled");
       end
+      if (sb_skips_judged == 0) begin
+        fail("bench: no skipped strobe arrived clearly while another was held");
+      end
       job_close(j, 1'b0, 1'b1);
       ready_mode    = READY_ALWAYS;
       sb_allow_skip = 1'b0;
@@ -1970,6 +2067,153 @@
     endtask
 
     // ==========================================================================
+    // Blanked dies, in the overrun run
+    // ==========================================================================
+
+    // Strobes 8 and 9 come in the middle of batch 1, so that die 1 (stagger
+    // 0) sends lines 8 and 9 and die 3 (stagger 1) line 8 before they are
+    // complete. Every other line is complete at its strobe. Two strobes
+    // follow the last one of the job.
+    task blank_strobes(job_record j);
+      while (j.batch_last[0] < 0) begin
+        @(posedge vif.pclk);
+      end
+      for (int k = 0; k < LANES; k++) begin
+        strobe_at(j.batch_last[0] + PACE_MARGIN + 250 * k);
+      end
+      while (j.batch_first[1] < 0) begin
+        @(posedge vif.pclk);
+      end
+      strobe_at(j.batch_first[1] + 2600);
+      strobe_at(j.batch_first[1] + 2850);
+      for (int k = 10; k < j.model.job_strobes() + 2; k++) begin
+        strobe_at(j.batch_first[1] + COLUMNS - 1 + PACE_MARGIN + 250 * (k - 10));
+      end
+    endtask
+
+    // One job of the set. BLANK for the next job is written after strobe 4,
+    // while this one runs on with the value it started with.
+    task blank_job(job_record j, input bit [DIES-1:0] next_mask, input bit underrun);
+      sb_allow_blank = 1'b1;
+      job_arm(j, 1'b1);
+      job_start(j);
+      fork
+        blank_strobes(j);
+        begin
+          while (sb_strobe < 4) begin
+            @(posedge vif.pclk);
+          end
+          set_blank(next_mask);
+        end
+      join
+      wait_job_words(j, 200000);
+      job_close(j, underrun, 1'b0);
+      sb_allow_blank = 1'b0;
+      note($sformatf("job %s: late die lines %p", j.name, j.late));
+    endtask
+
+    // The same job with BLANK: the same words at the same strobes and cycles,
+    // all zero on a blanked die, and the same beat timing
+    function void blank_compare(job_record reference, job_record j);
+      sent_word_t expected;
+      sent_word_t got;
+      if (j.sent.size() != reference.sent.size()) begin
+        fail($sformatf("job %s sent %0d words, %0d without BLANK", j.name, j.sent.size(), reference.sent.size()));
+      end
+      foreach (j.sent[i]) begin
+        expected = reference.sent[i];
+        got      = j.sent[i];
+        if (j.model.cfg.blank[expected.die]) begin
+          expected.data = 32'h0;
+        end
+        if (got.strobe != expected.strobe || got.die != expected.die || got.addr != expected.addr
+            || got.sol != expected.sol || got.data !== expected.data || got.delay != expected.delay) begin
+          fail($sformatf("job %s word %0d: strobe %0d die %0d addr %0d sol %0d data %08h at +%0d, without BLANK strobe %0d die %0d addr %0d sol %0d data %08h at +%0d",
+                         j.name, i, got.strobe, got.die, got.addr, got.sol, got.data, got.delay,
+                         expected.strobe, expected.die, expected.addr, expected.sol, reference.sent[i].data,
+                         expected.delay));
+        end
+      end
+      for (int b = 0; b < j.batches; b++) begin
+        if (j.batch_first[b] - j.batch_first[0] != reference.batch_first[b] - reference.batch_first[0]
+            || j.batch_last[b] - j.batch_first[0] != reference.batch_last[b] - reference.batch_first[0]) begin
+          fail($sformatf("job %s: batch %0d taken at other cycles than without BLANK", j.name, b));
+        end
+      end
+    endfunction
+
+    // Expected UNDERRUN: a late line of the job without BLANK sets it only
+    // where its die is not under BLANK
+    function bit blank_underrun(job_record reference, pdp_model m);
+      bit flag;
+      flag = 1'b0;
+      for (int d = 0; d < DIES; d++) begin
+        if (reference.late[d] > 0 && m.late_line_sets_underrun(d)) begin
+          flag = 1'b1;
+        end
+      end
+      return flag;
+    endfunction
+
+    function string blank_name(bit [DIES-1:0] mask);
+      string name;
+      name = "blank";
+      for (int d = 0; d < DIES; d++) begin
+        if (mask[d]) begin
+          name = $sformatf("%s_%0d", name, d);
+        end
+      end
+      return name;
+    endfunction
+
+    // Job of the same image and map with the configuration now written
+    function job_record job_blank_copy(string name, job_record source);
+      pdp_model  m;
+      job_record j;
+      m          = model_from_registers();
+      m.image    = source.model.image;
+      m.fire     = source.model.fire;
+      m.computed = source.model.computed;
+      for (int d = 0; d < DIES; d++) begin
+        if (m.cfg.stagger[d] != source.model.cfg.stagger[d] || m.cfg.offset[d] != source.model.cfg.offset[d]
+            || m.cfg.start_addr[d] != source.model.cfg.start_addr[d]) begin
+          fail("bench: a die's configuration other than BLANK changed between copies of a job");
+        end
+      end
+      j = new(name, m);
+      return j;
+    endfunction
+
+    // Each die blanked alone, dies 1 and 3, then all four, against the same
+    // job without BLANK. Dies 1 and 3 have late lines.
+    task test_blank_dies();
+      job_record  reference;
+      job_record  j;
+      bit [DIES-1:0] masks [6];
+      bit         underrun;
+
+      masks = '{4'b0010, 4'b1000, 4'b0001, 4'b0100, 4'b1010, 4'b1111};
+      config_defaults(16);
+      config_write(5, 32'd7);
+      config_write(6, die_word(2, 12, 5));
+      config_write(7, die_word(0, 0, 0));
+      config_write(8, die_word(3, 40, 39));
+      config_write(9, die_word(1, 25, 17));
+      reference = job_new("blank_none", 16);
+      blank_job(reference, masks[0], 1'b1);
+      if (reference.late[0] != 0 || reference.late[1] != 2 || reference.late[2] != 0 || reference.late[3] != 1) begin
+        fail($sformatf("late die lines %p, expected '{0, 2, 0, 1}", reference.late));
+      end
+
+      for (int i = 0; i < 6; i++) begin
+        j        = job_blank_copy(blank_name(masks[i]), reference);
+        underrun = blank_underrun(reference, j.model);
+        blank_job(j, (i < 5) ? masks[i + 1] : 4'b0000, underrun);
+        blank_compare(reference, j);
+      end
+    endtask
+
+    // ==========================================================================
     // Test job_rules
     // ==========================================================================
 
@@ -2179,7 +2423,11 @@
       job_record   j;
       int          unmapped [$];
 
-      // Reset values
+      // Reset values, METAL_REV first
+      reg_read(REG_ID, data);
+      if (data[3:0] !== METAL_REV) begin
+        fail($sformatf("METAL_REV reads %0d, expected %0d", data[3:0], METAL_REV));
+      end
       reg_expect(REG_ID, ID_VALUE, "ID");
       reg_expect(REG_CTRL, 32'h0, "CTRL");
       reg_expect(REG_STATUS, 32'h0000_0010, "STATUS after reset");
@@ -2199,6 +2447,14 @@
         config_write(i, values[i]);
       end
       config_expect_all("random value written");
+      for (int d = 0; d < DIES; d++) begin
+        config_write(6 + d, 32'h0);
+      end
+      for (int d = 0; d < DIES; d++) begin
+        config_write(6 + d, 32'h0100_0000);
+        config_expect_all($sformatf("BLANK of die %0d alone written", d));
+        config_write(6 + d, 32'h0);
+      end
       config_write(5, 32'd40);
       reg_expect(REG_ROTATION, 32'd39, "ROT_STEP of 40");
       config_write(5, 32'd38);
@@ -2282,6 +2538,9 @@
       if (sb_skipped == 0 || sb_blank == 0) begin
         fail("the job did not skip a strobe and send a blank line");
       end
+      if (sb_skips_judged == 0) begin
+        fail("bench: no skipped strobe arrived clearly while another was held");
+      end
       pclk_cycles(600);
       strobe_mode = STROBE_OFF;
       wait_done(status);
@@ -2879,7 +3138,10 @@
         end
         "reset_print":   test_reset_print();
         "reset_fabric":  test_reset_fabric();
-        "overrun":       test_overrun();
+        "overrun": begin
+          test_overrun();
+          test_blank_dies();
+        end
         "job_rules": begin
           test_job_rules();
           test_late_underrun();
