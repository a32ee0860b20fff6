Release 1.1: the testbench reads the frame-fault counts.

Wherever the counts are read, CUR_FRAME_FAULTS is expected to be the record plus pixel faults, saturated at
2^24 - 1, and PREV_FRAME_FAULTS the count of the frame before: in the traffic of the workload across its first frame
start, at the frame boundaries, in both frames of the counts run and before and after the saturation run's frame
starts. The registers run checks the revision in ID and that a write leaves both counts as they were, and the reads
in traffic of the registers and random runs take in 0x17. The model test reads both registers and the ID.

--- a/tb/wmv_model_test.sv
+++ b/tb/wmv_model_test.sv
@@ -216,7 +216,10 @@
     expect_equal("tile1_record_faults", model.first().read(REG_CUR_RECORD_FAULTS), 1);
     expect_equal("tile1_pixel_checks", model.first().read(REG_CUR_PIXEL_CHECKS), 2 * LANES);
     expect_equal("tile1_pixel_faults", model.first().read(REG_CUR_PIXEL_FAULTS), LANES);
+    expect_equal("tile1_frame_faults", model.first().read(REG_CUR_FRAME_FAULTS), 1 + LANES);
+    expect_equal("previous_frame_faults", model.first().read(REG_PREV_FRAME_FAULTS), 0);
     expect_equal("status_tag", model.first().read(REG_STATUS), 32'h7);
+    expect_equal("id_revision", model.first().read(REG_ID), 32'h574D5610 | LANES);
   endtask
 
   initial begin
--- a/tb/wmv_tb.sv
+++ b/tb/wmv_tb.sv
@@ -770,10 +770,16 @@
         fail($sformatf("%s register %02h reads %h, the test expects %h under mask %h", what, addr, value, wanted, mask));
     endtask
 
+    // The frame-fault count is the sum of the fault counts, up to its own saturation.
     task automatic expect_counts(int record_faults, int pixel_faults, int pixel_checks, string what);
+      longint frame_faults;
+      frame_faults = longint'(record_faults) + longint'(pixel_faults);
+      if (frame_faults > longint'(COUNT_MAX))
+        frame_faults = longint'(COUNT_MAX);
       expect_reg(REG_CUR_RECORD_FAULTS, record_faults, {what, " record faults"});
       expect_reg(REG_CUR_PIXEL_FAULTS, pixel_faults, {what, " pixel faults"});
       expect_reg(REG_CUR_PIXEL_CHECKS, pixel_checks, {what, " pixel checks"});
+      expect_reg(REG_CUR_FRAME_FAULTS, 32'(frame_faults), {what, " frame faults"});
     endtask
 
     // Clear freeze and re-arm the log with no traffic in flight.
@@ -837,6 +843,13 @@
           while (!(beats_sent >= 8 * 64)) next_cycle();
           write_reg(REG_COMMAND, 32'h1);
           expect_masked(REG_STATUS, 32'h1, 32'h0, "freeze cleared");
+
+          // frame-fault counts while CUR and PREV change banks at the first frame start
+          while (!(beats_sent >= per_frame - 64)) next_cycle();
+          while (beats_sent < per_frame + 64) begin
+            read_reg(REG_CUR_FRAME_FAULTS, value);
+            read_reg(REG_PREV_FRAME_FAULTS, value);
+          end
           while (!(beats_sent >= per_frame + 2 * 64)) next_cycle();
           write_reg(REG_COMMAND, 32'h1);
           while (!(beats_sent >= per_frame + per_frame / 2)) next_cycle();
@@ -860,6 +873,8 @@
       checks_window = last_beat_edge - first_beat_edge + 1;
       expect_reg(REG_CUR_PIXEL_CHECKS, per_frame * LANES, "last frame");
       expect_reg(REG_PREV_RECORD_FAULTS, 1, "second frame");
+      expect_reg(REG_CUR_FRAME_FAULTS, 0, "last frame");
+      expect_reg(REG_PREV_FRAME_FAULTS, 1, "second frame");
       tap_latency[0] = probe_freeze_result.exists("lane0") ? probe_freeze_result["lane0"] : -1;
       tap_latency[1] = probe_freeze_result.exists("lane1") ? probe_freeze_result["lane1"] : -1;
       record_latency = probe_freeze_result.exists("record") ? probe_freeze_result["record"] : -1;
@@ -1133,6 +1148,7 @@
         expect_reg(REG_PREV_PIXEL_FAULTS, limit, "frame before");
         expect_reg(REG_PREV_PIXEL_CHECKS, 4 * 16 * LANES, "frame before");
         expect_reg(REG_PREV_RECORD_FAULTS, 0, "frame before");
+        expect_reg(REG_PREV_FRAME_FAULTS, limit, "frame before");
         expect_counts(1, 0, 4 * 16 * LANES, "frame after");
         clear_all();
       end
@@ -1264,6 +1280,7 @@
       expect_masked(REG_STATUS, 32'h1, 32'h0, "bad tile 0 every frame");
       expect_counts(0, 0, 3 * 16 * LANES, "last frame from tile 1");
       expect_reg(REG_PREV_RECORD_FAULTS, 1, "frame before");
+      expect_reg(REG_PREV_FRAME_FAULTS, 1, "frame before");
       clear_all();
       configure(REG_FREEZE_LIMIT, 1);
 
@@ -1336,6 +1353,7 @@
       logic [31:0] data;
 
       check_reset_values("after reset");
+      expect_masked(REG_ID, 32'h0000_00F0, 32'h0000_0010, "revision");
 
       // write and read back, undefined bits read 0, read-only and unmapped writes change nothing
       write_reg(REG_CONTROL, 32'hFFFF_FFFF);
@@ -1413,7 +1431,7 @@
             fail("freeze after clear");
           // reads in traffic
           for (int k = 0; k < 12; k++) begin
-            read_reg(6'($urandom_range(8, 22)), value);
+            read_reg(6'($urandom_range(8, 23)), value);
           end
           while (!(beats_sent >= 11 * 64)) next_cycle();
           expect_masked(REG_STATUS, 32'h1, 32'h1, "later fault");
@@ -1452,6 +1470,13 @@
       drain();
       inject_beat.delete();
       expect_counts(0, 4, 12 * 64 * LANES, "lowered limit");
+      expect_reg(REG_PREV_FRAME_FAULTS, 2, "frame before");
+
+      // the frame-fault counts are read-only
+      write_reg(REG_CUR_FRAME_FAULTS, 32'hFFFF_FFFF);
+      write_reg(REG_PREV_FRAME_FAULTS, 32'h0);
+      expect_reg(REG_CUR_FRAME_FAULTS, 4, "after a write");
+      expect_reg(REG_PREV_FRAME_FAULTS, 2, "after a write");
       configure(REG_FREEZE_LIMIT, 1);
       configure(REG_AREA_MAX, 32'h7FFF_FFFF);
       clear_all();
@@ -1752,7 +1777,7 @@
             reads = $urandom_range(3, 10);
             for (int k = 0; k < reads; k++) begin
               idle(int'($urandom_range(5, 40)));
-              read_reg(6'($urandom_range(8, 22)), value);
+              read_reg(6'($urandom_range(8, 23)), value);
             end
             if ($urandom_range(1))
               write_reg(REG_COMMAND, $urandom_range(1, 3));
@@ -1766,7 +1791,7 @@
         drain();
         settle();
         wait_port_idle();
-        for (int addr = 8; addr <= 22; addr++)
+        for (int addr = 8; addr <= 23; addr++)
           read_reg(6'(addr), value);
       end
     endtask
@@ -1876,6 +1901,7 @@
     task automatic test_counts();
       longint cycles;
       logic [31:0] limit [2];
+      logic [31:0] value;
       cycles = 65540;
       limit[0] = 32'h0001_0000;
       limit[1] = 32'h0001_FFFF;
@@ -1883,6 +1909,11 @@
       for (int frame = 0; frame < 2; frame++) begin
         configure(REG_FREEZE_LIMIT, limit[frame]);
         start_stream(cycles, 1, 16'd1, 32'h0000_0001);
+        if (frame == 1) begin
+          wait_stream_index(cycles / 2);
+          read_reg(REG_CUR_FRAME_FAULTS, value);
+          read_reg(REG_PREV_FRAME_FAULTS, value);
+        end
         wait_stream();
         drain();
         expect_counts(int'(cycles), int'(2 * cycles), int'(2 * cycles), $sformatf("frame %0d", frame));
@@ -1892,6 +1923,7 @@
       expect_reg(REG_PREV_RECORD_FAULTS, cycles, "frame 0");
       expect_reg(REG_PREV_PIXEL_FAULTS, 2 * cycles, "frame 0");
       expect_reg(REG_PREV_PIXEL_CHECKS, 2 * cycles, "frame 0");
+      expect_reg(REG_PREV_FRAME_FAULTS, 3 * cycles, "frame 0");
       configure(REG_FREEZE_LIMIT, 32'd1);
     endtask
 
@@ -1911,8 +1943,10 @@
       // just before and after the frame-fault count meets the limit, and after the pixel counts saturate
       wait_stream_index(64'd5592300);
       expect_masked(REG_STATUS, 32'h1, 32'h0, "frame faults below the limit");
+      read_reg(REG_CUR_FRAME_FAULTS, value);
       wait_stream_index(64'd5592500);
       expect_masked(REG_STATUS, 32'h1, 32'h1, "frame faults at the limit");
+      expect_reg(REG_CUR_FRAME_FAULTS, 24'hFF_FFFF, "saturated frame faults");
       wait_stream_index(64'd8388620 - 64'd100);
       read_reg(REG_CUR_PIXEL_FAULTS, value);
       read_reg(REG_CUR_PIXEL_CHECKS, value);
@@ -1935,10 +1969,13 @@
         wait_stream();
         drain();
         expect_counts(0, 128, 128, $sformatf("frame %0d after saturation", frame));
-        if (frame == 0)
+        if (frame == 0) begin
           expect_reg(REG_PREV_PIXEL_FAULTS, 24'hFF_FFFF, "saturated frame");
+          expect_reg(REG_PREV_FRAME_FAULTS, 24'hFF_FFFF, "saturated frame");
+        end
       end
       expect_reg(REG_PREV_PIXEL_FAULTS, 128, "frame before");
+      expect_reg(REG_PREV_FRAME_FAULTS, 128, "frame before");
       clear_all();
       configure(REG_FREEZE_LIMIT, 32'd1);
     endtask
