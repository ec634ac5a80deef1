--- a/model/clf_model.sv
+++ b/model/clf_model.sv
@@ -47,6 +47,8 @@
     window = int'(word[30:22]);
     product = 26'(crystal[13:0]) * 26'(word[11:0]);
     energy = (t <= window && t >= -window) ? product[25:10] : 16'd0;
+    // dead-crystal mask
+    if (word[31]) energy = 16'd0;
     if (energy < crystal_thr) energy = 16'd0;
     return energy;
   endfunction
--- a/tb/clf_tb.sv
+++ b/tb/clf_tb.sv
@@ -644,6 +644,28 @@
         end
     endfunction
 
+    // runs that place crystals for another purpose clear the random spare
+    // bits, because the dead-crystal mask would remove about half of them
+    function automatic void clear_spare_bits();
+      for (int lane = 0; lane < LANES; lane++)
+        for (int address = 0; address < WORDS; address++)
+          cal[lane][address][31] = 1'b0;
+    endfunction
+
+    // About one word in 16 is dead, as in a working detector. The bits come
+    // from a generator of their own, so that the frames that follow are
+    // those of revision A's run and both power figures see the same stream.
+    function automatic void draw_spare_bits(int one_in);
+      logic [31:0] state = 32'h6A09_E667;
+      for (int lane = 0; lane < LANES; lane++)
+        for (int address = 0; address < WORDS; address++) begin
+          state = state ^ (state << 13);
+          state = state ^ (state >> 17);
+          state = state ^ (state << 5);
+          cal[lane][address][31] = state % 32'(one_in) == 0;
+        end
+    endfunction
+
     function automatic logic [31:0] background_word(int energy_low, int energy_high);
       logic [31:0] word;
       word[12:0] = 13'(between(energy_low, energy_high));
@@ -833,7 +855,10 @@
     // 1: back-to-back realistic frames over every phase and turn bin
     task automatic run_workload();
       int frames = 96;
+      int crystals = 0;
+      int dead = 0;
       fill_calibration(12'h380, 12'h480);
+      draw_spare_bits(16);
       fill_background(0, 600);
       for (int lane = 0; lane < LANES; lane++)
         for (int address = 0; address < WORDS; address++)
@@ -846,6 +871,12 @@
       stream_start_ns = longint'($realtime);
       for (int i = 0; i < frames; i++) begin
         workload_map(i % 8, between(2, 9));
+        for (int r = 0; r < ROWS; r++)
+          for (int c = 0; c < COLUMNS; c++)
+            if (map[r][c][13:0] != 0) begin
+              crystals++;
+              if (cal[c % 8][32 * (i % 8) + 2 * r + c / 8][31]) dead++;
+            end
         stage_frame(i % 8, (i * 7 + i / 16) % 16);
       end
       release_staged();
@@ -857,6 +888,7 @@
       verify_registers("after the workload");
       verify_banks();
       check_timing("workload");
+      $display("note: workload: %0d of %0d crystals with energy are dead", dead, crystals);
       report_latency(1);
       $display("FIGURE stream_start_ns %0d", stream_start_ns);
       $display("FIGURE stream_end_ns %0d", stream_end_ns);
@@ -885,6 +917,7 @@
     // seeds next to the last crystal, then a frame back to back
     task automatic frame_end_case();
       fill_calibration(12'h3C0, 12'h440);
+      clear_spare_bits();
       fill_background(0, 400);
       need_turn(3);
       need_turn(9);
@@ -953,6 +986,7 @@
       axi_transfer status;
       int frame_a;
       fill_calibration(12'h400, 12'h400);
+      clear_spare_bits();
       for (int address = 0; address < WORDS; address++) begin
         int turn = address / 16;
         logic [31:0] word = '0;
@@ -1093,6 +1127,7 @@
       axi_transfer clear;
       clf_frame last_frame;
       fill_calibration(12'h400, 12'h480);
+      clear_spare_bits();
       fill_background(0, 500);
       need_turn(5);
       handover_map();
@@ -1665,6 +1700,7 @@
     task automatic run_reset(bit core);
       bit axi = !core;
       fill_calibration(12'h400, 12'h500);
+      clear_spare_bits();
       fill_background(0, 1200);
       for (int turn = 0; turn < 16; turn++) need_turn(turn);
       for (int lane = 0; lane < LANES; lane++)
@@ -1742,6 +1778,7 @@
     // 9: aborted frames and drops
     task automatic run_abort();
       fill_calibration(12'h400, 12'h480);
+      clear_spare_bits();
       fill_background(0, 3000);
       need_turn(1);
       need_turn(2);
@@ -1832,6 +1869,7 @@
       timing = 1;
       frame_end_case();
       fill_calibration(12'h400, 12'hFFF);
+      clear_spare_bits();
       fill_background(0, 3000);
       need_turn(6);
       for (int lane = 0; lane < LANES; lane++)
@@ -2019,8 +2057,82 @@
       end
     endfunction
 
+    // a dead crystal that would be the seed, a seed with a dead neighbour, a
+    // dead crystal over a live one in every lane and a lone dead crystal,
+    // marked dead only in the words of phase bin 2
+    function automatic void dead_crystal_map(int phase);
+      clear_map();
+      put(3, 5, 9000, phase, 0);
+      put(3, 4, 3000, phase, 0);
+      put(3, 6, 2500, phase, 0);
+      put(2, 5, 2000, phase, 0);
+      put(6, 10, 8000, phase, 0);
+      put(6, 11, 3000, phase, 0);
+      put(7, 10, 2000, phase, 0);
+      put(5, 9, 1000, phase, 0);
+      for (int c = 0; c < 8; c += 2) begin
+        put(9, c, 12000, phase, 0);
+        put(10, c, 1000 + 100 * c, phase, 0);
+        put(13, c + 9, 12000, phase, 0);
+        put(14, c + 9, 1000 + 100 * (c + 9), phase, 0);
+      end
+      put(15, 0, 7000, phase, 0);
+      if (phase == 2) begin
+        mark_dead(3, 5, phase);
+        mark_dead(6, 11, phase);
+        for (int c = 0; c < 8; c += 2) begin
+          mark_dead(9, c, phase);
+          mark_dead(13, c + 9, phase);
+        end
+        mark_dead(15, 0, phase);
+      end
+    endfunction
+
+    function automatic void mark_dead(int r, int c, int phase);
+      cal[c % 8][32 * phase + 2 * r + c / 8][31] = 1'b1;
+    endfunction
+
+    task automatic frame_of_phase(int phase, output clf_frame frame);
+      int guard = 0;
+      while (model.current == null || model.current.phase != 3'(phase)) begin
+        @(tick);
+        guard++;
+        if (guard == 2000) begin
+          miss($sformatf("no frame of phase bin %0d started", phase));
+          break;
+        end
+      end
+      frame = model.current;
+    endtask
+
+    // records and sum against clusters worked out by hand (row, column and
+    // cluster sum of each), none of them background
+    function automatic void expect_clusters(clf_frame frame, string what, int expected[$]);
+      longint sum = 0;
+      if (frame == null || !frame.sum_seen) begin
+        miss($sformatf("%s: frame sent no sum", what));
+        return;
+      end
+      if (frame.received.size() != expected.size() / 3)
+        miss($sformatf("%s: frame %0d sent %0d records, expected %0d", what, frame.number, frame.received.size(),
+                       expected.size() / 3));
+      for (int i = 0; i < expected.size() / 3; i++) begin
+        logic [31:0] want = pack_record(0, expected[3*i], expected[3*i+1], 10'd0, record_energy(expected[3*i+2]));
+        sum += expected[3*i+2];
+        if (i < frame.received.size() && frame.received[i] != want)
+          miss($sformatf("%s: record %0d is %s, expected %s", what, i, describe_record(frame.received[i]),
+                         describe_record(want)));
+      end
+      if (longint'(frame.sum_value) != sum || frame.sum_flags != 2'b00)
+        miss($sformatf("%s: sum %0d flags %b, expected %0d flags 00", what, frame.sum_value, frame.sum_flags, sum));
+    endfunction
+
     task automatic run_edges();
+      clf_frame dead_frame;
+      clf_frame live_frame;
+      int expected[$];
       fill_calibration(12'h400, 12'h400);
+      clear_spare_bits();
       for (int address = 0; address < WORDS; address++) begin
         background[address] = {1'b1, 10'h3F0, 8'd0, 13'd8191};
         background_needed[address] = 0;
@@ -2162,12 +2274,31 @@
           stage_frame(4, 13 + late);
         end
       end
+
+      // dead crystals in phase bin 2, the same map live in phase bin 3
+      for (int r = 0; r < 16; r++) background[16 * 10 + r] = {1'b0, 10'h200, 8'd0, 13'd8191};
+      need_turn(10);
+      for (int phase = 2; phase < 4; phase++) begin
+        for (int k = 0; k < FRAME_CYCLES; k++)
+          for (int lane = 0; lane < LANES; lane++)
+            cal[lane][32 * phase + k] = {1'b0, 9'd300, 10'd512, 12'h400};
+        dead_crystal_map(phase);
+        stage_frame(phase, 10);
+      end
       load_needed();
       write_settings(0, 0);
       set_run(1);
       release_staged();
+      frame_of_phase(2, dead_frame);
+      frame_of_phase(3, live_frame);
       wait_quiet();
       idle_noise = 0;
+      expected = '{3, 4, 5000, 3, 6, 4500, 6, 10, 11000, 10, 0, 1000, 10, 2, 1200, 10, 4, 1400, 10, 6, 1600,
+                   14, 9, 1900, 14, 11, 2100, 14, 13, 2300, 14, 15, 2500};
+      expect_clusters(dead_frame, "dead crystals", expected);
+      expected = '{3, 5, 16500, 6, 10, 14000, 9, 0, 13000, 9, 2, 13200, 9, 4, 13400, 9, 6, 13600,
+                   13, 9, 13900, 13, 11, 14100, 13, 13, 14300, 13, 15, 14500, 15, 0, 7000};
+      expect_clusters(live_frame, "the same crystals live", expected);
       set_run(0);
       check_idle_status("after the edge frames");
       check_counters("after the edge frames");
@@ -2398,6 +2529,7 @@
 
       // counters from aborted frames and drops, cleared by any write
       fill_calibration(12'h400, 12'h400);
+      clear_spare_bits();
       fill_background(0, 100);
       need_turn(0);
       for (int lane = 0; lane < LANES; lane++)
