diff -ruN a/model/ahm_model.sv b/model/ahm_model.sv
--- a/model/ahm_model.sv
+++ b/model/ahm_model.sv
@@ -336,6 +336,7 @@
     int          top_drop_count;
     int          drop_count [SLICES];
     int          hazard_count [SLICES];
+    int          clip_count [SLICES];
     int          pass_count;
     int          overrun_count;
 
@@ -365,6 +366,7 @@
       for (int s = 0; s < SLICES; s++) begin
         drop_count[s] = 0;
         hazard_count[s] = 0;
+        clip_count[s] = 0;
         last_slot[s] = -100;
       end
       re_count = new[ANTENNAS];
@@ -449,7 +451,8 @@
         end
 
         // read-modify-write, losing the older update when a row is read
-        // again before its write lands
+        // again before its write lands. A clipped sample reads its row and
+        // writes nothing, so the write of an earlier update stands.
         for (int k = 0; k < kept[s].size(); k++) begin
           int a = kept[s][k].antenna;
           int b = subband_of[k];
@@ -463,7 +466,8 @@
             base = memory[row];
           end
           previous[row] = base;
-          memory[row] = add_update(base, u, epoch);
+          if (kept[s][k].clip) clip_count[s]++;
+          else memory[row] = add_update(base, u, epoch);
           last_read[row] = issue;
         end
       end
diff -ruN a/rtl/ahm_bank.v b/rtl/ahm_bank.v
--- a/rtl/ahm_bank.v
+++ b/rtl/ahm_bank.v
@@ -2,7 +2,8 @@
 // An operation enters on the bank's read slot, its read data is registered
 // beside the macros, the add runs in the next cycle and the result is written
 // three cycles after the read. Besides updates the bank runs readback reads,
-// which write the record back as zero, and the clear writes after reset.
+// which write the record back as zero, and the clear writes after reset. An
+// update flagged as clipped reads its row and writes nothing back.
 module ahm_bank (
     input  wire         clk,
     input  wire         rst_n,
@@ -25,6 +26,7 @@
 
     output wire         readback_valid,
     output wire [255:0] read_data,
+    output reg          write_clip,
     output reg          hazard
 );
 
@@ -235,14 +237,6 @@
     reg       write_enable;
     reg [7:0] address;
 
-    // The clip flag is held beside the write enable but not used in this
-    // revision. It must survive synthesis because the clipping change gates
-    // the write enable with it.
-    /* verilator lint_off UNUSEDSIGNAL */
-    (* keep = "true" *)
-    reg       write_clip;
-    /* verilator lint_on UNUSEDSIGNAL */
-
     always @(posedge clk) begin
         if (!rst_n) begin
             chip_enable <= 1'b0;
@@ -255,6 +249,13 @@
         end
     end
 
+    // A clipped update loses its write at the macro pins, beside the base
+    // revision's write_clip register, so that the frozen layout gains one
+    // gate a bank. The macro then reads the row in the write slot. Nothing
+    // takes that data, because the read data register loads only after a
+    // read slot.
+    wire macro_write_enable = write_enable & ~write_clip;
+
     always @(posedge clk) begin
         if (add_valid) begin
             address <= add_row;
@@ -266,7 +267,7 @@
     ahm_sram_256x128 u_sram_low (
         .clk          (clk),
         .chip_enable  (chip_enable),
-        .write_enable (write_enable),
+        .write_enable (macro_write_enable),
         .address      (address),
         .write_data   (write_data[127:0]),
         .read_data    (macro_read_data[127:0])
@@ -275,7 +276,7 @@
     ahm_sram_256x128 u_sram_high (
         .clk          (clk),
         .chip_enable  (chip_enable),
-        .write_enable (write_enable),
+        .write_enable (macro_write_enable),
         .address      (address),
         .write_data   (write_data[255:128]),
         .read_data    (macro_read_data[255:128])
diff -ruN a/rtl/ahm_slice.v b/rtl/ahm_slice.v
--- a/rtl/ahm_slice.v
+++ b/rtl/ahm_slice.v
@@ -159,6 +159,7 @@
     wire [3:0]    readback_valid;
     wire [1023:0] read_data;
     wire [3:0]    hazards;
+    wire [3:0]    clips;
     wire          clear_request;
     wire [7:0]    clear_row;
 
@@ -185,6 +186,7 @@
                 .clear_row        (clear_row),
                 .readback_valid   (readback_valid[bank]),
                 .read_data        (read_data[256 * bank +: 256]),
+                .write_clip       (clips[bank]),
                 .hazard           (hazards[bank])
             );
         end
@@ -218,16 +220,15 @@
         .input_drop        (input_drop),
         .collision_drops   (collision_drops),
         .hazards           (hazards),
+        .clips             (clips),
         .clear_request     (clear_request),
         .clear_row         (clear_row),
         .stat_drop_count   (stat_drop_count),
         .stat_hazard_count (stat_hazard_count),
+        .stat_clip_count   (stat_clip_count),
         .stat_ready        (stat_ready)
     );
 
-    // Clipped samples are counted only in the clipping revision.
-    assign stat_clip_count = 8'd0;
-
     // Scan chains are stitched in layout.
     assign scan_out = 8'd0;
 
diff -ruN a/rtl/ahm_slice_status.v b/rtl/ahm_slice_status.v
--- a/rtl/ahm_slice_status.v
+++ b/rtl/ahm_slice_status.v
@@ -6,12 +6,14 @@
     input  wire       input_drop,
     input  wire [1:0] collision_drops,
     input  wire [3:0] hazards,
+    input  wire [3:0] clips,
 
     output wire       clear_request,
     output wire [7:0] clear_row,
 
     output reg  [7:0] stat_drop_count,
     output reg  [7:0] stat_hazard_count,
+    output reg  [7:0] stat_clip_count,
     output reg        stat_ready
 );
 
@@ -42,16 +44,34 @@
     wire [1:0] drop_increment = {1'b0, input_drop} + {1'b0, collision_drops[0]} + {1'b0, collision_drops[1]};
     wire [2:0] hazard_increment = {2'd0, hazards[0]} + {2'd0, hazards[1]} + {2'd0, hazards[2]} + {2'd0, hazards[3]};
 
+    // The four banks' clip flags are summed a cycle ahead of the count,
+    // because their registers sit beside macros up to 150 um apart and the
+    // sum and the saturating add do not fit in one cycle after them.
+    reg [2:0] clip_increment;
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            clip_increment <= 3'd0;
+        end else begin
+            clip_increment <= {2'd0, clips[0]} + {2'd0, clips[1]} + {2'd0, clips[2]} + {2'd0, clips[3]};
+        end
+    end
+
     wire [8:0] drop_total = {1'b0, stat_drop_count} + {7'd0, drop_increment};
     wire [8:0] hazard_total = {1'b0, stat_hazard_count} + {6'd0, hazard_increment};
+    wire [8:0] clip_total = {1'b0, stat_clip_count} + {6'd0, clip_increment};
 
+    // The clip count clears only with the slice's reset, like the other
+    // counters. The ring reads it and has no way to clear it.
     always @(posedge clk) begin
         if (!rst_n) begin
             stat_drop_count <= 8'd0;
             stat_hazard_count <= 8'd0;
+            stat_clip_count <= 8'd0;
         end else begin
             stat_drop_count <= drop_total[8] ? 8'd255 : drop_total[7:0];
             stat_hazard_count <= hazard_total[8] ? 8'd255 : hazard_total[7:0];
+            stat_clip_count <= clip_total[8] ? 8'd255 : clip_total[7:0];
         end
     end
 
diff -ruN a/tb/ahm_tb.sv b/tb/ahm_tb.sv
--- a/tb/ahm_tb.sv
+++ b/tb/ahm_tb.sv
@@ -238,7 +238,8 @@
     bit same = (model.top_drop_count == model_other_phase.top_drop_count);
     for (int s = 0; s < SLICES; s++)
       same &= (model.drop_count[s] == model_other_phase.drop_count[s]) &&
-              (model.hazard_count[s] == model_other_phase.hazard_count[s]);
+              (model.hazard_count[s] == model_other_phase.hazard_count[s]) &&
+              (model.clip_count[s] == model_other_phase.clip_count[s]);
     foreach (p0.words[a]) same &= (p0.words[a] == p1.words[a]);
     if (!same) fail("test stream gives different results at the two read phases");
   endfunction
@@ -567,7 +568,7 @@
     for (int s = 0; s < SLICES; s++) begin
       ring_expect(1 + s, 0, model.saturate8(model.drop_count[s]));
       ring_expect(1 + s, 1, model.saturate8(model.hazard_count[s]));
-      ring_expect(1 + s, 2, 0);
+      ring_expect(1 + s, 2, model.saturate8(model.clip_count[s]));
       ring_expect(1 + s, 3, 1, 1);
     end
     ring_expect(5, 0, model.saturate8(model.pass_count));
@@ -595,6 +596,7 @@
   `include "ahm_tb_tests.svh"
   `include "ahm_tests_review.svh"
   `include "ahm_tests_limits.svh"
+  `include "ahm_tests_clip.svh"
 
   task automatic run_test(string name);
     case (name)
diff -ruN a/tb/ahm_tb_tests.svh b/tb/ahm_tb_tests.svh
--- a/tb/ahm_tb_tests.svh
+++ b/tb/ahm_tb_tests.svh
@@ -205,7 +205,8 @@
     check_equal("overrun count", model.overrun_count, 1);
   endtask
 
-  // All samples of one RE at I = Q = -2048 with the reference at -32768
+  // All samples of one RE at I = Q = -2048 with the reference at -32768,
+  // flagged as clipped, so that none of them is accumulated
   task automatic send_corner_re(order_t order, bit slot_end);
     for (int j = 0; j < 8; j++) begin
       beat_t b = stim.beat(order[j], -32768, -32768, 0);
@@ -222,7 +223,8 @@
 
   // Full-rate symbols of full-scale samples. I = -2048 with Q = 0 or -2048
   // gives the largest c2r and c2i terms, and the reference of -32768 the
-  // largest xr.
+  // largest xr. They carry no clip flag, because a clipped sample would
+  // never reach the count limit.
   task automatic send_limit_symbol(int res, bit slot_end);
     order_t order = stimulus::identity_order();
     for (int re = 0; re < res; re++) begin
@@ -234,7 +236,7 @@
         for (int l = 0; l < LANES; l++) begin
           beats[j].lane[l].i = beats[j].lane[l].antenna[0] ? 2047 : -2048;
           beats[j].lane[l].q = beats[j].lane[l].antenna[1] ? 0 : -2048;
-          beats[j].lane[l].clip = 1;
+          beats[j].lane[l].clip = 0;
         end
         send_beat(beats[j], 0);
       end
@@ -244,8 +246,10 @@
 
   task automatic test_clip();
     order_t order = stimulus::identity_order();
-    watchdog_cycles = 120000;
+    watchdog_cycles = 200000;
     stim.null_period = 4;
+    check_clip_count();
+
     reset_all();
     lane_density_permille = 800;
 
diff -ruN a/tb/ahm_tests_clip.svh b/tb/ahm_tests_clip.svh
--- a/tb/ahm_tests_clip.svh
+++ b/tb/ahm_tests_clip.svh
@@ -0,0 +1,99 @@
+// Clipped samples: excluded from every record and counted per slice in CLIP_COUNT.
+
+  // Clip plan of the count run. Antennas 3 and 11 (slice 0, one beat, both
+  // slice lanes), 22 and 41 are clipped in every RE. Antennas 4, 26, 29, 32,
+  // 40 and 55 are clipped in every third RE from the first, which is the
+  // first write of their records in the slot. Between them the clipped
+  // samples reach each of the four bank positions and both slice lanes.
+  function automatic bit clip_planned(int antenna, int re);
+    case (antenna)
+      3, 11, 22, 41: return 1;
+      4, 26, 29, 32, 40, 55: return re % 3 == 0;
+      default: return 0;
+    endcase
+  endfunction
+
+  function automatic bit null_re(int re);
+    return stim.null_period > 0 && re % stim.null_period == stim.null_period - 1;
+  endfunction
+
+  int clip_sent [SLICES];
+
+  // One RE in identity order with the planned flags, every sample of
+  // clipped_slice clipped as well. A clipped sample is made full scale, so
+  // that it would move every metric of its antenna if it were accumulated.
+  task automatic send_clip_re(int re, bit slot_end, int clipped_slice);
+    beat_t beats [$];
+    stim.re_beats(stimulus::identity_order(), re, slot_end, slot_end, beats);
+    foreach (beats[j]) begin
+      for (int l = 0; l < LANES; l++) begin
+        int a = beats[j].lane[l].antenna;
+        bit clip = clip_planned(a, re) || (a >> 4) == clipped_slice;
+        beats[j].lane[l].clip = clip;
+        if (clip) begin
+          beats[j].lane[l].i = 2047;
+          beats[j].lane[l].q = 2047;
+          clip_sent[a >> 4]++;
+        end
+      end
+      send_beat(beats[j], (re % 2 == 0) ? -1 : 0);
+    end
+    while (lane_queue.size() >= 16) @(posedge clk);
+  endtask
+
+  // The model's totals against counts made here from the plan alone, so
+  // that the model is held to the exclusion as well as the design
+  function automatic void check_clip_totals(pass_result pass, int res, int clipped_slice);
+    for (int a = 0; a < ANTENNAS; a++) begin
+      int samples = 0;
+      int nulls = 0;
+      for (int re = 0; re < res; re++)
+        if (!clip_planned(a, re) && (a >> 4) != clipped_slice) begin
+          if (null_re(re)) nulls++;
+          else samples++;
+        end
+      if (pass.totals[a].nt != samples || pass.totals[a].n0t != nulls)
+        fail($sformatf("model totals of antenna %0d: N %0d and N0 %0d, expected %0d and %0d",
+                       a, pass.totals[a].nt, pass.totals[a].n0t, samples, nulls));
+    end
+  endfunction
+
+  task automatic expect_clip_counts(string what);
+    wait_status();
+    for (int s = 0; s < SLICES; s++) begin
+      check_equal($sformatf("model CLIP_COUNT of slice %0d, %s", s, what), model.clip_count[s], clip_sent[s]);
+      ring_expect(1 + s, 2, (clip_sent[s] > 255) ? 255 : clip_sent[s]);
+    end
+  endtask
+
+  task automatic check_clip_count();
+    reset_all();
+    lane_density_permille = 800;
+    foreach (clip_sent[s]) clip_sent[s] = 0;
+
+    // slot 0: the plan alone
+    for (int re = 0; re < 24; re++) send_clip_re(re, re == 23, -1);
+    wait_pass();
+    check_clip_totals(model.finished[0], 24, -1);
+    check_equal("clipped samples of slice 0 in slot 0", clip_sent[0], 56);
+    expect_clip_counts("slot 0");
+
+    // slot 1: every sample of slice 2 clipped as well, which takes its
+    // count past 255
+    for (int re = 0; re < 20; re++) send_clip_re(re, re == 19, 2);
+    wait_pass();
+    check_clip_totals(model.finished[1], 20, 2);
+    if (clip_sent[2] <= 255) fail($sformatf("slice 2 received only %0d clipped samples", clip_sent[2]));
+    expect_clip_counts("slot 1");
+    expect_results(2);
+    check_status();
+
+    // CLIP_COUNT is read-only
+    for (int s = 0; s < SLICES; s++) ring_write(1 + s, 2, 0);
+    expect_clip_counts("after ring writes");
+
+    // a core reset alone clears it
+    reset_core_alone(20);
+    foreach (clip_sent[s]) clip_sent[s] = 0;
+    expect_clip_counts("after a core reset");
+  endtask
