Release 1.4: the testbench and the model's unit test check the configuration lock.

A new run (lock) sets up the six registers, locks and writes each again, and checks both by reading back and by
traffic: the enables, the area window, the tolerance, a SEED write refused while the beats step the LFSR and a refused
FREEZE_LIMIT that leaves the limit at 2. It then checks COMMAND under the lock, LOCK written with bit 0 clear and with
all ones, ID at revision 2, refused writes in a dense stream, cfg_rst_n alone, rst_n in mid-traffic, writes back to
back with the lock write, all ones to COMMAND and to 0x0C, and rst_n between setup and lock with the software's
recovery. The reset runs lock before each reset from a random state and put a lock write into the transfers that a
reset meets, and the reset sweep adds a LOCK write at every offset of each reset kind. The registers run expects
revision 2 and leaves 0x0C to the lock run. The unit test drives one control history through the same cases.

--- a/tb/wmv_model_test.sv
+++ b/tb/wmv_model_test.sv
@@ -219,7 +219,125 @@
     expect_equal("tile1_frame_faults", model.first().read(REG_CUR_FRAME_FAULTS), 1 + LANES);
     expect_equal("previous_frame_faults", model.first().read(REG_PREV_FRAME_FAULTS), 0);
     expect_equal("status_tag", model.first().read(REG_STATUS), 32'h7);
-    expect_equal("id_revision", model.first().read(REG_ID), 32'h574D5610 | LANES);
+    expect_equal("id_revision", model.first().read(REG_ID), 32'h574D5620 | LANES);
+  endtask
+
+  // CONFIGURATION LOCK
+  // One control history, driven edge by edge: an access performed at the edge, or a record fault reaching
+  // freeze control, or the clk reset.
+  localparam logic [5:0] ADDRESS_LOCK = 6'h0C;     // own copy, so that the test also runs on an older model
+  longint control_edge = 0;
+
+  function automatic void control_access(wmv_control_model control, bit write, logic [5:0] addr, logic [31:0] wdata);
+    arrivals_t in;
+    access_t access;
+    in = '0;
+    in.edge_number = ++control_edge;
+    access = '{active: 1'b1, write: write, addr: addr, wdata: wdata};
+    control.step(in, access, 1, real'(control_edge), 0);
+  endfunction
+
+  function automatic void control_record_fault(wmv_control_model control);
+    arrivals_t in;
+    in = '0;
+    in.edge_number = ++control_edge;
+    in.record_event = 1'b1;
+    in.record_edge = control_edge;
+    in.record_raw.crc_bad = 1'b1;
+    control.step(in, '0, 0, real'(control_edge), 0);
+  endfunction
+
+  function automatic void control_reset(wmv_control_model control);
+    arrivals_t in;
+    in = '0;
+    in.edge_number = ++control_edge;
+    in.in_reset = 1'b1;
+    control.step(in, '0, 0, real'(control_edge), 0);
+  endfunction
+
+  function automatic logic [5:0] locked_address(int k);
+    case (k)
+      0: return REG_CONTROL;
+      1: return REG_AREA_MIN;
+      2: return REG_AREA_MAX;
+      3: return REG_TOLERANCE;
+      4: return REG_SEED;
+      default: return REG_FREEZE_LIMIT;
+    endcase
+  endfunction
+
+  task automatic test_lock();
+    wmv_control_model control;
+    logic [31:0] setup [6];
+    logic [31:0] reset_value [6];
+    int refused;
+    int taken;
+    setup = '{32'h5E, 32'd61440, 32'd69632, 32'h0000_1004, 32'h1234, 32'd2};
+    reset_value = '{32'h7E, 32'h8000_0000, 32'h7FFF_FFFF, 32'h0, 32'hACE1, 32'd1};
+    control = new();
+    expect_equal("id_revision_2", control.read(REG_ID), 32'h574D5622);
+    expect_equal("lock_reset", control.read(ADDRESS_LOCK), 0);
+    control_access(control, 1, ADDRESS_LOCK, 32'hFFFF_FFFE);
+    expect_equal("lock_bit0_clear", control.read(ADDRESS_LOCK), 0);
+
+    // setup before the lock is taken, the seed into the LFSR too
+    taken = 0;
+    for (int k = 0; k < 6; k++) begin
+      control_access(control, 1, locked_address(k), setup[k]);
+      taken += int'(control.read(locked_address(k)) == setup[k]);
+    end
+    expect_equal("lock_setup_taken", taken, 6);
+    expect_equal("lock_setup_seed_loaded", control.read(REG_SAMPLER), 32'h1234);
+
+    // locked: every write is refused, seed 0 reloads nothing, and limit 1 leaves freeze control's threshold at 2
+    control_access(control, 1, ADDRESS_LOCK, 32'h1);
+    expect_equal("lock_set", control.read(ADDRESS_LOCK), 1);
+    refused = 0;
+    for (int k = 0; k < 6; k++) begin
+      control_access(control, 1, locked_address(k), ~setup[k]);
+      control_access(control, 1, locked_address(k), k == 4 ? 32'h0 : k == 5 ? 32'd1 : 32'h7FFF_FFFF);
+      refused += int'(control.read(locked_address(k)) == setup[k]);
+    end
+    expect_equal("lock_refused", refused, 6);
+    expect_equal("lock_seed_refused", control.read(REG_SAMPLER), 32'h1234);
+    control_record_fault(control);
+    expect_equal("lock_threshold_first", control.freeze_state, 0);
+    control_record_fault(control);
+    expect_equal("lock_threshold_second", control.freeze_state, 1);
+
+    // COMMAND acts, and no LOCK write clears the lock; other bits read 0
+    control_access(control, 1, REG_COMMAND, 32'h3);
+    expect_equal("lock_command_clear", control.read(REG_STATUS) & 32'h3, 0);
+    control_access(control, 1, ADDRESS_LOCK, 32'h0);
+    control_access(control, 1, ADDRESS_LOCK, 32'hFFFF_FFFE);
+    expect_equal("lock_held", control.read(ADDRESS_LOCK), 1);
+    control_access(control, 1, ADDRESS_LOCK, 32'hFFFF_FFFF);
+    expect_equal("lock_other_bits", control.read(ADDRESS_LOCK), 1);
+
+    // the clk reset clears it with the other registers
+    control_reset(control);
+    taken = 0;
+    for (int k = 0; k < 6; k++)
+      taken += int'(control.read(locked_address(k)) == reset_value[k]);
+    expect_equal("lock_reset_clears", control.read(ADDRESS_LOCK), 0);
+    expect_equal("lock_reset_values", taken, 6);
+
+    // all ones to COMMAND leaves it clear, all ones to LOCK sets it
+    control_access(control, 1, REG_COMMAND, 32'hFFFF_FFFF);
+    expect_equal("lock_command_ones", control.read(ADDRESS_LOCK), 0);
+    control_access(control, 1, REG_AREA_MIN, 32'd5);
+    expect_equal("lock_command_ones_write", control.read(REG_AREA_MIN), 5);
+    control_access(control, 1, ADDRESS_LOCK, 32'hFFFF_FFFF);
+    control_access(control, 1, REG_AREA_MIN, 32'd6);
+    expect_equal("lock_ones", control.read(REG_AREA_MIN), 5);
+
+    // a reset between setup and lock: the reset values are locked in and the repeated setup is refused
+    control_reset(control);
+    control_access(control, 1, REG_CONTROL, 32'h7F);
+    control_reset(control);
+    control_access(control, 1, ADDRESS_LOCK, 32'h1);
+    control_access(control, 1, REG_CONTROL, 32'h7F);
+    expect_equal("lock_reset_before_lock", control.read(REG_CONTROL), 32'h7E);
   endtask
 
   initial begin
@@ -231,6 +349,7 @@
     test_fold();
     test_lfsr();
     test_latency();
+    test_lock();
     if (failures == 0)
       $display("MODEL TESTS PASS");
     else
--- a/tb/wmv_tb.sv
+++ b/tb/wmv_tb.sv
@@ -1353,7 +1353,7 @@
       logic [31:0] data;
 
       check_reset_values("after reset");
-      expect_masked(REG_ID, 32'h0000_00F0, 32'h0000_0010, "revision");
+      expect_masked(REG_ID, 32'h0000_00F0, 32'h0000_0020, "revision");
 
       // write and read back, undefined bits read 0, read-only and unmapped writes change nothing
       write_reg(REG_CONTROL, 32'hFFFF_FFFF);
@@ -1387,8 +1387,9 @@
       write_reg(REG_TOLERANCE, 32'h0);
       write_reg(REG_FREEZE_LIMIT, 32'd1);
       write_reg(REG_SEED, 32'hACE1);
+      // a LOCK write with bit 0 set would hold the rest of the run, so the lock run writes it
       for (int addr = 0; addr < 64; addr++)
-        if (!(addr inside {1, 2, 3, 4, 5, 6, 7})) begin
+        if (!(addr inside {1, 2, 3, 4, 5, 6, 7, 12})) begin
           write_reg(6'(addr), 32'hFFFF_FFFF);
         end
       check_reset_values("after writes to read-only and unmapped addresses");
@@ -1527,6 +1528,49 @@
       clear_all();
     endtask
 
+    // CONFIGURATION LOCK
+    // The six registers that the lock holds, in address order.
+    function automatic logic [5:0] locked_address(int k);
+      case (k)
+        0: return REG_CONTROL;
+        1: return REG_AREA_MIN;
+        2: return REG_AREA_MAX;
+        3: return REG_TOLERANCE;
+        4: return REG_SEED;
+        default: return REG_FREEZE_LIMIT;
+      endcase
+    endfunction
+
+    // With the lock set, a write of other bits is acknowledged and leaves the register as it was.
+    task automatic expect_locked(logic [5:0] addr, string what);
+      logic [31:0] kept;
+      expect_reg(REG_LOCK, 32'h1, what);
+      read_reg(addr, kept);
+      write_reg(addr, ~kept);
+      expect_reg(addr, kept, {what, " under the lock"});
+    endtask
+
+    // The six registers and LOCK at their reset values, while traffic may still change the status and counts.
+    task automatic expect_configuration_reset(string what);
+      logic [31:0] wanted [6];
+      wanted = '{32'h7E, 32'h8000_0000, 32'h7FFF_FFFF, 32'h0, 32'hACE1, 32'd1};
+      for (int k = 0; k < 6; k++)
+        expect_reg(locked_address(k), wanted[k], what);
+      expect_reg(REG_LOCK, 32'h0, what);
+    endtask
+
+    // rst_n alone, when the lock is set.
+    task automatic unlock();
+      logic [31:0] value;
+      read_reg(REG_LOCK, value);
+      if (value[0]) begin
+        wait_port_idle();
+        pulse_reset(1, 0, reset_ps);
+        settle();
+        expect_reg(REG_LOCK, 32'h0, "rst_n");
+      end
+    endtask
+
     // RESETS
     // Tiles anywhere in the coordinate range, from tile 0 or from a random index.
     task automatic random_traffic(int tiles_count, int fault_every);
@@ -1559,6 +1603,7 @@
       configure(REG_TOLERANCE, $urandom_range(3));
       configure(REG_SEED, $urandom);
       configure(REG_CONTROL, 32'h7E ^ (32'($urandom_range(1)) << 4));
+      configure(REG_LOCK, 32'h1);
       // the reset starts over the last few beats, so that nothing is taken after it
       beats_sent = 0;
       fork
@@ -1573,6 +1618,13 @@
       drain();
       if (clk_side)
         check_reset_values(what);
+      else begin
+        // the cfg reset leaves the lock set, and rst_n alone clears it
+        expect_locked(REG_FREEZE_LIMIT, what);
+        pulse_reset(1, 0, reset_ps);
+        settle();
+        check_reset_values({what, " then rst_n"});
+      end
     endtask
 
     task automatic test_resets();
@@ -1692,6 +1744,7 @@
           random_traffic(4, 0);
           begin
             idle(30);
+            void'(post(1, REG_LOCK, 32'h1));
             id = post(kind == 1 ? 0 : 1, kind == 1 ? REG_STATUS : REG_FREEZE_LIMIT, 32'd2);
             idle(int'($urandom_range(2, 12)));
             pulse_reset(kind != 1, kind != 0, reset_ps + longint'($urandom_range(5000)));
@@ -1700,10 +1753,11 @@
         settle();
         drain();
         wait_port_idle();
-        // the write may land before the reset, and be erased, or after it
+        // the write may land before the reset, and be erased, or after it, where the lock may refuse it
         read_reg(REG_FREEZE_LIMIT, value);
         if (kind != 1 && value !== 32'd1 && value !== 32'd2)
           fail($sformatf("limit %0d after a clk reset", value));
+        unlock();
         configure(REG_FREEZE_LIMIT, 1);
       end
     endtask
@@ -1713,6 +1767,8 @@
       int span;
       bit stop;
       logic [31:0] value;
+      int locked [3][2];
+      locked = '{'{0, 0}, '{0, 0}, '{0, 0}};
       span = int'((10 * cfg_period_ps) / clk_period_ps) + 2;
       stop = 0;
       fork
@@ -1726,29 +1782,53 @@
         end
         begin
           for (int kind = 0; kind < 3; kind++)
-            for (int offset = 0; offset < span; offset++) begin
-              int id;
-              logic [31:0] wanted;
-              bit write;
-              write = offset % 2 == 0;
-              wanted = 32'($urandom_range(1, 1023));
-              wait_port_idle();
-              @(negedge vif.cfg_clk);
-              id = post(write, write ? REG_TOLERANCE : REG_SAMPLER, wanted);
-              repeat (offset) next_cycle();
-              pulse_reset(kind != 1, kind != 0, reset_ps);
-              wait_request(id, value);
-              settle();
-              wait_port_idle();
-              // repeat the write after the reset: it must take effect
-              write_reg(REG_TOLERANCE, wanted);
-              expect_reg(REG_TOLERANCE, wanted, $sformatf("reset kind %0d offset %0d", kind, offset));
-            end
+            for (int offset = 0; offset < span; offset++)
+              for (int pass = 0; pass < 2; pass++) begin
+                int id;
+                logic [31:0] wanted;
+                logic [31:0] kept;
+                bit write;
+                string what;
+                what = $sformatf("reset kind %0d offset %0d pass %0d", kind, offset, pass);
+                write = pass == 1 || offset % 2 == 0;
+                wanted = 32'($urandom_range(1, 1023));
+                wait_port_idle();
+                @(negedge vif.cfg_clk);
+                if (pass == 1)
+                  id = post(1, REG_LOCK, 32'h1);
+                else
+                  id = post(write, write ? REG_TOLERANCE : REG_SAMPLER, wanted);
+                repeat (offset) next_cycle();
+                pulse_reset(kind != 1, kind != 0, reset_ps);
+                wait_request(id, value);
+                settle();
+                wait_port_idle();
+                // a lock performed after the clk reset, or met by the cfg reset alone, stays set
+                read_reg(REG_LOCK, value);
+                if (pass == 1)
+                  locked[kind][value[0]]++;
+                if (value[0]) begin
+                  read_reg(REG_TOLERANCE, kept);
+                  write_reg(REG_TOLERANCE, kept ^ 32'h3FF);
+                  expect_reg(REG_TOLERANCE, kept, {what, " locked"});
+                  pulse_reset(1, 0, reset_ps);
+                  settle();
+                  expect_reg(REG_LOCK, 32'h0, {what, " then rst_n"});
+                end
+                // repeat the write after the reset: it must take effect
+                write_reg(REG_TOLERANCE, wanted);
+                expect_reg(REG_TOLERANCE, wanted, what);
+              end
           stop = 1;
         end
       join
       drain();
-      $display("reset sweep: %0d offsets per kind", span);
+      $display("reset sweep: %0d offsets per kind; lock writes left the lock clear and set: clk %0d %0d, cfg %0d %0d, both %0d %0d",
+               span, locked[0][0], locked[0][1], locked[1][0], locked[1][1], locked[2][0], locked[2][1]);
+      // the clk reset alone either erases the lock or comes before it is performed, and the cfg reset alone
+      // leaves it set
+      if (locked[0][0] == 0 || locked[0][1] == 0 || locked[1][1] == 0)
+        fail("the reset sweep did not meet the lock write on both sides of the clk reset");
     endtask
 
     // RANDOM
@@ -1980,6 +2060,177 @@
       configure(REG_FREEZE_LIMIT, 32'd1);
     endtask
 
+    // LOCK
+    // Setup, lock and refused writes, first by reading back, then by their effect on traffic; COMMAND, LOCK and
+    // ID; and how each reset meets the lock.
+    task automatic test_lock();
+      logic [31:0] setup [6];
+      logic [31:0] refused [6];
+      logic [31:0] value;
+      tile_t tiles [$];
+      int ids [$];
+
+      // revision 2, unlocked after reset, and a LOCK write with bit 0 clear does nothing
+      expect_reg(REG_ID, 32'h574D_5622, "revision 2");
+      expect_reg(REG_LOCK, 32'h0, "after reset");
+      write_reg(REG_LOCK, 32'hFFFF_FFFE);
+      expect_reg(REG_LOCK, 32'h0, "bit 0 clear");
+
+      // setup before the lock is taken: the address check off, a window around the identity tiles, tolerance 4
+      // in B and G, a seed that reloads the LFSR, and limit 2 in freeze control's threshold
+      setup = '{32'h5E, 32'd61440, 32'd69632, 32'h0000_1004, 32'h1234, 32'd2};
+      for (int k = 0; k < 6; k++)
+        write_reg(locked_address(k), setup[k]);
+      for (int k = 0; k < 6; k++)
+        expect_reg(locked_address(k), setup[k], "setup");
+      expect_reg(REG_SAMPLER, 32'h1234, "seed before the lock");
+
+      // locked, each write is acknowledged and refused; the last one would change every check below
+      write_reg(REG_LOCK, 32'h1);
+      expect_reg(REG_LOCK, 32'h1, "locked");
+      refused = '{32'h01, 32'h7FFF_FFFF, 32'h8000_0000, 32'h3FFF_FFFF, 32'h0, 32'd1};
+      for (int k = 0; k < 6; k++) begin
+        write_reg(locked_address(k), ~setup[k]);
+        write_reg(locked_address(k), refused[k]);
+        expect_reg(locked_address(k), setup[k], "refused");
+      end
+      expect_reg(REG_SAMPLER, 32'h1234, "seed 0 refused");
+
+      // traffic under the lock, with a SEED write while the beats step the LFSR
+      for (int index = 0; index < 4; index++)
+        tiles.push_back(make_tile(index, grid_vertex(index, 4), int'($urandom_range(31)), 32));
+      beats_sent = 0;
+      inject_beat.delete();
+      inject_beat[32 + 3] = fault_at(INJECT_CHANNEL, TARGET_LANE + 0, 4, 1);
+      inject_beat[32 + 9] = fault_at(INJECT_ADDRESS_X, TARGET_LANE + 1, 1);
+      inject_beat[64 + 4] = fault_at(INJECT_CHANNEL, TARGET_LANE + 0, 5, 1);
+      inject_beat[96 + 6] = fault_at(INJECT_CHANNEL, TARGET_LANE + 1, 5, 0);
+      fork
+        send_tiles(tiles);
+        begin
+          while (!(beats_sent >= 4)) next_cycle();
+          write_reg(REG_SEED, 32'h0000_BEEF);
+          while (!(beats_sent >= 80)) next_cycle();
+          expect_masked(REG_STATUS, 32'h1, 32'h0, "one fault under limit 2");
+        end
+      join
+      drain();
+      inject_beat.delete();
+      expect_counts(0, 2, 4 * 32 * LANES, "locked frame");
+      expect_masked(REG_STATUS, 32'h3, 32'h3, "second fault at limit 2");
+      expect_reg(REG_LOG_KIND, 32'h8000_0020, "first fault in G, lane 0");
+      read_reg(REG_SAMPLER, value);
+      expect_reg(REG_SEED, 32'h1234, "seed written in traffic");
+
+      // COMMAND acts under the lock
+      write_reg(REG_COMMAND, 32'h3);
+      expect_masked(REG_STATUS, 32'h3, 32'h0, "COMMAND under the lock");
+      expect_reg(REG_LOG_KIND, 32'h0, "COMMAND under the lock");
+
+      // no LOCK write clears it, and its other bits read 0
+      write_reg(REG_LOCK, 32'h0);
+      write_reg(REG_LOCK, 32'hFFFF_FFFE);
+      expect_reg(REG_LOCK, 32'h1, "LOCK written with bit 0 clear");
+      write_reg(REG_LOCK, 32'hFFFF_FFFF);
+      expect_reg(REG_LOCK, 32'h1, "LOCK written with all ones");
+
+      // refused writes in a dense stream leave no check in doubt
+      dense_writes("locked sign", REG_CONTROL, 32'h5F, 32'h5E, 0, 0);
+      dense_writes("locked area", REG_AREA_MIN, 32'd65537, 32'd61440, 0, 0);
+      dense_writes("locked tolerance", REG_TOLERANCE, 32'h0, 32'h0000_1004, 2, 0);
+
+      // cfg_rst_n alone leaves the lock set
+      wait_port_idle();
+      pulse_reset(0, 1, reset_ps);
+      settle();
+      for (int k = 0; k < 6; k++)
+        expect_locked(locked_address(k), "after cfg_rst_n");
+
+      // rst_n in mid-traffic clears the lock with the other registers, and a write is then taken
+      beats_sent = 0;
+      fork
+        random_traffic(6, 40);
+        begin
+          idle(40);
+          read_reg(REG_LOCK, value);
+          write_reg(REG_CONTROL, 32'h7F);
+          pulse_reset(1, 0, reset_ps);
+        end
+      join
+      inject_beat.delete();
+      settle();
+      drain();
+      expect_configuration_reset("rst_n in mid-traffic");
+      write_reg(REG_CONTROL, 32'h7F);
+      expect_reg(REG_CONTROL, 32'h7F, "after rst_n");
+      write_reg(REG_CONTROL, 32'h7E);
+
+      // the lock acts from its own edge: a write queued before it is taken and one right after is refused
+      ids.push_back(post(1, REG_AREA_MIN, 32'd1000));
+      ids.push_back(post(1, REG_LOCK, 32'h1));
+      ids.push_back(post(1, REG_AREA_MAX, 32'd2000));
+      ids.push_back(post(0, REG_AREA_MIN, 0));
+      ids.push_back(post(0, REG_AREA_MAX, 0));
+      ids.push_back(post(0, REG_LOCK, 0));
+      foreach (ids[i])
+        wait_request(ids[i], value);
+      if (request_data[ids[3]] !== 32'd1000 || request_data[ids[4]] !== 32'h7FFF_FFFF || request_data[ids[5]] !== 32'h1)
+        fail("writes back to back with the lock write");
+      unlock();
+
+      // design review 16: all ones to COMMAND leaves the block unlocked, all ones to LOCK locks it
+      write_reg(REG_COMMAND, 32'hFFFF_FFFF);
+      expect_reg(REG_LOCK, 32'h0, "all ones to COMMAND");
+      for (int k = 0; k < 6; k++) begin
+        write_reg(locked_address(k), setup[k]);
+        expect_reg(locked_address(k), setup[k], "after all ones to COMMAND");
+      end
+      write_reg(REG_LOCK, 32'hFFFF_FFFF);
+      expect_reg(REG_LOCK, 32'h1, "all ones to LOCK");
+      expect_locked(REG_AREA_MIN, "all ones to LOCK");
+      expect_locked(REG_AREA_MAX, "all ones to LOCK");
+      expect_locked(REG_FREEZE_LIMIT, "all ones to LOCK");
+      unlock();
+      check_reset_values("all ones to LOCK, then rst_n");
+
+      // design review 15: rst_n between setup and lock locks the reset values in, and the repeated setup is
+      // refused; mirrored tiles meant for SIGN 1 then fail every record
+      write_reg(REG_CONTROL, 32'h7F);
+      write_reg(REG_AREA_MIN, 32'h8000_0000 + 32'd1);
+      write_reg(REG_AREA_MAX, 32'h7FFF_FFFF - 32'd1);
+      wait_port_idle();
+      pulse_reset(1, 0, reset_ps);
+      settle();
+      write_reg(REG_LOCK, 32'h1);
+      write_reg(REG_CONTROL, 32'h7F);
+      write_reg(REG_AREA_MIN, 32'h8000_0000 + 32'd1);
+      write_reg(REG_AREA_MAX, 32'h7FFF_FFFF - 32'd1);
+      expect_reg(REG_CONTROL, 32'h7E, "reset between setup and lock");
+      expect_reg(REG_AREA_MIN, 32'h8000_0000, "reset between setup and lock");
+      expect_reg(REG_AREA_MAX, 32'h7FFF_FFFF, "reset between setup and lock");
+      expect_reg(REG_LOCK, 32'h1, "reset between setup and lock");
+      frame_style = 1;
+      send_frame_with(4, 8, -1, make_tile(0, grid_vertex(0, 4)));
+      expect_counts(4, 0, 4 * 8 * LANES, "SIGN 0 locked in");
+      expect_masked(REG_STATUS, 32'h1, 32'h1, "SIGN 0 locked in");
+
+      // the read-back finds the mismatch: rst_n, setup again, lock, and the same frame passes
+      unlock();
+      write_reg(REG_CONTROL, 32'h7F);
+      write_reg(REG_AREA_MIN, 32'h8000_0000 + 32'd1);
+      write_reg(REG_AREA_MAX, 32'h7FFF_FFFF - 32'd1);
+      write_reg(REG_LOCK, 32'h1);
+      expect_reg(REG_CONTROL, 32'h7F, "setup after the second rst_n");
+      expect_reg(REG_AREA_MIN, 32'h8000_0001, "setup after the second rst_n");
+      expect_reg(REG_AREA_MAX, 32'h7FFF_FFFE, "setup after the second rst_n");
+      expect_reg(REG_LOCK, 32'h1, "setup after the second rst_n");
+      send_frame_with(4, 8, -1, make_tile(0, grid_vertex(0, 4)));
+      expect_counts(0, 0, 4 * 8 * LANES, "SIGN 1 locked in");
+      expect_masked(REG_STATUS, 32'h1, 32'h0, "SIGN 1 locked in");
+      frame_style = 0;
+      unlock();
+    endtask
+
     task automatic run_test(string name);
       case (name)
         "workload": test_workload();
@@ -1994,6 +2245,7 @@
         "counts": test_counts();
         "write_order": test_write_order();
         "saturation": test_saturation();
+        "lock": test_lock();
         default: fail({"unknown test ", name});
       endcase
     endtask
